==========================================
Layout antenna check and boundary diodes
==========================================

The sign-off's antenna item judges the routed wires with the router's
``check_antennas``, which knows the SRAMs and the lanes by their abstracts
alone, and its DRC runs the kit's rules with the antennas left out. This
record gives the layout antenna check that measures the final GDS with the
blocks drawn in, what it found on the layouts of d209776, the diodes that the
flow now places where a net crosses a hardened block's edge, and what was and
was not run on the layouts built with them.

All runs: 2026-12-28, one machine of fifteen cores, in the working tree's
``build/`` folder. Built at d209776, its 1.0 lane DEF and GDS, 1.0 top DEF
and GDS and the grade's lane and top DEF read the hashes of the sign-off
build of a141cec (``runs/pixel-port.rst``).

The check
=========

``scripts/antenna_gds.sh`` makes a copy of the kit's antenna deck in its
output folder at run time, with three changes that it checks in the copy:
the net-wide diode flag is set to none, each layer's ratio is evaluated with
the diffusion (drivers' drains and diodes) on the same net as far as the
layers up to that one reach, and a layer's ratio counts as 0 where that net
holds more than 0.16 um2 of diffusion. Every gate is then judged by the
no-diode limits (Ant.b, 200 for the cumulative metal, as the technology LEF's
``ANTENNACUMAREARATIO``). ``scripts/antenna_gds_report.py`` fails on any
marker, on a rule missing from the report, on an unknown category or value,
and on a deck log that stops before its last rule, and names each marked
gate's instance from the DEF files. ``make antenna-gds-cases`` (a CI step)
sees it pass a gate whose diffusion joins at Metal1 and fail one whose
diffusion joins through Metal4 alone and one with no diffusion, each with its
Metal3 marker at 301.3 (``tests/cases/README.rst``, Layout antenna cases).

On the layouts of d209776
=========================

============  ===========  ======  ================================================
layout        deck time    gates   marked
============  ===========  ======  ================================================
1.0 lane      318 s        0       -
1.1 lane      about 6 m    0       -
grade lane    about 6 m    0       -
1.0 top       608 s        0       -
1.1 top       about 11 m   0       -
grade top     about 11 m   2       both transistors of the SCD pin of
                                   ``u_lane2/res_frame[1]$_DFFE_PN0P_``, 397.5 on
                                   Metal3 (Metal3 alone 394.4)
============  ===========  ======  ================================================

The marked pin is on the net of the lane's ``res_frame[2]`` output (top net
``_00171_``): inside the lane the scan chain takes the output register's Q
into the next register's SCD, and the lane's driver joins the net only
through Metal4. In the top the route leaves the lane pin on 217 um of Metal2
and 423 um of Metal3 before it climbs to Metal4 towards its load
``_08353_``, so the lane's SCD gate, with the top's Metal2 and Metal3 and no
diffusion up to Metal3, reaches 397.5. The abstract gives the pin its
diffusion area on Metal2, so the router's check took the net as protected.

Boundary diodes
===============

``flow/diodes.tcl`` places one ``sg13g2_antennanp`` where a net crosses a
hardened block's edge, after the repair on global routes and before the
router's own antenna repair:

- in each lane: beside each of its 173 signal pins, inside the lane; beside
  each of the 1,354 SRAM input pins (a diode whose pin lies just above a
  capture strip joins that strip's group, since the strip takes no other
  cell); beside each of the 304 cell inputs that an SRAM output drives;
- in each top: beside each cell input that a lane output drives (327 in 1.0
  and 1.1, 326 in the grade).

An audit at the end of routing fails a diode that left its net or lies over
60 um from its target. The 1.1 ECO gives each gate pin that the router's
check reports over a limit after its routing a diode on fill and routes the
pin's net once more, in rounds until the check is clean (at most four): at
f6a18d7 four pins in the first round and three in the second, since the
router's moves put other gates over the limit.

The 1.1 ECO also keeps the slew at the SRAM inputs that it taps: on
placement estimates at the slow corner, an SRAM input on a changed net whose
slew passes 70% of its Liberty limit has the ECO's loads on that net fed by a
``sg13g2_buf_2`` beside the pin. At f6a18d7 one pin qualified,
``u_w2.u_macro/A_DIN[52]`` (0.539 ns estimated, against 0.595 ns), whose net
``rebuffer5251`` drives over 257 um to the pin and its diode and, from the
ECO, 330 um more to the observe XOR ``u_w2.u_observe._131_``. Without the
buffer (bca8617's ECO) the net's extracted slew was 0.740 ns in the flow
and 0.758 ns in sign-off.

============  ========================  ===========================  ======================
layout        diodes in the netlist     distance to target           router's antenna check
============  ========================  ===========================  ======================
1.0 lane      1,831                     pins median 0.0 um, SRAM     0 violations
                                        inputs median 10.5 um, at
                                        most 24.3 um
1.1 lane      1,838 (7 from the ECO)    as 1.0                       0 violations
grade lane    1,832 (1 from repair)     SRAM inputs median 10.5 um,  0 violations
                                        at most 21.6 um
1.0 top       328 (1 from repair)       median 1.4 um, at most       0 violations
                                        8.4 um
1.1 top       1.0's DEF byte for byte   -                            -
grade top     326                       median 1.4 um, at most       0 violations
                                        8.6 um
============  ========================  ===========================  ======================

Layout antenna check on the layouts built with them (bca8617's files): all
six pass, 0 markers (1.0 lane 337 s, grade lane 347 s, 1.1 lane 362 s, 1.0 top
667 s, grade top 682 s, 1.1 top 680 s, four threads each). The 1.1 lane
rebuilt at f6a18d7 passes too (0 markers, 397 s).

Final files at f6a18d7 (first 16 hex digits of sha256); only the 1.1 lane
and the 1.1 top's GDS differ from bca8617's:

============  ==================  ==================
layout        final.def           final.gds
============  ==================  ==================
1.0 lane      8e98d3da7fff47c7    2a9136b9158a5a75
1.1 lane      21152109d1f78535    2acd8fbd6fc3053a
grade lane    ae8e2139e245cbb0    16a536afe29d1123
1.0 top       552da125e79b93aa    b6403cd46045b83c
1.1 top       552da125e79b93aa    8fbfede124a462d0
grade top     d8c7278e2d70e703    705e43f9d3fb19a9
============  ==================  ==================

Sign-off of these layouts
=========================

A first pass of sign-off's slack and electrical items alone
(``signoff run --only slack,electrical``) on bca8617's layouts passed
``trk_lane``, ``trk_lane_133``, ``trk_top`` and ``trk_top_133`` and failed
``trk_lane_observe`` on the slew at ``u_w2.u_macro/A_DIN[52]``, 0.758 ns
against 0.595 ns in all four modes. The same items passed on the 1.1 lane
rebuilt at f6a18d7 (setup +0.461 ns, hold +0.082 ns).

Whole runs, ``make signoff`` on 2026-12-28 in the working tree's build folder
with the layouts of f6a18d7, each configuration with ``--record``
(``SIGNOFF_RECORD``), since the diodes moved each lane's cell area by 2.6 to
2.7%, over the record's 2% (``trk_lane``: 376,869 um2 recorded, 386,928 um2
built). The 1.0 top's run was started by hand once the 133 MHz lane's run had
ended (``make -o signoff-trk_lane signoff-trk_top``), since the stagger then
waited for 40 GB that the two other tops held; the stagger now waits for
that lane's end (``Makefile``, Memory).

====================  ==============================  ==========  ==========  ============  ==========
configuration         verdict                         setup ns    hold ns     cell um2      power mW
====================  ==============================  ==========  ==========  ============  ==========
``trk_lane``          PASS, 30 passed                 +0.461      +0.070      386,928       43.28
``trk_lane_observe``  PASS, 31 passed                 +0.461      +0.082      393,494       43.50
``trk_lane_133``      PASS, 30 passed                 +0.415      +0.108      400,939       49.37
``trk_top``           PASS, 31 passed                 +0.658      +0.075      153,680       179.97
``trk_top_observe``   OPEN, 31 passed, frozen open    +0.658      +0.075      153,680       180.84
``trk_top_133``       PASS, 31 passed                 +0.118      +0.063      153,750       205.30
====================  ==============================  ==========  ==========  ============  ==========

Not applicable in each: rebuilt and record (recorded), and frozen in the
configurations without an ECO, levels in the lanes. ``trk_top_observe``'s
frozen item is open on its tool row (``signoff/pending``): sign-off again
refused a start equal to the final layout. Static drop: 1.0 top 0.310%,
1.1 top 0.311%, grade top 0.336% (limit 0.8%). DRC with the kit's extra rules
and LVS passed at every level; the sign-off's antenna item passed at every
level.

Against the runs of a141cec's layouts (``runs/signoff.csv`` before this
record): lane setup +0.474 to +0.461 ns, hold +0.071 to +0.070 ns; grade
lane setup +0.335 to +0.415 ns; 1.0 top setup +0.680 to +0.658 ns, hold
+0.066 to +0.075 ns; grade top setup +0.112 to +0.118 ns, hold +0.073 to
+0.063 ns; top cell area 150,965 to 153,680 um2.

Own checks and hand-off
=======================

Run after the sign-off, on 2026-12-28, from the same build folder:

- ``make own-checks`` (1.0): floorplan and chains, scan check, shift
  simulation (16 chains back in order), the bench (28 of 28), twelve
  gate-level runs of the final netlists with the broken-buffer case failing,
  channel noise with its heavy and unread cases failing, the layout antenna
  cases and the 1.0 lane and top (0 markers), flat timing in all five modes
  (setup +0.460 ns, hold +0.053 ns; scan enable latest 10.033 ns in a 40 ns
  dead cycle, and the 5 ns case failing): all pass.
- ``make observe-checks`` (1.1): scan check, capture simulation (76 of 76
  flip-flops, with its wrong-group and moved-input cases failing),
  equivalence with the 1.0 lane (1,831 diodes compared at their pins, the
  ECO's seven let off; the gate and inverted cases found), forced nets (363
  of 363, the cut case missed as it should), clock arrivals (within
  0.058 ns), the 1.1 top's DEF, netlist and SPEF equal to 1.0's (its
  moved-lane case found), held nets (304 ``A_DOUT`` and 22 SRAM clock nets,
  its changed-net case found), gate-level runs, flat timing (setup +0.460 ns,
  hold +0.072 ns) and the layout antenna check of the 1.1 lane and top: all
  pass. A first run of it failed the equivalence's report check, which then
  demanded five boxes and no cell let off; the check now counts the diodes
  (commits ae9c211 and e3a571d).
- ``make grade-own-checks``: floorplan and chains, flat timing (setup
  +0.284 ns, hold +0.076 ns; scan enable latest 13.937 ns), the bench at
  7.5 ns (28 of 28), gate-level runs, capture and forced-net simulations, port
  budgets, lead window, pin places, drop-in and tap checks with their failing
  cases, and the layout antenna check of the grade's lane and top: all pass.
  The drop-in check leaves the lane's antenna figures uncompared, as it
  says: 173 of 175 pins carry other figures than the reference abstract's.
- ``make handoff``: 1.0 and 1.1 read back within 10 ps at both levels (8
  figures of the lane, 10 of the top each). The grade's hand-off fails its
  read-back on the lane's shift setup, 16.114 ns read against 16.088 ns,
  25.4 ps over a limit of 10 ps; its session took ``u_writer.held_low[5]`` as
  the reference of the ``scan_out`` budgets, the sign-off run
  ``tile_frame[2]`` (``signoff/pending``).
