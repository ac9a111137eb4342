===============================
Release 1.1: the observe ECO
===============================

Release 1.1 adds 19 observe flip-flops a lane, each holding the parity of a
group of one SRAM macro's functional input pins (specification, Release 1.1).
The RTL change is a patch (``eco/observe/rtl.patch``) applied to a copy of
the frozen RTL, and the layout change is a functional ECO on the routed lane
of release 1.0 (``flow/observe/eco.tcl``). The top's layout is 1.0's, with the
ECO'd lanes merged into its GDS and their views read.

The ECO
=======

``make observe`` patches the copy, synthesizes it with the trees kept as a
module of their own, and lists their cells (``scripts/observe_cells.py``).
Each tree input is named by the macro pin that its net reaches, so the ECO
taps the net at the pin in the 1.0 layout, after its repair buffer. The ECO
then works on the 1.0 lane's final database with every start cell locked:

- the trees' 368 cells and a tie for each flip-flop are created with their
  synthesized names, and the flip-flops as their scan twins;
- each cell takes the nearest run of fill cells that is wide enough, starting
  at a fill cell's edge, and only the fill it covers is removed;
- each flip-flop joins an ungated clock leaf within 150 um that has room under
  the fanout limit and arrives within 0.1 ns of the eight registers around
  it, or a new leaf buffer on the nearest tree net with room;
- each flip-flop's SCE joins the nearest branch of the shift enable tree with
  room, and the flip-flop is stitched into the lane chain where it adds the
  least wire, between two flip-flops;
- shift hold on the new paths is timed with the shift mode's case analysis
  and repaired with delay cells before routing (none were needed);
- the read path, the SRAM clocks and the lane's pins are held: the 304 nets
  at the macros' ``A_DOUT`` pins, the 22 nets of the SRAM clock lead chains,
  the nets that couple to those in the 1.0 parasitics and the nets of the
  lane's ports keep their wires, and the clock wires keep a free track on
  each side (Held nets);
- the 445 nets whose pins changed are routed again incrementally, with the
  held nets' wires, the top's wires over the lanes and the free Metal4 and
  Metal5 tracks of the abstract's 10 um edge band as obstructions.

The lane's own final stage, GDS merge and view scripts then run on the ECO's
folder.

==============================  =========================================
ECO result                      count
==============================  =========================================
cells added                     398: 341 ``xnor2_1``, 3 ``xor2_1``,
                                5 ``inv_1``, 19 ``sdfrbpq_1``, 19 ``tiehi``,
                                10 ``buf_4`` and 1 ``buf_8`` leaf buffers
cells resized or moved          0
fill cells                      1,813 removed, 25 added
nets held                       649: 304 ``A_DOUT``, 22 SRAM clock,
                                153 of their neighbours and 170 port
                                nets (13 more neighbours let go where
                                the change reaches them)
nets routed again               445
router and antenna markers      0, 0
==============================  =========================================

First attempt
=============

The first ECO stitched two flip-flops at the heads of chains 1 and 2, which
rerouted the scan input nets from the lane's pins, and placed the ties by
their flip-flops' places before these were set, at the lane's corner. The
lane's sign-off checks passed as far as they ran, but the top's whole run
with the new abstract found one routing marker::

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal5: 1 ... inst:u_lane2 and scan_in[7] at 1742.640 993.720 um

With both faults mended the marker stayed. ``scan_in[7]`` runs over the lane's
east edge band on Metal4 and Metal5, where the 1.0 abstract shows free
tracks, and the ECO's new branch of a ``u_p`` data pin net, whose pin and
repair buffer stand at that edge, ended in a via stack 0.065 um inside the
band. The abstract writer merged it into an obstruction from y = 99.86 to
108.63 um, 0.19 um from the top's wire. The ECO now routes with two sets of
obstructions that it removes again before saving:

- the top's wires over the lanes, read from the top's DEF and turned into
  the lane's coordinates for each of the four placements (57 boxes,
  ``scripts/top_keepout.py``), leaving out those that reach a lane pin;
- the free Metal4 and Metal5 tracks of the 1.0 lane's 10 um edge band, kept
  0.3 um clear of its shapes (757 boxes, ``scripts/lane_edge_keepout.py``).

The top's routing check then passed with the new abstract. The abstract still
differs from 1.0's on Metal2 and Metal3 beside five macro pins at the lane's
east and west edges, whose nets the ECO taps, and where the router moved a few
neighbouring wires; pins, antenna areas and outline are unchanged.

Held nets
=========

The plan asks that the SRAM clock nets and the ``A_DOUT`` nets be held while
the changed nets are routed, or that the route stage's chain sizing and hold
repair run again after the ECO's route. The first ECO did neither, and its
routing moved 22 of the 304 ``A_DOUT`` nets where the new taps run between
the data pins. The ECO now holds them. Each held net is made special for the
routing, so that the router neither routes nor moves it, its wires and vias
become obstructions, and afterwards it is a signal net again whose wire must
equal what it was, or the stage fails. The runs, each of the ECO stage and
the lane's final stage from the same inputs (a few seconds each; the
committed ones also by ``make observe`` on the working build):

==  ======================================================  ===========================================
#   ECO                                                     result
==  ======================================================  ===========================================
1   ``A_DOUT`` and SRAM clock nets held (326; scratch,      the router found no access to 13 pins of
    not committed)                                          new cells under held Metal2 wires
                                                            (stage failed)
2   and new cells keep a pin track off the held nets'       0 router and antenna markers, held wires
    Metal1, Via1 and Metal2 shapes (commit 091e563)         unchanged; lead ``u_w2`` 0.574 ns
3   and the nets coupled to an SRAM clock net held too      0 markers; lead ``u_w2`` 0.570 ns
    (scratch, not committed)
4   and the clock wires keep a free track on each side      0 markers; leads within 0.010 ns of 1.0's;
    on Metal2 to Metal5 (commit 1a10273)                    two pins' antenna areas grew
5   and the lane's port nets held too (commit bfb1bb8)      0 markers; leads as in run 4; abstract
                                                            equal to the first ECO's
==  ======================================================  ===========================================

In run 2 the ``u_w2`` lead fell from 1.0's 0.602 ns to 0.574 ns although its
wires were held: the capacitance of ``sram_clock_u_w2_0`` rose by 21% in the
slow parasitics, all of it coupling to nets that the router had moved onto
free tracks beside it. Holding the clock nets' 1.0 neighbours (run 3) did not
help, since other nets could still take the free tracks beside the clock
wires, and the neighbours that the change touches must be routed again. A free
track kept beside each clock wire (run 4) keeps them off; the leads then came
to 0.553, 0.570, 0.612, 0.593 and 0.609 ns at the slow corner, against 1.0's
0.549, 0.566, 0.602, 0.589 and 0.605 ns. In run 4 the router had moved the
wires of two output pins' nets, so that the abstract gave ``res_dy[5]`` and
``res_peak[19]`` 0.105 and 0.168 um2 more Metal4 antenna area and its
Metal4 and Metal5 obstructions changed in the edge band; with the port nets
held (run 5) the abstract is byte for byte the first ECO's, whose pins and
antenna areas are 1.0's. Runs 4 and 5 passed the lane's frozen, routing,
antenna, slack, clock, electrical, equivalence and record checks and the top's
routing, antenna, slack, clock and electrical checks in partial sign-off runs
on the working build. ``make observe-held``
(``scripts/check_held_nets.py``) compares the held nets' connections and
wiring with 1.0's in the DEF: it passes on the ECO, fails on the first ECO's
DEF with the 22 ``A_DOUT`` nets, and fails on a copy with one ``A_DOUT`` wire
moved by a track (``make observe-held-bad``).

Chains
======

Each observe flip-flop went to the chain nearest to it. The plan expected six
or seven more on each of the three lane chains, but the macros' pin edges face
chain 2, which holds the read capture registers, so 16 went there and 3 to
chain 0. Spreading them six or seven a chain would have added scan wires of up
to 1.3 mm each. The longest chain is within the 5% goal.

=====================  ===============  ===============
chain                  1.0              1.1
=====================  ===============  ===============
lane chain 0           777              780
lane chain 1           776              776
lane chain 2           776              792
lane chain 3 (top)     387              387
block, 16 chains       765 to 777       765 to 792
longest over mean      +0.44%           +1.75% (778.4)
=====================  ===============  ===============

Clock
=====

Eight observe flip-flops joined existing leaves and eleven got new leaf
buffers. On the extracted wires of the final stage they arrive within
0.052 ns of the mean of their eight nearest registers (``make
observe-clock``, limit 0.1 ns; 0.047 ns with the first ECO). The SRAM clock
leads moved by at most 0.010 ns, at ``u_w2``, whose first clock net lost 6%
of its capacitance in the slow parasitics where touched neighbours were routed
again a track further off; the others moved by 0.004 ns, as the mean register
arrival did:

======  ========  ========  ========  ========
SRAM    1.0 slow  1.1 slow  1.0 fast  1.1 fast
======  ========  ========  ========  ========
u_w0    0.549     0.553     0.221     0.223
u_w1    0.566     0.570     0.226     0.228
u_w2    0.602     0.612     0.255     0.258
u_t     0.589     0.593     0.234     0.236
u_p     0.605     0.609     0.303     0.304
======  ========  ========  ========  ========

Leads in ns, ahead of the mean register arrival, window 0.5 to 0.7 ns at the
slow corner.

The route stage's repairs, run again
====================================

``make observe-rerun`` (``flow/observe/rerun.tcl``) runs the lane route
stage's last two repairs, its SRAM lead sizing and its hold repair with the
margin of 0.05 ns, on the extracted wires of a routed database, and saves
nothing. Its procedures are read from ``flow/lane/route.tcl`` itself. With the
nets held (Held nets) the plan does not ask for them; they were run as a
measurement on the ECO's database after its detailed route and, for
comparison, on the 1.0 lane's route stage output, on the working build of
commit bfb1bb8 (2026-12-26, 30 s):

=====================================  ==================  ==================
figure (the flow's own extraction)     1.0 lane            1.1 lane, after ECO
=====================================  ==================  ==================
hold WNS, fast / slow corner           +0.0757 / +0.2840   +0.0912 / +0.2750
setup WNS, slow corner                 +0.3802             +0.3802
lead u_w0, sizing would give           0.5486, 0.5948      0.5529, 0.5990
lead u_w1, sizing would give           0.5661, 0.6005      0.5698, 0.6021
leads u_w2, u_t, u_p                   drives kept         drives kept
chains the sizing would resize         u_w0, u_w1          u_w0, u_w1
hold repair: buffers added, resized    59, 23              30, 12
=====================================  ==================  ==================

Lead in ns at the slow corner; the sizing aims at 0.6 ns. The sizing would
change the same two chains on the 1.0 lane as on the ECO's, by nearly the same
amounts, so what it would do answers to the 1.0 route stage (its sizing is not
a fixed point once the chains' nets are routed again) and not to the ECO. No
endpoint lies under the hold repair's margin on either database; what it would
add pads endpoints above the margin, fewer after the ECO than before. Neither
repair was applied: both would resize cells of the 1.0 layout, which the
ECO keeps, and every lead stands inside its window. (With the first ECO the
figures were within 1 ps and one buffer of these.)

Release run
===========

``make signoff`` ran from a clean clone of commit bfb1bb8 on ten cores. It
rebuilt release 1.0, whose lane and top GDS came out byte for byte as in the
first 1.1 release run, and the ECO, whose lane DEF equals the working build's
byte for byte. It took 173.6 minutes (10,414 s) and ended with exit status 0,
the own checks of both releases included; the two tops' runs took turns, and
each top waited for its lane's run. Each record check compared the figures
with ``runs/signoff.csv`` and passed. The first ECO's release run (a clean
clone of b7a197f, 183.3 minutes) had written the 1.1 configurations' first
records.

=================  ===============  =================================================
configuration      result           checks
=================  ===============  =================================================
trk_lane           SIGNOFF PASS     30 passed; not applicable: lock, frozen,
                                    rebuilt, levels
trk_top            SIGNOFF PASS     31 passed; not applicable: lock, frozen,
                                    rebuilt
trk_lane_observe   SIGNOFF PASS     31 passed; not applicable: lock, rebuilt,
                                    levels
trk_top_observe    SIGNOFF OPEN     31 passed; open: frozen (a tool item of
                                    ``signoff/pending``); not applicable: lock,
                                    rebuilt
=================  ===============  =================================================

From the two 1.1 reports::

    trk_lane_observe: PASS  frozen       4 of 4 items passed, 278 s
    trk_lane_observe: PASS  drc          3 of 3 items passed, 3731 s
    trk_lane_observe: PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trk_lane_observe: 31 passed; not applicable: lock, rebuilt, levels
    trk_top_observe: OPEN  frozen       0 of 1 items passed, 6 s
    trk_top_observe: PASS  drc          3 of 3 items passed, 4069 s
    trk_top_observe: PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN trk_top_observe (not signed off): 31 passed; open: frozen; not applicable: lock, rebuilt

The lane's frozen check found no start cell moved, resized or removed, pins,
pin order and outline unchanged, and counted 398 cells added (goal at most
600) and 1,061 nets routed again (995 with the first ECO, whose router could
move the held nets). The lane's DRC with the kit's extra rules found no
marker in 3,731 s. The top's run counted each lane with the 43.43 mW of the
lane's own run, took the lanes as clean from the lane's passing run, and found
no DRC marker with the extra rules in 4,069 s. Its frozen check stopped at
once::

    OPEN  frozen       0 of 1 items passed, 6 s
            error run: frozen.start is the final layout itself [open: tool: ...]

The top's DEF is a byte copy of 1.0's, which is what the check was meant to
show, and ``make observe-top-frozen`` compares the DEF, netlist and SPEF with
1.0's instead.

Before and after
================

==================================  ======================  ======================
figure                              1.0                     1.1
==================================  ======================  ======================
lane cells added, resized, removed  -                       398, 0, 0 (fill: 1,813
                                                            removed, 25 added)
lane nets held, routed again        -                       649 held, 1,061 routed
                                                            again
lane cells placed, without fill     25,604                  26,002
lane cell area                      376,869 um2             383,403 um2
lane utilization                    52.9% floorplan,        54.9% routed
                                    54.1% placed,
                                    54.6% routed
lane setup, every mode but shift    +0.474 ns               +0.474 ns
lane shift setup                    +16.144 ns              +16.146 ns
lane hold, every mode               +0.071 ns               +0.088 ns
top setup, every mode but shift     +0.620 ns               +0.620 ns
top shift setup                     +2.778 ns               +2.778 ns
top hold, every mode                +0.041 ns               +0.041 ns
flat setup, hold, five modes        +0.474, +0.029 ns       +0.474, +0.030 ns
scan enable tree, 40 ns dead cycle  10.301 ns, +30.078 ns   10.301 ns, +30.078 ns
SRAM clock leads, slow corner       0.549 to 0.605 ns       0.553 to 0.612 ns
chains, lane                        777, 776, 776, 387      780, 776, 792, 387
power, mbist window, lane           43.22 mW                43.43 mW
power, mbist window, top            180.4 mW                181.2 mW
IR drop, lane and top               0.272%, 0.304%          0.274%, 0.305%
lane DRC with the extra rules       not run                 0 markers, 3,731 s
top DRC with the extra rules        0 markers, 4,003 s      0 markers, 4,069 s
==================================  ======================  ======================

The utilization figures count standard cells without fill and the macros over
the core. The floorplan figure, which the specification sets at 53%, is the
synthesized cells with scan twins and ties over the core at the outline's
derivation (``runs/lane-place.rst``); the ECO's cells come after it. The
lane's worst hold path is BIST write data into ``u_w0``'s macro in both
releases (``u_bist.mem_bist_din64[29]`` to ``A_BIST_DIN[29]`` after the
ECO); it gained 16 ps, which was not traced further. The 1.0 figures are
those of the same release run (the top's DRC took 4,459 s in the first 1.1
release run and 4,047 s in the 1.0 release).

Own checks
==========

The own checks ran on the release build, ``make own-checks`` for 1.0 and
``make observe-checks`` for 1.1, and all passed:

====================================  ==================================================  =========================================
check                                 result                                              failing case
====================================  ==================================================  =========================================
chain trace of the 1.1 netlists       16 chains, 765 to 792, +1.75% over 778.4            scan bad cases (CI)
shift simulation, 1.1 netlists        19 passed                                           -
capture simulation                    76 of 76 flip-flops unload their group's parity     wrong group and moved input: the broken
                                      in all 16 patterns, both values seen; 23 passed     flip-flop fails in all four lanes, alone
forced-net simulation                 363 of 363 nets seen at their flip-flops, none      one tree input cut: that net missed
                                      at another
equivalence with the 1.0 lane         equivalent at every port but ``scan_out`` and at    pin on its tree gate, inverted pin: both
                                      every SRAM pin, ``scan_en`` low                     differ at ``u_w0.u_macro.A_DIN[0]``
clock arrivals and SRAM leads         within 0.052 ns; leads 0.553 to 0.612 ns            a 1 ps limit fails
held nets                             304 ``A_DOUT`` and 22 SRAM clock nets with 1.0's    one ``A_DOUT`` wire moved by a track
                                      connections and wiring                              fails
top kept whole                        DEF, netlist and SPEF equal 1.0's                   ``u_lane1`` moved by one site differs
full-chip gate-level runs, 1.1 lanes  12 passed                                           tile buffer broken: fails
flat timing, five modes               setup +0.474 ns, hold +0.030 ns                     -
scan enable tree                      12,459 SCE pins, latest 10.301 ns, +30.078 ns       a 5 ns dead cycle fails
====================================  ==================================================  =========================================

Hand-off
========

``make handoff`` wrote the views of both releases from the release build with
the checkout at bfb1bb8 in 549 s. Every file that the runs read matched (45
and 52 for 1.0, 47 and 54 for 1.1), and the 1.1 top's summary names its one
open tool item. The integrator's read gave every figure equal to the
sign-off's::

    HANDOFF trk_top: open tool item trk_top_observe:frozen:run
    HANDOFF READ trk_lane: 8 figures within 10.0 ps of sign-off
    HANDOFF READ trk_top: 10 figures within 10.0 ps of sign-off

All 18 differences of each release are 0.0 ps. The top's GDS lies within its
outline. The hand-off's bad cases (``make handoff-cases``) were not run
again; they ran on the 1.0 hand-off in the first 1.1 release and were all
refused.

Not done and weaknesses
=======================

- The flip-flops went to the nearest chains rather than six or seven a chain
  (Chains).
- The top's frozen check cannot run, because sign-off refuses a start equal
  to the final layout; ``make observe-top-frozen`` compares the top's DEF,
  netlist and SPEF with 1.0's instead (``signoff/pending``). Tried again on
  2026-12-26 with the same sign-off release (1.6d): ``signoff run
  signoff/trk_top_observe.toml --only frozen`` gave the same refusal in 5 s.
  A configuration copy whose start named the 1.0 top's database
  (``build/top/final.odb``) in place of its DEF failed to load it (database
  schema 0.139, where sign-off's reader takes 0.129); that copy was not kept.
- Where each parity tree taps its net, on the macro pin's side of the last
  buffer, is checked by simulation alone (forced nets, capture). The trees
  and flip-flops themselves are proved: sign-off's equiv and rtl checks of
  ``trk_lane_observe`` prove the final netlist against the patched RTL, and
  the rtl check's ``points.txt`` leaves only 84 multiplier registers and
  ``u_sequencer.tag_twiddle`` to random cycles.
