==============================
Meiningen-TRK release 1.2
==============================

Release 1.2 is a second speed grade of the block: release 1.1's function with
``clk`` at 7.5 ns (133.3 MHz), a frame in 12,579 cycles or 94.3 us, about
10,600 frames a second against 1.1's 9,350. It is implemented afresh at both
levels, not as an ECO, and is a drop-in for the chip: the ports, pin order
and places, outlines, grids, taps and routing layers are release 1.1's
(specification, Release 1.2). Releases 1.0 and 1.1 stay built and signed off
beside it. Release 1.2 is commit 62bf2bd; the release run of 2026-12-26
signed it off from a clean clone (``runs/grade-133.rst``, Release run).

What changed and why
====================

- The source is the frozen RTL with ``eco/observe/rtl.patch``, as a copy
  (``build/g133/src``). The 19 observe flip-flops a lane are synthesized,
  placed and stitched with the rest. No path needed an RTL change, so there
  is no ``grade/rtl.patch`` and every latency is 1.0's.
- Design files ``designs/trk_lane_133.json`` and ``designs/trk_top_133.json``
  at 7.5 ns, constraints for every mode of both levels
  (``constraints/trk_*_133_*.sdc``), and sign-off configurations
  ``signoff/trk_lane_133.toml`` and ``signoff/trk_top_133.toml``, which
  include the grade's locked limits. The top reads the grade's lane views.
- The lane's port budgets were derived again from the grade's routed top
  (``make grade-port-budgets``): the reset 3.5 ns, the scan inputs 4.25 ns
  and the scan outputs 2.25 ns, the others as in 1.0.
- The SRAM clock lead window is 0.55 to 0.85 ns, set from the first routed
  lane's read, input and hold slacks (``make grade-lead-window``).
- The flow's stages take the grade's settings (``flow/grade.mk``): the
  lane's outline, the top's pin places from 1.0, a 0.15 ns setup margin and
  a setup repair on extracted wires at both levels, a balanced reset tree in
  the lane, vias out of the lane's pins, observe taps at the macro pins, and
  the channel resets routed first (``runs/grade-133.rst``). Each setting is
  empty for 1.0 and 1.1, whose final DEF and GDS are unchanged.
- ``ring_rst_n`` now runs straight down its cleared Metal4 track from the
  pin, with 94 fF of headroom to the router's noise warning, where 1.0 left
  14 fF; ``trst_n`` keeps 95 fF.

``make grade-lane`` and ``make grade-top`` build the grade, ``make
grade-own-checks`` runs its own checks, and ``make signoff`` builds and signs
off all three releases. ``make handoff`` writes the grade's views into
``build/handoff-133/`` (``make handoff-133`` alone).

Sign-off
========

``make signoff`` from a clean clone of 268815e, brought to 62bf2bd before
its own checks (that commit only moves the forced-net simulation to the end
of ``make grade-own-checks``), rebuilt all three releases on ten cores and
ran the six configurations, staggered by free memory, then the own checks of
all three. Release 1.0's and 1.1's final DEF and GDS came out equal to the 1.1
release run's, byte for byte.

====================  ==============================  =========================================
configuration         result                          checks
====================  ==============================  =========================================
``trk_lane_133``      SIGNOFF PASS, 29 passed         not applicable: lock, frozen, rebuilt,
                                                      levels, record (its first whole run wrote
                                                      its figures to ``runs/signoff.csv``)
``trk_top_133``       SIGNOFF PASS, 30 passed         not applicable: lock, frozen, rebuilt,
                                                      record (as for the lane)
``trk_lane``,         SIGNOFF PASS                    releases 1.0 and 1.1, unchanged
``trk_top``,
``trk_lane_observe``
``trk_top_observe``   SIGNOFF OPEN, 31 passed         the frozen check, a tool item
                                                      (``signoff/pending``), as before
====================  ==============================  =========================================

DRC with the kit's extra rules took 3,285 s on the grade's lane and 3,926 s
on its top, with 0 markers on each. The hand-off steps of ``make handoff``,
run after it in the same clone, wrote the grade's views into
``build/handoff-133`` and read them back, every figure within 0.4 ps of the
sign-off's. ``.ci/run`` passed on a clean clone of 62bf2bd, 21 of 21 in
1,318 s on four cores.

Targets
=======

Figures are from the release run: the sign-off reports of ``trk_lane_133``
and ``trk_top_133`` and the own checks (``runs/grade-133.rst``). Hold
buffers are the cells named ``hold*`` in the final DEF against the sign-off's
cell area.

===============================  ====================  ===================  ======================
target                           limit                 lane                 top
===============================  ====================  ===================  ======================
setup, slow corner, 5% OCV,      0 ns                  +0.418 ns, shift     +0.328 ns, shift
every mode                                             +16.070 ns           +2.357 ns
hold, fast corner, every mode    0 ns                  +0.107 ns            +0.073 ns
flat timing, five modes          0 ns                  -                    setup +0.411 ns,
                                                                            hold +0.034 ns
scan enable tree, 40 ns dead     0 ns                  -                    11.997 ns, +28.486 ns
cycle
hold buffers                     under 10% of cells    1.5%                 1.2%
static IR drop at BIST power     0.8% a level          0.436% (49.3 mW)     0.363% (205.7 mW,
                                                                            four lanes)
scan chains                      16, longest 5% over   783, 783, 782, 387   765 to 783, +0.59%
                                 the mean
frame interval                   13,000 cycles         12,579 cycles        12,579 cycles
floorplan utilization            53% within 2 points   53.4%, 54.5% placed  -
outline (locked goal)            1,921,000 um2 lane,   1752.00 x 1096.20    3543.84 um square
                                 12,560,000 um2 top    um
SRAM clock lead, slow corner     0.55 to 0.85 ns       0.636 to 0.716 ns    -
                                                       (0.272 to 0.363
                                                       fast)
DRC with the kit's extra rules   0 markers             0 (3,285 s)          0 (3,926 s)
LVS                              clean                 clean                clean
antennas, routing                clean                 clean                clean
coverage, lines and branches     90%                   97.5%, 97.1%         98.5%, 98.4%
mutants caught, all and control  85%, 70%              93.3%, 90%           90.0%, 95%
drop-in against release 1.1      equal                 pins, layers,        pins, outline
                                                       outline
channel resets' noise headroom   under the warning     -                    94 fF, 95 fF
===============================  ====================  ===================  ======================

Open items
==========

- The forced-net simulation sees 344 of the lane's 363 macro-pin nets at
  their observe flip-flops; for the other 19 the last buffers before the pin
  are not observed (``signoff/pending``, ``runs/grade-133.rst``). It is the
  one own check of the grade that fails.
- The weaknesses of release 1.1 that its function carries stand: no ATPG,
  the ``A_BM`` and ``A_DLY`` ties and the macros' own input stages untested,
  and release 1.0's open items but the ``ring_rst_n`` headroom (test note,
  release notes 1.0 and 1.1).
