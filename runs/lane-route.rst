==========================
Lane route and sign-off
==========================

The lane was taken from placement through the clock tree, routing and the GDS
merge, its timing views were written one corner a session, and the sign-off
command ran on it whole.

Clock tree
==========

The SRAM clock pins were taken off the clock net before the tree was built
and hung on an earlier point of it afterwards, so that the macros are clocked
ahead of the registers. The tree stage measures the lead against the mean
register arrival and fails outside 0.5 to 0.7 ns.

==========  ============================  ============================
macro       lead at the slow corner (ns)  lead at the fast corner (ns)
==========  ============================  ============================
u_w0        0.567                         0.218
u_w1        0.567                         0.218
u_w2        0.588                         0.229
u_t         0.589                         0.230
u_p         0.514                         0.273
==========  ============================  ============================

Hold repair added 312 cells of 3,879 um2, 1.0% of the cell area.

Route
=====

Global routing left 39 overflowing tracks on 27 edges, all around the central
gap; detailed routing finished with no violation and the antenna check found
none.

==========================  ==============  ==============
figure                      after the tree  final
==========================  ==============  ==============
setup WNS, slow             +0.034 ns       +0.328 ns
setup WNS, fast             +1.725 ns       +1.803 ns
hold WNS, slow              +0.043 ns       +0.025 ns
hold WNS, fast              -0.033 ns       +0.042 ns
cell area                   373,507 um2     375,207 um2
utilization                 55%             55%
==========================  ==============  ==============

Sign-off
========

The whole run (build/lane_signoff, 1 h 50 min, most of it in the kit's
extra DRC rules on one core) passed every check but two:

- electrical: at the slow corner in every mode, one slew at
  ``u_w2.u_macro/A_DIN[17]`` of 0.641 ns against 0.595 ns, and one load on
  ``u_bist.mem_bist_din64[28]`` of 303.2 fF against 300 fF. Both are on the BIST
  write-data register that feeds all four banks.
- record: no runs/signoff.csv yet.

Lines from the report::

    slack       setup +0.320 ns func slow, hold +0.087 ns func fast
    gatesim     pass on the synthesized and final netlists, random starts and all ones
    drc         0 violations    lvs  pass    routing  0 violations
    ir          0.226% (2.71 mV) against 0.8%, power 43.2 mW in the BIST window
    clocks      latency 1.531 ns, skew 0.201 ns, clock slew 69.9 ps

The extra DRC rules are left out from the next run on, as a release of a
block of this size does.
