=========================================
Release 1.2.1: observe taps from the pins
=========================================

Release 1.2.1 is the 133 MHz grade of release 1.2 with every SRAM functional
input pin of the lane observed after its last buffer. The RTL, constraints,
outline, pins and limits are 1.2's. Only the lane's route stage changed: its
tap step now finds each parity tree from its flip-flop and pairs the tree's
inputs with the pins by their source, and its check reads the result from
the pins. The record also traces the lane's rise in static drop from 1.1 to
the grade, and the top's stages now name the lane's views among their inputs
from the first build.

Why 19 pins were missed in 1.2
===============================

In 1.2 the forced-net simulation (``make grade-observe-force-sim``) saw 344
of the 363 pin nets at their flip-flops, and three forces moved a flip-flop
of another SRAM. The lane's placement, clock tree and final databases of
the 1.2 release run were read along each of those pins' driver chains and
the tree inputs of the pin's group.

The four 512x64 banks take the same write data, so each ``bank_din`` bit
feeds four macro pins and four parity trees. Placement's design repair
builds one buffer and inverter tree for each bit, and hangs the four pins
and the four tree inputs on whichever branch suits it. The trees' own
inverters, and in two bits another SRAM's tree inverter, became part of
those branches. The 1.2 tap step paired a tree input with a pin when a walk
up from each, through buffers and pairs of inverters, ended on the same
net. Each miss is one of the following.

==============================================  ==========================================  ==============================
pins                                            structure on the 1.2 lane                   made by
==============================================  ==========================================  ==============================
``u_w1`` ``A_DIN[1]``, ``[2]``, ``[3]``,        a delay cell (``dlygate4sd2_1``,            hold repair, clock tree stage
``[6]``, ``[8]``, ``[10]``, ``[12]``            ``dlygate4sd3_1``) drives the pin; the
                                                walk knew only ``dlygate_`` names and
                                                stopped, so the tree input stayed on
                                                the branch of ``u_w0``'s or ``u_t``'s pin
``u_w1`` ``A_DIN[32]``, ``[35]``;               the tree reads the net between the two      design repair, placement
``u_t`` ``A_DIN[41]``, ``[43]``, ``[46]``;      inverters of a pair, or past a single
``u_w2`` ``A_DIN[0]``                           inverter, or the pin's chain has a buffer
                                                between two inverters; the walk passed
                                                inverters only in adjacent pairs, so no
                                                pair was found and the input was skipped
``u_w0`` ``A_DIN[23]``, ``[37]``;               a tree inverter of the observe module       design repair, placement;
``u_t`` ``A_DIN[37]``;                          drives the pin's chain, or the tree reads   setup repair of the clock tree
``u_w2`` ``A_DIN[28]``, ``[33]``                the bit through another SRAM's tree         stage (``remap*``)
                                                inverter or a gate that setup repair
                                                rebuilt; the step tapped the inverter,
                                                which no longer fed the tree
``u_t`` ``A_DIN[0]``                            its own tree is tapped, but ``u_w2``'s      design repair, placement
                                                pin chain hangs off its pin's net, and
                                                ``u_w2``'s tree was not moved
==============================================  ==========================================  ==============================

The three stray flip-flops are one case. Repair chained ``u_w1``'s pin
nets of ``A_DIN[51]``, ``[57]`` and ``[58]`` behind ``u_w0``'s, and
``u_w0``'s tree reads those bits on ``u_w1``'s pin nets. The 1.2 step took an
input behind its own pin as observed already, so a force on ``u_w1``'s pin
also flipped ``u_w0.u_observe.parity_held[3]``, and ``u_w0``'s own pins of
those bits were seen only through ``u_w1``'s. The route stage's own check
walked the same way, skipped every input it could not pair, and passed.

The fix
=======

``flow/lane/observe_taps.tcl`` holds the new step, which the route stage
runs before global routing:

- Each of the 19 parity flip-flops is traced back from its D input through
  the observe module's XOR cells, passing buffers, inverters and delay cells
  of any name. An XOR input whose chain ends on any other driver is a tree
  input, with that driver's net as its source.
- The pins of the flip-flop's group come from the RTL's edge order (the
  observe patch), each with its own source. Each tree input is paired with
  the one pin of its group that has the same source. A source that no pin or
  two pins share, and a pin that no input or two inputs take, stop the stage.
- Each input moves to a tap of its own pin, a ``buf_2`` beside the pin's
  driver, fed from the net at the pin. Where the input took the inverted
  signal the tap is an ``inv_2``, so the trees keep their function (9 of the
  363 taps). Repeaters left without a load are removed (one, a tree inverter).
  The pins' nets and the taps are then kept from later repairs.

On the 1.2 clock tree database the step paired all 363 pins at once. Every
pin now has a tap, where 1.2 gave 262 of them one, so the trees' wires stay
off the pins' nets, which is what kept the pins within slew in 1.2.

The route stage's check (``check_observe_taps``, also ``make
grade-observe-taps-check`` on a finished lane) is judged from the pins. For
every ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` pin of the
five macros it searches forward from the net at the pin, through every cell
but flip-flops, latches and SRAMs, stopping at another pin's net. The net
must reach its group's flip-flop through a tap that it drives, and reach no
other parity flip-flop. ``make grade-observe-taps-check-bad`` moves the tree
input behind ``u_w1`` ``A_DIN[1]``'s tap ahead of the pin's delay cell, and
the check fails on that pin alone.

=============================  =================  ==========  ==========  ======
lane                           check from pins    unobserved  untapped    stray
=============================  =================  ==========  ==========  ======
1.2 release run (62bf2bd)      fails              21          80          3
bypassed tap (bad case)        fails              1           0           0
rebuilt grade (aa54c5a)        passes             0           0           0
=============================  =================  ==========  ==========  ======

On 1.2 the check counts 21 unobserved pins where the simulation missed 19:
it counts ``u_w0``'s three pins behind the strays, which the simulation sees
through ``u_w1``'s pins, and it leaves out ``u_t`` ``A_DIN[0]``, whose own
tree is tapped. The 80 untapped pins (35 of ``u_w1``, 29 of ``u_p``, 16 of
``u_t``) are those whose tree took the pin's net itself in 1.2, without a
tap.

==============================  ===================  ======================
figure                          1.2 release run      rebuilt grade lane
==============================  ===================  ======================
forced-net simulation           344 of 363, 3 stray  363 of 363, 0 stray
capture simulation              76 of 76             76 of 76
taps at the macro pins          262                  363 (9 inverting)
lane setup, flow, slow          +0.398 ns            +0.310 ns
lane hold, flow, fast           +0.111 ns            +0.109 ns
SRAM leads, slow                0.636 to 0.716 ns    0.655 to 0.709 ns
lane cell area                  390,678 um2          390,807 um2
top setup and hold, flow        +0.350, +0.078 ns    +0.346, +0.073 ns
==============================  ===================  ======================

The rebuilt figures are the flow's own reports of the lane and top built on
aa54c5a (``build/g133/lane/final.rpt``, ``build/g133/top/final.rpt``); the
release run below gives the sign-off's.

Static drop of the lane, 1.1 against the grade
==============================================

The lane's static drop rose from 0.274% in 1.1 to 0.436% in the grade, while
its power rose from 43.4 to 49.3 mW. Both release runs' IR reports
(``ir/VSS.voltage.csv`` and ``ir/VSS.current.csv``, the same for VDD) were
read, and the supply shapes of the three final DEFs compared.

Each row's Metal1 rail reaches a TopMetal1 strap of its net through one via
stack at each crossing, two cuts wide, about 42 ohm with the sign-off's cut
resistances. The Metal5 straps meet no rail, so each rail is a branch of its
own and the drop at a cell is close to 42 ohm times the current of the
busiest stack on its rail. In every stack node read, drop over stack
current came to 42.0 ohm.

The grid is the same in 1.0, 1.1 and the grade, shape for shape (16,484 VDD
and 16,493 VSS shapes), and every crossing of a rail and a strap of its net
has its stack. The grade's placement put much more current on two rails. On
VSS the bottom rail of the channel between ``u_w2`` and ``u_t`` (y = 536.76
um, just below the channel's partial placement blockage, packed to about
95%) carries 237 uA against 125 uA in 1.1, 58 repair buffers instead of 33.
Its stack at x = 921.2 um carries 119.8 uA, where 1.1's busiest carried 76.6
uA, and gives 5.03 of the 5.23 mV worst drop (``load_slew8585``). On VDD the
rail just above ``u_p`` carries 284 uA against 42 uA, with two ``buf_16``
clock buffers and 43 repair buffers on it. Away from those two rails the
grade's worst drop is 3.19 mV on VSS and 2.28 mV on VDD, close to 1.1's 3.29
and 1.94 mV.

So the rise is the grade's placement loading single rails, not a fault of
the grid, and the grid stays as it is. The figure remains within the 0.8%
limit. Wider stacks at the channel's crossings and the rail above ``u_p``
would lower it; that has not been run.

::

    trk_lane_observe  ir/VSS.log  Worstcase IR drop: 3.29e-03 V  Percentage drop: 0.27 %
    trk_lane_133      ir/VSS.log  Worstcase IR drop: 5.23e-03 V  Percentage drop: 0.44 %
    trk_lane_observe  ir/VSS.current.csv  Metal1,921.0650,740.8800,Metal2,921.2000,740.8800,7.657e-05
    trk_lane_133      ir/VSS.current.csv  Metal1,920.9950,536.7600,Metal2,921.2000,536.7600,1.198e-04

The analysis was not rerun with another grid, and the top's drop, dynamic
drop and current density were not looked at.

The top's rerun after a clean build
===================================

The top's stages and synthesis listed the lane's views by a wildcard that
make expands when it starts, so in a clean clone their input stamps lacked
the views and the next make ran the top's stages again. They now name the
views' paths, and the top's synthesis also waits for the lane's abstract,
which it reads. Rebuilt on the new stamps, the 1.0 lane and top gave the
release hashes again (lane ``final.def`` 9eff3fa928c28d4c, top ``final.def``
6800933060494300).

Run from a clean clone of a9bf705
=================================

``make signoff SIGNOFF_RECORD="trk_lane_133 trk_top_133"`` ran from a clean
clone of a9bf705, the release 1.2.1 candidate, on twelve cores with an empty
home folder, from 04:06 UTC on 2026-12-27. It built releases 1.0, 1.1 and
1.2.1 in 11 minutes. Every final file of 1.0 and 1.1 equals the 1.2 release
run's, and the grade's equal those of the rebuilt grade above, on another
machine (first 16 hex digits of SHA-256):

=========================  ================  =========================  ================
file                       hash              file                       hash
=========================  ================  =========================  ================
1.0 lane ``final.def``     9eff3fa928c28d4c  1.0 top ``final.def``      6800933060494300
1.0 lane ``final.gds``     c1eb8b9600063b88  1.0 top ``final.gds``      8ffc13c7769ec434
1.1 lane ``final.def``     1717a30cf0c03f26  1.1 lane ``final.gds``     c3c60ee56ca45cce
1.1 top ``final.gds``      6a35a19ba045d651  -                          -
1.2.1 lane ``final.def``   22bfea6313258fdc  1.2.1 top ``final.def``    aa35953ba646a70e
1.2.1 lane ``final.gds``   dc9df586dde753b3  1.2.1 top ``final.gds``    1b97e5b00d57fc77
=========================  ================  =========================  ================

The lanes' sign-off runs then passed:

=====================  =====================  ======  ==========  ========  ========
configuration          result                 passed  DRC (s)     LVS (s)   ended
=====================  =====================  ======  ==========  ========  ========
``trk_lane``           SIGNOFF PASS           30      860 [#]_    795       04:34
``trk_lane_observe``   SIGNOFF PASS           31      5,532       824       05:51
``trk_lane_133``       SIGNOFF PASS           29      5,051       528       06:12
=====================  =====================  ======  ==========  ========  ========

.. [#] Release 1.0's lane configuration runs the kit's main deck alone.

This machine ran the sign-off about one and a half times as long as the 1.2
release run's (DRC with the extra rules 5,532 s against 3,738 s on the same
1.1 lane, LVS 795 s against 574 s on the same 1.0 lane). At that pace the
three tops, which take turns for memory, and the own checks would have ended
about eight hours after the start, past the time this run had. The run was
therefore stopped at 05:52, one minute into ``trk_top``, so that the grade's
top and the grade's own checks could run in the same clone by their own
targets. So this is not the release run: ``trk_top`` and ``trk_top_observe``
did not run, and ``make signoff`` did not reach its end.

``make signoff-trk_top_133``, started by hand at 05:53 with its make
prerequisites held, began before ``trk_lane_133`` had ended; its LVS found no
passed run of the lane's GDS yet and gave an error on the lane macro
("nothing shows that this macro is clean"), which ``make signoff`` prevents
by running the top after the lane. That run was stopped in its DRC at 07:15
and started again, the lane's run then complete.

The second run of ``trk_top_133`` ended at 08:59 with SIGNOFF PASS, 30
passed: setup +0.323 ns at the slow corner (shift +2.540 ns), hold +0.068 ns
at the fast corner, DRC with the extra rules 0 markers in 5,842 s, LVS clean
in 948 s with the lane taken from its passed run, static drop 0.373% (4.476
mV) at 205.7 mW with four lanes. It wrote the grade top's figures to
``runs/signoff.csv``, as ``trk_lane_133`` did in ``make signoff``.

==================================  ============  ============  ============  ============
figure                              1.2 lane      1.2.1 lane    1.2 top       1.2.1 top
==================================  ============  ============  ============  ============
synthesized cells                   19,571        19,571        6,157         6,178
placed cells                        26,616        26,600        8,996         8,796
cell area, um2                      390,678       390,807       164,651       162,881
wire length, um                     1,984,740     1,998,028     1,168,712     1,154,693
setup, slow, every mode but shift   +0.418        +0.335        +0.328        +0.323
setup shift                         +16.070       +16.118       +2.357        +2.540
hold, fast, every mode              +0.107        +0.107        +0.073        +0.068
clock latency, slow corner          1.546         1.520         2.510         2.711
clock skew                          0.139         0.144         0.169         0.326
power, BIST window, mW              49.3          49.3          205.7         205.7
static IR drop                      0.436%        0.413%        0.363%        0.373%
DRC with extra rules, s             3,285         5,051         3,926         5,842
==================================  ============  ============  ============  ============

Times and slacks in ns; 1.2's figures are its release run's
(``runs/grade-133.rst``), 1.2.1's this run's, on a machine that ran DRC
about one and a half times as long. The lane's setup margin fell from
+0.418 to +0.335 ns and stays above the limit. The top's synthesis reads the
lane's timing views, which changed with the lane's layout, and gave 21 more
cells; its clock tree came out with more latency and skew. Neither was traced
further, since every figure is within its limit.

Memory of a top's DRC
---------------------

Available memory and each DRC deck's resident size were sampled every 20 s
from 05:52 on. The two runs of ``trk_top_133`` differ:

- The first, which started before the lane's run had passed, ran four or
  five decks of the extra rules at once for over an hour, the largest at
  18.1 GB, and took available memory down to 0.3 GB at 06:38, with no other
  run beside it. Its decks also ran far longer than the second run's.
- The second, with the lane's run passed, never used more than 3.2 GB in one
  deck, and available memory stayed at 33.2 GB or more through its whole
  DRC; its last two decks ran from 07:25 to 08:58 on about 4 GB.

The sign-off takes a macro of the project's own as checked when an earlier
run passed DRC and LVS on the same GDS. The second run's DRC notes "black
boxes, not checked inside: trk_lane (passed in
build/signoff/trk_lane_133/report.json)"; the first, stopped in its DRC,
left no such note, and its LVS had found no passed run of the lane, so its
DRC most likely checked the lanes' contents as well. If so, a top run after
its own lane's needs about a third of the memory that ``make signoff``'s
stagger allows for (38 GB), and the three tops need not take turns, which
would shorten the release run on this machine by up to two tops' turns of
about 105 minutes each. The stagger was not changed in this run.

Own checks of the grade
-----------------------

``make grade-own-checks`` ran whole in the same clone after the second
``trk_top_133`` run (09:00 to 09:18), and exited 0; each failing case ran as
well and failed as it should. Flat timing read the netlists and parasitics
of the ``trk_lane_133`` and ``trk_top_133`` runs above.

=====================================  ==============================================  =====================================
check                                  result on the 1.2.1 build                       failing case
=====================================  ==============================================  =====================================
floorplan and chains                   every item passes; lane chains 783, 783, 782,   (cases of release 1.0, unchanged)
                                       387; 16 chains 765 to 783, +0.59%
chain trace (``check_scan.py``)        passes                                          -
shift and capture simulation           19 of 19 shift items; 76 of 76 observe          a wrong group and a moved input fail
                                       flip-flops unload their pins' parity in 16      on that flip-flop in all four lanes
                                       patterns
testbench, RTL at 7.5 ns               28 of 28 runs pass                              -
full-chip gate-level runs              12 of 12 pass                                   broken tile buffer fails March C-
channel noise                          65 nets, none warned; resets 94 and 95 fF       doubled resets and an unread SPEF
port budgets                           every share within its budget                   halved budgets fail
SRAM lead window                       leads 0.655 to 0.709 ns at the slow corner      a 0.9 to 1.0 ns window fails
                                       (0.256 to 0.346 fast), bounds 0.451 to
                                       2.666 ns
top pin places, drop-in                top pins and outline, lane pins and outline     a top pin and a lane pin moved by
                                       equal 1.1's; 172 of 175 lane pins' antenna      one track each fail on that pin
                                       figures differ (not compared)
flat timing, five modes                setup +0.336 ns, hold +0.042 ns; ``scan_en``    a 5 ns dead cycle fails (-6.519 ns)
                                       12.301 ns, +28.481 ns in 40 ns
observe taps from the pins             passes on 363 pins: 0 unobserved, 0 untapped,   a bypassed tap on ``u_w1``
                                       0 stray                                         ``A_DIN[1]`` fails (1 unobserved)
forced-net simulation                  363 of 363 nets seen, 0 stray, 0 against the    the cut ``u_p`` ``A_ADDR[2]`` is
                                       parity                                          missed
=====================================  ==============================================  =====================================

The same checks had run piece by piece on the same build earlier in the
clone, with the same results. The hand-off (``make handoff``) was not run on
this build, and ``make own-checks`` and ``make observe-checks``, the checks
of releases 1.0 and 1.1 in ``make signoff``, did not run, since their tops'
sign-off runs did not.
