==============================
Meiningen-TRK release 1.0
==============================

Meiningen-TRK is the fine-tracking correlator of the pointing ASIC, built in
IHP SG13G2 for a 117.6 MHz (8.5 ns) core clock. It is delivered as one hard
block, ``trk_top``, that holds the spine and four placements of the hardened
lane ``trk_lane``. Release 1.0 is commit 29a1603.

Delivered
=========

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` (Meiningen-TRK integration notes, Hand-off views).

- GDS of the lane, and of the top with the lanes merged in.
- Abstract LEF of each level, with the antenna areas of its pins.
- Liberty views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
  (1.32 V, -40 C) corners.
- Final netlists, without fill cells.
- SPEF at each corner.
- One self-contained SDC a mode and corner: func, shift, capture and mbist for both
  levels, and tap for the top.
- The sign-off summary of each level.
- A checksum manifest of each level's files.

The top is the block the chip places, and its GDS lies within its
3543.84 um outline. The lane's views are delivered for information. The
hand-off is recorded in ``runs/handoff.rst``, and the documents that go with
the views are the specification, the interface document, the integration
notes and the test note in ``doc/``.

Sign-off
========

Release 1.0 is signed off by whole runs of the sign-off command on both
levels, from a clean clone, and by the project's own checks on the same
build (``runs/release-1.0.rst``). ``make signoff`` ran from a clean clone of
commit 04349ab in 94.9 minutes on eight cores; the commits after it change
the hand-off scripts and documents only, and every file that the sign-off
runs read is the same at 29a1603. Sign-off times the cells with the kit's own
Liberty, release 0.1.4, as the flow, the timing views and flat timing do.

=====  ==============  =================================================  =================
level  result          checks                                             record
=====  ==============  =================================================  =================
lane   SIGNOFF PASS    30 passed; not applicable: lock, frozen, rebuilt,  release-1.0.rst
                       levels
top    SIGNOFF PASS    31 passed; not applicable: lock, frozen, rebuilt   release-1.0.rst
=====  ==============  =================================================  =================

The lock check has nothing to compare in a clone outside the project's
folder. It passed in the whole runs of the working build, on the same
layouts. ``make handoff`` then wrote the views from the release build with
the checkout at 29a1603, and every read of them equalled the sign-off figure
(``runs/handoff.rst``). ``.ci/run`` passed on a clean clone of 04349ab, 17 of
17 steps.

The own checks are the floorplan and chain checks, the channel noise check,
the shift simulation of all 16 chains, flat timing of both levels in all five
modes, every testbench run in both simulators and the twelve testbench runs on
the final netlists of the top and its four lanes together. All passed on the
closure build (``runs/release-1.0.rst``).

Targets and results
===================

Each figure names its record in ``runs/``.

========================================  ===================  =======================  =========================  ======================
target                                    limit                lane                     top                        record
========================================  ===================  =======================  =========================  ======================
setup, slow corner 1.08 V 125 C, 5% OCV,  0 ns                 +0.474 ns                +0.620 ns, shift           release-1.0.rst
every mode                                                                              +2.778 ns
hold, slow and fast corners, every mode   0 ns                 +0.071 ns                +0.041 ns                  release-1.0.rst
flat timing across the hierarchy          0 ns                 -                        setup +0.474 ns,           release-1.0.rst
                                                                                        hold +0.029 ns,         
                                                                                        all five modes
frame interval                            13,000 cycles        12,579 cycles            12,579 cycles              signoff.csv
synthesized cells (twice the plan)        34,000 lane,         19,121                   6,169                      release-1.0.rst
                                          24,000 top
lane utilization, aspect                  53%, 1.6:1           52.9% floorplan,         -                          release-1.0.rst
                                                               54.6% routed,
                                                               1752.00 x 1096.20 um
top outline, channel                      square, at most      -                        3543.84 um square,         release-1.0.rst
                                          40 um                                         38.88 um channel
SRAM clock lead, slow corner              0.5 to 0.7 ns        0.549 to 0.605 ns        -                          mean-removal.rst
hold buffers                              under 10% of cell    1.3%                     0.3%                       final layouts, no
                                          area                                                                     record
static IR drop                            0.8% a level         0.272%                   0.304%                     release-1.0.rst
scan chains, balance                      16, longest at most  -                        765 to 777 flip-flops,     release-1.0.rst
                                          5% over the mean                              +0.44%
memory BIST, 20 macros                    March C- passes      passes on the lane's     passes on the final        release-1.0.rst
                                                               netlists                 netlists of top and lanes
                                                                                        together
DRC, LVS                                  clean                0 markers, clean         0 markers with the extra   release-1.0.rst
                                                                                        rules, clean
router markers                            0                    0                        0                          release-1.0.rst
coverage, lines and branches              90%                  97.5%, 97.1%             98.5%, 98.3%               release-1.0.rst
mutants caught, all and control           85%, 70%             93.3%, 90%               90.0%, 95%                 release-1.0.rst
power, ``+test=mbist`` window             -                    43.22 mW                 180.4 mW with four lanes   release-1.0.rst
========================================  ===================  =======================  =========================  ======================

The top's own cells number 8,859 placed, and each lane 25,604, without fill.
Every row of the arm is filled with 314,660 plain fill cells, and the
lanes' rows are filled too. The top's sign-off DRC with the kit's extra rules
took 4,047 s on the filled layout. Repair and the router placed 24 antenna
diodes in the top, where 714 blanket diodes stood before the lane's abstract
gave the antenna areas of its pins (``runs/lane-antenna-abstract.rst``).

Open items and weaknesses
=========================

- No ATPG has been run, so stuck-at and transition fault coverage are not
  measured and no tester patterns exist (test note, Production test
  patterns).
- Logic that only reaches the SRAMs' functional ports (data, address, enables,
  clock) is tested by nothing in production, because the March test uses the
  BIST ports and scan sees the macros as black boxes. A test-mode path through
  the functional ports would need an RTL change.
- With an extended source whose background slopes across the tile, a lane
  reads well under the true shift, because the slope wraps into a step at the
  tile edges that does not move with the scene. A window on the tile's edges
  would remove most of it and needs two multipliers a lane.
- The template is aligned to the whole-pixel shift only, so a spot held at a
  half-pixel offset reads less in each frame as the template creeps toward it.
- Mutants that the bench does not catch are listed in the test note, each with
  the reason why no port sees it.
- ``ring_rst_n`` has 14 fF of headroom to the router's noise warning, because
  it runs down the channel two tracks from ``ring_in_data[6]`` (52.2 fF
  coupled). ``trst_n`` runs alone and has 94 fF. The chip should drive both from
  at least ``sg13g2_buf_4`` at the pin (integration notes, Reset wires in the
  channel).
- The IDCODE manufacturer field is 11'h000 until the chip team gives its
  JEDEC code (integration notes, IDCODE).
- Power and IR drop are static, with the taps as ideal sources. Metal density
  is not checked at either level, and the lane's DRC runs without the kit's
  extra rules.
- The Liberty views time the block in the functional modes only. The scan
  modes are timed inside the block and flat across both levels.
- The Verilator build of the testbench cannot judge the scan path check,
  because the kit's lockup latch model leaves its delayed nets undriven there.
  The four-state simulator and the sign-off bench judge it.
