==============================
Meiningen-TRK release 1.1
==============================

Release 1.1 is release 1.0 with the SRAMs' functional inputs observed in
production test. Each of the 20 SRAM macros feeds the parity of groups of its
functional input pins (``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN``, ``A_REN``)
into scan flip-flops, 19 a lane and 76 in the block, so that a stuck-at fault
on any of the 1,452 nets that end at those pins is seen by a capture
(specification, Release 1.1). Release 1.1 is commit bfb1bb8; later commits
change documents and records only. It supersedes the first statement of
release 1.1 at commit bec2b96, whose ECO let the router move 22 of the
``A_DOUT`` nets: the ECO now holds the SRAM read data and clock nets.

What changed and why
====================

In release 1.0 those nets, their repair buffers and the branches of
``bank_din`` to the four banks that share it ended only at macro pins. Scan
sees the macros as black boxes and the March test uses the BIST ports, so a
fault there escaped production test.

- The RTL of 1.0 stays frozen. ``eco/observe/rtl.patch`` adds
  ``trk_sram_observe`` to both SRAM wrappers and is applied to a copy, which
  synthesis builds with the trees kept as a module of their own.
- The lane is a functional ECO on the routed 1.0 lane
  (``runs/eco-observe.rst``). It adds 398 cells, moves, resizes or removes no
  start cell but the 1,813 fill cells under the new ones, and routes 445 nets
  whose pins changed. Each tree taps the nets at its macro's pins, after any
  buffer. The 19 flip-flops are ungated, arrive within 0.052 ns of their
  neighbours, and are stitched into the lane chains nearest to them.
- While it routes, the ECO holds the 304 ``A_DOUT`` nets, the 22 nets of the
  SRAM clock lead chains, their neighbours and the lane's port nets, and keeps
  a free track beside each SRAM clock wire; ``make observe-held`` shows the
  read data and clock nets wired as in 1.0. The SRAM clock leads moved by
  10 ps at most.
- The top's layout is 1.0's as it stands. Its GDS takes the ECO'd lanes, and
  its views are written over the lanes' new views.
- The lane's pins, pin order, antenna areas and outline are those of 1.0. The
  ECO routed clear of the top's wires over the lanes and of the free tracks
  of the abstract's edge band (integration notes, Release 1.1).
- The lane's DRC now runs with the kit's extra rules.

``make signoff`` builds release 1.0, then the ECO, and runs the four sign-off
configurations and the own checks of both releases. Release 1.0 is still
built by ``make lane top``, and release 1.1 by ``make observe`` on top of it.
``make handoff`` writes the views of both, 1.0's into ``build/handoff/`` and
1.1's into ``build/handoff-1.1/`` (``make handoff-observe`` alone).

Sign-off
========

Release 1.1 is signed off by whole runs of the sign-off command from a clean
clone, together with release 1.0, and by the project's own checks on the same
build (``runs/eco-observe.rst``). ``make signoff`` ran from a clean clone of
commit bfb1bb8 in 173.6 minutes on ten cores and ended with exit status 0;
every record check compared its figures with ``runs/signoff.csv`` and passed.

=================  ===============  =================================================
configuration      result           checks
=================  ===============  =================================================
trk_lane           SIGNOFF PASS     30 passed; not applicable: lock, frozen,
                                    rebuilt, levels
trk_top            SIGNOFF PASS     31 passed; not applicable: lock, frozen,
                                    rebuilt
trk_lane_observe   SIGNOFF PASS     31 passed; not applicable: lock, rebuilt,
                                    levels
trk_top_observe    SIGNOFF OPEN     31 passed; open: frozen, a tool item;
                                    not applicable: lock, rebuilt
=================  ===============  =================================================

The lock check has nothing to compare in a clone outside the project's folder.
``trk_top_observe`` is open for its frozen check alone, which sign-off refuses
to run on a layout equal to its start, as the 1.1 top's is; ``make
observe-top-frozen`` shows the top's DEF, netlist and SPEF equal to 1.0's, and
fails on the same layout with ``u_lane1`` moved by one site. The lane's DRC
ran with the kit's extra rules and found no marker in 3,731 s, the top's in
4,069 s.

The own checks of 1.1 passed on the release build: the chain trace and shift
simulation of the 1.1 netlists, the capture simulation (76 of 76 observe flip-
flops unload their parity), the forced-net simulation (363 of 363 nets),
equivalence with the 1.0 lane, the clock arrivals and SRAM leads, the held
nets, the top kept whole, the twelve full-chip gate-level runs and flat
timing of all five modes, each with its failing case. ``make handoff`` then
wrote the views of both releases from that build with the checkout at bfb1bb8
and read every figure back equal to the sign-off's. ``.ci/run`` passed on a
clean clone of 0133a99, whose design and flow files are bfb1bb8's, 18 of 18
steps (1,199 s on four cores).

Targets and results
===================

Each figure names its record in ``runs/``.

========================================  ===================  =======================  =========================  ================
target                                    limit                lane                     top                        record
========================================  ===================  =======================  =========================  ================
setup, slow corner 1.08 V 125 C, 5% OCV,  0 ns                 +0.474 ns, shift         +0.620 ns, shift +2.778    eco-observe.rst
every mode                                                     +16.146 ns               ns
hold, slow and fast corners, every mode   0 ns                 +0.088 ns                +0.041 ns                  eco-observe.rst
flat timing across the hierarchy          0 ns                 -                        setup +0.474 ns, hold      eco-observe.rst
                                                                                        +0.030 ns, all five modes
cells added by the ECO                    at most 600          398                      none                       eco-observe.rst
start cells moved, resized or removed     none but fill        none (1,813 fill cells   none, byte for byte (own   eco-observe.rst
                                                               removed)                 check)
SRAM clock lead, slow corner              0.5 to 0.7 ns        0.553 to 0.612 ns        -                          eco-observe.rst
observe flip-flops' clock arrival         0.1 ns of their      0.052 ns at most         -                          eco-observe.rst
                                          neighbours
scan chains, balance                      16, longest at most  780, 776, 792, 387       765 to 792 flip-flops,     eco-observe.rst
                                          5% over the mean                              +1.75%
SRAM input nets observed                  all                  363 of 363 (forced-net   76 of 76 flip-flops        eco-observe.rst
                                                               simulation)              unload their parity
                                                                                        (capture)
lane utilization                          53% floorplan        52.9% floorplan, 54.9%   -                          eco-observe.rst
                                                               routed
static IR drop                            0.8% a level         0.274%                   0.305%                     eco-observe.rst
power, ``+test=mbist`` window             -                    43.43 mW                 181.2 mW with four lanes   eco-observe.rst
DRC with the extra rules, LVS             clean                0 markers (3,731 s),     0 markers (4,069 s),       eco-observe.rst
                                                               clean                    clean
coverage, lines and branches              90%                  97.5%, 97.1%             98.5%, 98.4%               eco-observe.rst
mutants caught, all and control           85%, 70%             93.3%, 90%               90.0%, 95%                 eco-observe.rst
hand-off read against sign-off            10 ps                0 ps                     0 ps                       eco-observe.rst
========================================  ===================  =======================  =========================  ================

Open items and weaknesses
=========================

- ``trk_top_observe`` is SIGNOFF OPEN for one tool item. Sign-off refuses a
  frozen start equal to the final layout, and the 1.1 top's DEF is 1.0's byte
  for byte, which ``make observe-top-frozen`` checks instead
  (``signoff/pending``). Tried again on 2026-12-26 with the same sign-off
  release (1.6d), with the same answer; a start given as the 1.0 top's
  database fails to load in sign-off.
- The observe flip-flops went to the nearest chains, 16 to lane chain 2 and 3
  to chain 0, not six or seven a chain as planned.
- No ATPG has been run. Still untested in production are the ``A_BM`` and
  ``A_DLY`` ties, the macros' own input stages and pairs of faults within one
  parity group (test note, Production test patterns).
- The parity trees and observe flip-flops are proved against the patched RTL
  by sign-off's equiv and rtl checks of ``trk_lane_observe`` (the rtl check
  leaves only 84 multiplier registers and ``u_sequencer.tag_twiddle`` to
  random cycles). Where each tree taps its net, after the last buffer before
  the macro pin, is checked by the forced-net and capture simulations alone.
- The open items of release 1.0 stand: ``ring_rst_n``'s 14 fF of noise
  headroom, the sloped-background under-read, the half-pixel template creep,
  the IDCODE manufacturer field, static power and drop with ideal taps, and
  metal density unchecked (``doc/release-1.0.rst``).
