==============================
Meiningen-TRK release 1.2.1
==============================

Release 1.2.1 is the 133 MHz grade of release 1.2 with every SRAM functional
input pin of the lane observed after its last buffer. The RTL, constraints,
outlines, pins, grids and limits are 1.2's, and so is the function: release
1.1's, with ``clk`` at 7.5 ns. Its candidate is commit a9bf705. It was not
released: its release run, one ``make signoff`` from a clean clone to its
end, did not run whole (Sign-off), and the repair of the pixel port came
first (``runs/pixel-port.rst``). The tree after that repair holds this
change, with the grade's lane byte for byte the candidate's. Release 1.2,
commit 62bf2bd, stays the grade's release, and its layout stays built by its
own commit.

What changed and why
====================

- In release 1.2 the forced-net simulation saw 344 of the lane's 363
  macro-pin nets at their observe flip-flops, and three forces moved another
  SRAM's flip-flop. The route stage's tap step had paired tree inputs with
  pins by a walk through buffers and inverter pairs, which delay cells, odd
  inverter counts and tree inverters inside the pins' chains defeated
  (``runs/grade-133-taps.rst`` gives each pin's case).
- The step (``flow/lane/observe_taps.tcl``) now finds each tree from its
  parity flip-flop back through the observe module's XOR cells, pairs each
  tree input with the pin of the flip-flop's group that has the same source,
  and moves it to a tap of that pin: a ``buf_2``, or an ``inv_2`` where the
  input took the inverted signal. Every one of the 363 pins a lane has its
  tap, and the pins' nets and taps are kept from later repairs.
- The route stage's check reads the result from the pins: each pin's net
  must reach its group's flip-flop through its tap and no other flip-flop
  (``make grade-observe-taps-check``). It fails on the 1.2 lane (21 pins
  unobserved, 80 untapped, 3 stray) and on a lane with one tap bypassed
  (``make grade-observe-taps-check-bad``).
- The top's synthesis and stages name the lane's views among their inputs
  from the first build, so a clean build is no longer followed by a rerun of
  the top.
- The lane's rise in static drop from 1.1 to the grade was traced to two
  rails that the grade's placement loads with repair and clock buffers; the
  grid is unchanged and not at fault, and stays as it is.

Nothing else in the grade's design changed. Releases 1.0 and 1.1 are built
by the same flow with the grade's settings empty, and their final DEF and GDS
are unchanged.

Sign-off
========

``make signoff SIGNOFF_RECORD="trk_lane_133 trk_top_133"`` ran from a clean
clone of a9bf705 on twelve cores on 2026-12-27 (``runs/grade-133-taps.rst``,
Run from a clean clone of a9bf705). It built all three releases in 11
minutes, with release 1.0's and 1.1's final DEF and GDS equal to the 1.2
release run's byte for byte, and signed off the lanes. This machine ran the
sign-off about one and a half times as long as the 1.2 release run's, and
the three tops, which take turns for memory, would have ended about eight
hours after the start, so the run was stopped one minute into ``trk_top``.
The grade's top and the grade's own checks then ran in the same clone by
their own targets.

====================  ==============================  =========================================
configuration         result                          checks
====================  ==============================  =========================================
``trk_lane_133``      SIGNOFF PASS, 29 passed         in ``make signoff``; DRC with the extra
                                                      rules 0 markers (5,051 s), LVS clean
                                                      (528 s); its first whole run of 1.2.1
                                                      wrote its figures (``--record``)
``trk_top_133``       SIGNOFF PASS, 30 passed         by ``make signoff-trk_top_133`` after the
                                                      lane's run; DRC with the extra rules 0
                                                      markers (5,842 s), LVS clean (948 s); its
                                                      first whole run of 1.2.1 wrote its figures
``trk_lane``,         SIGNOFF PASS                    in ``make signoff``; releases 1.0 and 1.1,
``trk_lane_observe``                                  unchanged
``trk_top``,          not run                         the run was stopped before them; their
``trk_top_observe``                                   layouts equal 1.2's release run's
====================  ==============================  =========================================

The grade's own checks (``make grade-own-checks``), run whole after the
top's run, all passed, each failing case failing as it should: among them
the check from the pins (0 unobserved, 0 untapped, 0 stray, and 1
unobserved on a bypassed tap), the forced-net simulation (363 of 363 nets
seen, none stray), the capture simulation (76 of 76 flip-flops), flat timing
(setup +0.336 ns, hold +0.042 ns), the full-chip gate-level runs and the
drop-in check. ``make own-checks``, ``make observe-checks`` and the hand-off
did not run.
``.ci/run`` passed on a clean clone of a9bf705, 21 of 21 in 2,065 s on three
cores.

What is still to do for the release: one ``make signoff`` from a clean clone
of the release commit, run to its end, and ``make handoff`` after it. Until
then release 1.2 stays the grade's release and the forced-net row stays in
``signoff/pending``.

Targets
=======

Figures are from the run above: the sign-off reports of ``trk_lane_133``
and ``trk_top_133`` and the own checks on the same build. Hold buffers are
the cells named ``hold*`` in the final DEF against the sign-off's cell area.

===============================  ====================  ===================  ======================
target                           limit                 lane                 top
===============================  ====================  ===================  ======================
setup, slow corner, 5% OCV,      0 ns                  +0.335 ns, shift     +0.323 ns, shift
every mode                                             +16.118 ns           +2.540 ns
hold, fast corner, every mode    0 ns                  +0.107 ns            +0.068 ns
flat timing, five modes          0 ns                  -                    setup +0.336 ns,
                                                                            hold +0.042 ns
scan enable tree, 40 ns dead     0 ns                  -                    12.301 ns, +28.481 ns
cycle
hold buffers                     under 10% of cells    1.5%                 0.75%
static IR drop at BIST power     0.8% a level          0.413% (49.3 mW)     0.373% (205.7 mW,
                                                                            four lanes)
scan chains                      16, longest 5% over   783, 783, 782, 387   765 to 783, +0.59%
                                 the mean
frame interval                   13,000 cycles         12,579 cycles        12,579 cycles
outline (locked goal)            1,921,000 um2 lane,   1752.00 x 1096.20    3543.84 um square
                                 12,560,000 um2 top    um
SRAM clock lead, slow corner     0.55 to 0.85 ns       0.655 to 0.709 ns    -
                                                       (0.256 to 0.346
                                                       fast)
SRAM functional input pins       every pin net         363 of 363 seen, 0   76 of 76 flip-flops
observed                                               stray; every pin     unload their parity
                                                       tapped
DRC with the kit's extra rules   0 markers             0 (5,051 s)          0 (5,842 s)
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

- The weaknesses of release 1.1 that its function carries stand: no ATPG,
  the ``A_BM`` and ``A_DLY`` ties and the macros' own input stages untested,
  and release 1.0's open items but the ``ring_rst_n`` headroom (test note,
  release notes 1.0 and 1.1).
- The release run has not run whole: ``trk_top`` and ``trk_top_observe``
  were not signed off on this commit (their layouts are those of the 1.2
  release run, byte for byte), and the hand-off of 1.2.1 has not been
  written or read back. The forced-net row stays in ``signoff/pending``
  until the release run passes it.
- ``trk_top_observe`` stays SIGNOFF OPEN on its tool item, the frozen
  check, as in releases 1.1 and 1.2 (``signoff/pending``).
