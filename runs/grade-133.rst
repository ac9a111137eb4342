===============================
Release 1.2: the 133 MHz grade
===============================

The grade is release 1.1's function, the frozen RTL with the observe patch,
implemented afresh at 7.5 ns in 1.1's outlines and pins (specification,
section "Release 1.2: the 133 MHz grade"). ``make grade-lane`` and
``make grade-top`` build it in ``build/g133`` with the settings of
``flow/grade.mk``; the stages are 1.0's, and every setting is empty for 1.0
and 1.1, whose final DEF and GDS rebuilt byte for byte after each change to a
shared stage (hashes below). The whole flow of a level takes two to three
minutes, so each idea below was judged on the routed layout. Figures are at
the slow corner with 5% derates and 0.225 ns of setup uncertainty, hold at
the fast corner, from the flow's reports unless a sign-off run is named.

First build at 7.5 ns
=====================

Synthesis aimed at 7.5 ns and placement gave a setup WNS of -0.728 ns at
placement, with ideal clocks:

::

  -0.728  15  rst_n -> u_butterfly.updated_valid$_DFF_PN0_/RESET_B
  -0.353  40  frame_template_valid -> u_butterfly.updated_point[27]  (last o21ai_1 into 38 fF, 0.61 ns slew)
  -0.138      u_butterfly.rounded_imag[16] -> u_butterfly.result_low[16]
  -0.030      u_butterfly.u_cmul.g_three.x_sum[2] -> k1[31]

The clock tree, the SRAM lead and the route stage's repairs closed the
routed lane at +0.263 ns and +0.086 ns hold, the template update and the
multiplier's products among the paths within 0.4 ns. The floorplan's count
is 354,176 um2 of cells (flip-flops as scan twins) with the macros, 53.4% of
the given core, and 54.4% after placement.

Port budgets
============

The top's own timing through the lane's views is what the chip sees, so the
lane's budgets must cover what the spine takes at 7.5 ns. ``make
grade-port-budgets`` reads each group's share from the routed top and fails
when one exceeds its budget. Three things were found on the way:

- The grade's top had read 1.0's lane views: the top-level make exports
  ``LANE_LIB``, which the grade's sub-make took in place of its own. The
  first shares (and the top's +0.140 ns) were discarded, and the grade's
  make now clears the two variables.
- The reset of release 1.0 had 5.0 ns, which left the lane 2.28 ns for its
  recovery tree. Placement had strung up to 20 ``buf_16`` on ``rst_n``
  (2.3 ns), and one route gave -0.472 ns. The lane's clock tree stage now
  gives the reset a balanced tree of groups of eight, like the top's resets
  (``flow/fanout.tcl``), which left its paths at about +1.0 ns, and the
  budget became 3.5 ns.
- Shares of 2.5 to 2.95 ns on ``scan_out`` came from one pin whose chain
  continues in the ring's clock domain (a crossing bounded at 7.5 ns); the
  measurement now takes paths launched and captured by ``clk`` only and lists
  that pin apart. The ``scan_out`` share is then 1.76 to 1.94 ns.

The final budgets are in the specification with the largest share of each
group.

SRAM lead window
================

``make grade-lead-window`` reads, for each macro, the slack of its read path,
of the register paths into its inputs at the slow corner and of the input hold
at the fast corner, and turns them into the leads that keep all three. On the
first routed lane:

::

  macro lead_slow lead_fast read_slk input_slk hold_slk min_lead max_lead
  u_w0     0.606    0.251    0.444    1.976    0.087    0.396    2.582
  u_t      0.592    0.228    0.440    2.884    0.113    0.298    3.476

The 1.0 window of 0.5 to 0.7 ns lies inside 0.40 to 2.58 ns but 0.10 ns from
the hold bound, and a clock tree stage failed it with ``u_p`` at 0.706 ns.
The grade's window is 0.55 to 0.85 ns (aim 0.70).

Timing closure
==============

With the balanced reset tree the lane's worst path was the butterfly's
rounding after the inverse shift, -0.006 ns after routing, with 0.28 ns of
clock skew between a late launch and an early capture. Setup repair now aims
0.15 ns past zero, and a setup repair on the wires extracted after the route
runs before the fill, followed by hold repair and the router on the nets it
touched. That took the lane from -0.006 to +0.156 ns on those paths. The top
gets the same repair on extracted wires, which took the pixel port's input
paths (2.0 ns to the port register, with 0.9 ns of hold buffers) from -0.044
to +0.048 ns.

Top pins and the channel resets
================================

The top's floorplan stage placed the pins afresh, and 6 of 184 moved against
1.0's. The grade places them from ``flow/top/pin_places.txt``, written from
1.0's routed top. Then ``ring_rst_n``:

- Release 1.0 stepped it 3.4 um aside on Metal3 at its pin, two tracks from
  ``ring_in_data[6]`` (14 fF of headroom). Keeping the Metal4 blockages 3 um
  from the pin made it step 5.3 um, and ``trst_n``, whose receiver
  legalization had moved 9.6 um off its pin's line, climbed to Metal5 and kept
  15 fF.
- ``ring_in_data[2]`` has its Metal4 pin directly over ``ring_rst_n``'s
  Metal2 pin, and took the cleared track whenever the router could.
- The grade fixes both receivers in line with their pins (one receiver a
  reset) and routes the two resets before any other net; their wires are
  then held as blockages while the rest is routed. Both run straight down
  Metal4 with 94 and 95 fF of headroom (``make grade-channel-noise``).

After the first full route the top's router left one Metal2 spacing fault at
``u_lane1/scan_out[3]``: the lane's own wire ran up its pin from the middle,
and the abstract's obstruction over the pin left the top no room. The lane's
route stage now blocks 0.5 um of each Metal2 and Metal4 pin's layer just
inside it, so the lane leaves its pins sideways or by a via, and the top
routes clean.

Observe taps
============

Synthesized with the rest, each parity tree takes the signal that the RTL
names, ahead of the buffers and inverter pairs that placement and repair put
before the macro pins. The forced-net simulation (``make
grade-observe-force-sim``) saw only 57 of 363 pin nets at their flip-flops.
The lane's route stage now moves each tree input whose signal reaches a
macro pin through repeaters onto that pin's net, through a ``buf_2`` tap
beside the pin's driver, and keeps the pin's net from later repairs. A tree
inverter that also fed the pin's inverter pair hands that load to an inverter
of its own first. Tapping the pin nets directly, without the buffer, left 157
macro pins with slews up to 2.5 ns in sign-off's electrical check; with the
tap buffers the check passes.

With the taps 344 of 363 pin nets are seen; the check stays failing for the
other 19 (``u_w0`` ``A_DIN[23]`` and ``A_DIN[37]``, 10 of ``u_w1``, 3 of
``u_w2``, 5 of ``u_t``). In each the tree reads the signal through cells
that repair restructured outside the observe module's names, which the tap
step does not follow, so the last buffers before those pins are not observed.
The capture simulation still finds all 76 flip-flops holding their pins'
parity.

The tap step first also moved the scan inputs of three parity flip-flops,
whose chain predecessors are the registers that drive macro pins, onto those
pins' tap nets. The chains still shifted the same values, but the step now
leaves flip-flops alone. That change came after the sign-off runs below, on
a build of its own: lane setup +0.398 ns, hold +0.111 ns, top +0.350 ns and
+0.078 ns (flow figures), the capture simulation 76 of 76, the forced-net
simulation again 344 of 363. The release run signed off that design.

Partial sign-off runs
=====================

The design at commit 060e45b was built once (``make grade-lane grade-top``)
and every run below read that build. The release run (next section)
supersedes these figures.

- The lane's whole run (``--record``) and the top's whole run started side by
  side. The top's LVS came before the lane's verdict and stopped with "nothing
  shows that this macro is clean", as a top must wait for its lanes' whole
  run, so the top's run was ended. The lane's run shared its process group
  and ended with it, after every check but drc, faults, levels, goals and
  record had passed. Its six extra-rule DRC decks ran on to their end and
  left no marker; the main deck did not run.
- The top's partial run of every check but drc, lvs, levels, rebuilt and
  record: 28 passed. Its power (8.4 mW) and IR drop (0.186%) count the spine
  alone, since the top takes the lanes' power from their whole run, so they
  are not the BIST-window figures.
- The top's DRC alone, with the extra rules, started while the lane's ended
  run still had its decks running. One of the top's decks (``extra0``, about
  21 GB) was stopped by the kernel for memory after about half an hour, and
  the run was ended unfinished after 72 minutes with four decks still running
  and no report. A top's extra-rule DRC must not overlap another DRC on this
  machine (47 GB).
- The lane's partial run of every check but drc, levels, rebuilt and record:
  29 passed, LVS, faults and goals among them.

Memory sampled every 20 s in these runs: the lane's DRC with the extra rules
held up to 32 GB while its six decks ran together and about 3 GB once only
its two long decks were left; the top's held up to 38 GB on its own, one deck
21 GB. ``make signoff`` therefore staggers the runs (``SIGNOFF_STAGGER``,
``scripts/wait_for_memory.sh``): the 133 MHz lane starts when the 1.1 lane
has reached its DRC and 40 GB are free again, the first top when the 133 MHz
lane has, and the three tops take turns. Estimated from these runs, the
release run then takes about five and a half hours with the builds and own
checks; it took 301 minutes (next section).

===================================  ===========  ===========  ===================================
figure (sign-off)                    lane         top          run
===================================  ===========  ===========  ===================================
setup, slow corner, func and         +0.311 ns    +0.318 ns    lane and top partial runs
capture, mbist (and tap at the top)
setup, shift                         +16.095 ns   +2.445 ns
hold, fast corner, every mode        +0.107 ns    +0.072 ns
power, BIST window                   49.4 mW      -            lane partial run
static IR drop                       0.497%       -            lane partial run
synthesized cells, placed cells      19,571,      6,200,
                                     26,625       8,699
cell area                            390,486 um2  161,728 um2
frame interval                       12,579       12,579       bench
coverage, lines and branches         97.5, 97.1%  98.5, 98.4%
mutants, all and control             93.3%, 90%   90.0%, 95%
===================================  ===========  ===========  ===================================

Release run
===========

``make signoff SIGNOFF_RECORD="trk_lane_133 trk_top_133"`` ran from a clean
clone of commit 268815e on ten cores with an empty home folder, from 18:38
UTC on 2026-12-26. Before its own checks began, the clone was brought to
62bf2bd, which only moves the forced-net simulation to the end of ``make
grade-own-checks``; every file that the builds and sign-off runs read is the
same at both commits. It built releases 1.0, 1.1 and 1.2 in 11 minutes, ran
the six sign-off configurations staggered by free memory (about four and a
half hours), then the own checks of all three releases (`Own checks`_), 301
minutes in all. It ended with an error on its last step, the grade's
forced-net simulation, a listed miss.

=====================  =====================  ======  ==========  ========  ========
configuration          result                 passed  DRC (s)     LVS (s)   ended
=====================  =====================  ======  ==========  ========  ========
``trk_lane``           SIGNOFF PASS           30      673 [#]_    574       19:00
``trk_lane_observe``   SIGNOFF PASS           31      3,738       583       19:50
``trk_lane_133``       SIGNOFF PASS           29      3,285       435       20:05
``trk_top``            SIGNOFF PASS           31      3,857       728       20:56
``trk_top_observe``    SIGNOFF OPEN [#]_      31      3,976       721       22:04
``trk_top_133``        SIGNOFF PASS           30      3,926       714       23:21
=====================  =====================  ======  ==========  ========  ========

.. [#] Release 1.0's lane configuration runs the kit's main deck alone
   (``decks.extra_rules`` is false there); every other configuration ran the
   extra rules as well, with 0 markers in each.
.. [#] Open on the frozen check alone, a tool item (``signoff/pending``), as
   in the 1.1 release run.

These were the first whole runs of both grade configurations: each wrote its
figures to ``runs/signoff.csv`` (``--record``, 15 for the lane and 16 for the
top). The staggering worked as planned: the 133 MHz lane started 22 minutes
after the 1.1 lane, once that lane's DRC had begun and 40 GB were free, the
first top 64 minutes after that, and the tops then ran in turn. No deck was
stopped for memory.

Release 1.1 against the grade
=============================

Figures of the release run's sign-off reports (``report.json`` of each run);
setup at the slow corner and hold at the fast corner, each at its release's
own period (8.5 ns and 7.5 ns). Flat timing, chains and leads are from the
own checks of the same run, the floorplan utilization from the floorplan
stage (placed: the floorplan check). 1.1's floorplan and placed figures are 1.0's lane, before the ECO.

==================================  ============  ============  ============  ============
figure                              1.1 lane      1.2 lane      1.1 top       1.2 top
==================================  ============  ============  ============  ============
synthesized cells                   19,587        19,571        6,169         6,157
placed cells                        26,002        26,616        8,859         8,996
cell area, um2                      383,403       390,678       162,759       164,651
floorplan (placed) utilization      52.9% (54.1)  53.4% (54.5)  -             -
routed utilization                  54.9%         55.3%         -             -
wire length, um                     1,746,652     1,984,740     1,129,539     1,168,712
setup func, capture, mbist (tap)    +0.474        +0.418        +0.620        +0.328
setup shift                         +16.146       +16.070       +2.778        +2.357
hold, every mode                    +0.088        +0.107        +0.041        +0.073
flat setup, five modes              -             -             +0.474        +0.411
flat hold, five modes               -             -             +0.030        +0.034
scan enable tree in 40 ns           -             -             10.301        11.997
clock latency, slow corner          1.434         1.546         2.423         2.510
clock skew                          0.175         0.139         0.082         0.169
SRAM clock leads, slow corner       0.553-0.612   0.636-0.716   -             -
scan chains                         780, 776,     783, 783,     765 to 792,   765 to 783,
                                    792, 387      782, 387      +1.75%        +0.59%
power, BIST window, mW              43.4          49.3          181.2         205.7
static IR drop                      0.274%        0.436%        0.305%        0.363%
DRC with extra rules, s             3,738         3,285         3,976         3,926
==================================  ============  ============  ============  ============

Times and slacks in ns. The top's power counts its four lanes with each
lane's own figure. The lane's worst setup path is now the tile buffer's read
(``u_t`` ``A_DOUT[0]`` to its register, +0.418 ns) and the top's the pixel
port's input (``pix_tdata[37]``, +0.328 ns), where 1.1's were the complex
multiplier's products and the centroid divider. Flat hold, +0.034 ns, is an
output port's path (``trk_data[43]``), which the top's own figure leaves to
its output hold item. 1.1's SRAM leads are from its record
(``runs/eco-observe.rst``). The lane's static drop rises
from 0.274% to 0.436%, more than its power (43.4 to 49.3 mW) alone explains;
it was not traced further and stays within 0.8%.

Own checks
==========

``make grade-own-checks`` ran each of these on the grade's build as the
last step of the release run; each failing case ran as well and failed as
it should. Flat timing read the netlists and parasitics of the release run's
``trk_lane_133`` and ``trk_top_133``. The forced-net simulation runs last and
fails, so ``make signoff`` ends with an error on it after every other check
has passed; the own checks of releases 1.0 and 1.1 before it all passed.

=====================================  ==============================================  =====================================
check                                  result on the grade                             failing case
=====================================  ==============================================  =====================================
floorplan and chains                   every item passes; lane chains 783, 783, 782,   (cases of release 1.0, unchanged)
                                       387; 16 chains 765 to 783, +0.59%
chain trace (``check_scan.py``)        passes, 12,454 scan flip-flops                  -
shift and capture simulation           19 of 19 shift items; 76 of 76 observe          wrong group and moved input fail on
                                       flip-flops unload their pins' parity in         that flip-flop in all four lanes;
                                       16 patterns                                     the table refuses three bad chains
forced-net simulation                  FAILS: 344 of 363 nets seen, 3 stray            the cut ``u_p A_ADDR[2]`` is missed
                                       (listed in ``signoff/pending``)
testbench, RTL at 7.5 ns               28 of 28 runs pass (both simulators, random     -
                                       starts)
full-chip gate-level runs              12 of 12 pass                                   broken tile buffer fails March C-
channel noise                          65 nets, none warned; resets 94 and 95 fF       doubled resets and an unread SPEF
port budgets                           every share within its budget                   halved budgets fail
SRAM lead window                       leads 0.636 to 0.716 ns at the slow corner      a 0.9 to 1.0 ns window fails
                                       (0.272 to 0.363 fast), bounds 0.418 to
                                       2.911 ns
top pin places                         ``flow/top/pin_places.txt`` equals 1.0's pins   -
drop-in                                top pins and outline, lane pins and outline     a top pin and a lane pin moved by
                                       equal 1.1's; 172 pins' antenna figures differ   one track each fail on that pin
flat timing, five modes                setup +0.411 ns, hold +0.034 ns; ``scan_en``    a 5 ns dead cycle fails (-6.514 ns)
                                       11.997 ns, +28.486 ns in 40 ns
=====================================  ==============================================  =====================================

Releases 1.0 and 1.1 unchanged
==============================

The release run rebuilt 1.0 and the 1.1 ECO from a clean clone with the
grade's final flow, and every final file equals the 1.1 release run's, byte
for byte (first 16 hex digits of SHA-256), as did earlier rebuilds after
each change to a shared stage:

=========================  ================  =========================  ================
file                       hash              file                       hash
=========================  ================  =========================  ================
1.0 lane ``final.def``     9eff3fa928c28d4c  1.0 top ``final.def``      6800933060494300
1.0 lane ``final.gds``     c1eb8b9600063b88  1.0 top ``final.gds``      8ffc13c7769ec434
1.1 lane ``final.def``     1717a30cf0c03f26  1.1 lane ``final.gds``     c3c60ee56ca45cce
1.1 top ``final.gds``      6a35a19ba045d651  -                          -
=========================  ================  =========================  ================

The grade's own, as signed off in the release run: lane ``final.def``
b0414fe4561b0808, ``final.gds`` 077cc8bc053fca72; top ``final.def``
0017b46e443765e6, ``final.gds`` 09bece7e6e466667. The partial runs' build
of 060e45b had lane f3247e0303eecdcb and b9b784a470116aef, top
a856d218844182ea and 836bf247000d55f8.

Runs
====

=====================================  =========  =========  ==========  ===================================
run                                    lane       lane hold  top         note
=====================================  =========  =========  ==========  ===================================
first route                            +0.263     +0.086     -           top read 1.0's lane views
budgets of 1.0, window 0.55 to 0.85    -0.472     +0.102     -           rst_n recovery, 20 buffers deep
balanced reset tree                    -0.006     +0.095     +0.157      butterfly rounding
setup repair on extracted wires        +0.071     +0.105     -0.046      pixel inputs at the top
pins from 1.0, resets first            +0.071     +0.105     +0.048      top repairs on extracted wires too
scan outputs 2.25 ns                   +0.339     +0.112     -           top router fault at a lane pin
lane pin vias                          +0.339     +0.107     +0.167
outputs 5.0 ns                         +0.465     +0.109     +0.302
observe taps on the pin nets           +0.409     +0.111     +0.256      157 macro pins over slew
observe taps through tap buffers       +0.330     +0.110     +0.298      partial sign-off runs
tap step leaves flip-flops alone       +0.398     +0.111     +0.350      flow figures, 7aa5243
release run, sign-off                  +0.418     +0.107     +0.328      SIGNOFF PASS at both levels
=====================================  =========  =========  ==========  ===================================
