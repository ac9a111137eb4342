==============================
Meiningen-TRK release 1.2
==============================

Release 1.2 is a second speed grade of the block: release 1.1's function with
``clk`` at 7.5 ns (133.3 MHz), a frame in 12,579 cycles or 94.3 us, about
10,600 frames a second against 1.1's 9,350. It is implemented afresh at both
levels, not as an ECO, and is a drop-in for the chip: the ports, pin order
and places, outlines, grids, taps and routing layers are release 1.1's
(specification, Release 1.2). Releases 1.0 and 1.1 stay built and signed off
beside it. The partial sign-off runs below read the grade's build at commit
060e45b. Commit 7aa5243 changes the lane's observe tap step, which no longer
moves the parity flip-flops' scan inputs (``runs/grade-133.rst``, Observe
taps), and the release run will sign off that design.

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

Release 1.2 is not yet signed off as a whole. Its sign-off runs of
2026-12-26, on the grade's design at commit 060e45b, were partial
(``runs/grade-133.rst``, Sign-off runs). The lane's whole run was ended
before its verdict, after every check but DRC, faults, levels, goals and
record had passed, and a partial run then passed every check but DRC and
levels. A top's LVS, levels check and power take the lanes' whole run, so the
top's partial run passed every other check. Its DRC, run alone, was ended
unfinished: one deck had been stopped for memory while the lane's decks ran
beside it. The release run of all three releases from a clean clone is
still to come; it gives both configurations their whole runs.

====================  ==============================  =========================================
configuration         result                          checks
====================  ==============================  =========================================
``trk_lane_133``      SIGNOFF PARTIAL, 29 passed      all but frozen (none), drc, rebuilt (none),
                                                      levels and record; LVS, faults and goals
                                                      passed
``trk_top_133``       SIGNOFF PARTIAL, 28 passed      all but drc, lvs, levels, rebuilt and
                                                      record; power and IR counted the spine
                                                      only; DRC alone ended unfinished
====================  ==============================  =========================================

Targets
=======

Figures are from the partial sign-off runs above (``setup``, ``hold``,
power, drop, coverage and mutants) and from the own checks on the same build
(``runs/grade-133.rst``).

===============================  ====================  ===================  ======================
target                           limit                 lane                 top
===============================  ====================  ===================  ======================
setup, slow corner, 5% OCV,      0 ns                  +0.311 ns, shift     +0.318 ns, shift
every mode                                             +16.095 ns           +2.445 ns
hold, fast corner, every mode    0 ns                  +0.107 ns            +0.072 ns
flat timing, five modes          0 ns                  -                    setup +0.312 ns,
                                                                            hold +0.072 ns
scan enable tree, 40 ns dead     0 ns                  -                    11.448 ns, +29.076 ns
cycle
hold buffers                     under 10% of cells    1.5%                 0.8%
static IR drop at BIST power     0.8% a level          0.497% (49.4 mW)     not measured yet
scan chains                      16, longest 5% over   783, 783, 782, 387   765 to 783, +0.59%
                                 the mean
frame interval                   13,000 cycles         12,579 cycles        12,579 cycles
floorplan utilization            53% within 2 points   53.4%, 54.4% placed  -
outline (locked goal)            1,921,000 um2 lane,   1752.00 x 1096.20    3543.84 um square
                                 12,560,000 um2 top    um
SRAM clock lead, slow corner     0.55 to 0.85 ns       0.629 to 0.727 ns    -
DRC with the kit's extra rules   0 markers             not run to the end   not run to the end
LVS                              clean                 clean                not run yet
antennas, routing                clean                 clean                clean
coverage, lines and branches     90%                   97.5%, 97.1%         98.5%, 98.4%
mutants caught, all and control  85%, 70%              93.3%, 90%           90.0%, 95%
drop-in against release 1.1      equal                 pins, layers,        pins, outline
                                                       outline
channel resets' noise headroom   under the warning     -                    94 fF, 95 fF
===============================  ====================  ===================  ======================

Open items
==========

- The top has no whole sign-off run yet, and the release run of all three
  releases from a clean clone, with ``make handoff`` and ``.ci/run`` on the
  same commit, is still to come. Until then release 1.2 is not signed off as
  a whole.
- The forced-net simulation sees 344 of the lane's 363 macro-pin nets at
  their observe flip-flops; for the other 19 the last buffers before the pin
  are not observed (``signoff/pending``, ``runs/grade-133.rst``).
- The grade's hand-off views are not written yet: ``make handoff-133`` reads
  the grade's whole sign-off runs, which the release run gives.
- The weaknesses of release 1.1 that its function carries stand: no ATPG,
  the ``A_BM`` and ``A_DLY`` ties and the macros' own input stages untested,
  and release 1.0's open items but the ``ring_rst_n`` headroom (test note,
  release notes 1.0 and 1.1).
