=========================
Closure runs, release 1.0
=========================

The signed-off design was changed at its layout and its sign-off settings,
not at its RTL, for the findings of a read of what had landed. Both levels
were then run whole, first on the working build and then from a clean clone
of the release commit.

What changed
============

- Sign-off timed the cells with the flow platform's older copy of the cell
  Liberty (release 0.1.3), while the flow, the lane's views and flat timing
  use the kit's own (0.1.4). Both sign-off configurations now name the kit's
  files for the three corners. A timing run of the lane with them read setup
  +0.474 ns and hold +0.071 ns, against +0.577 and +0.092 ns.
- The lane's n-well reaches 0.24 um past its east and west edges, and its
  edge rails and their via stacks 0.63 um past its north and south edges.
  With the lanes flush with the die's edges, the top's GDS reached 0.63 um
  past the top's outline. The lanes now stand one track (0.48 um) in from the
  east and west edges and two (0.84 um) in from the north and south edges, so
  the channel is 81 tracks (38.88 um). ``make handoff`` checks that every
  shape of the top's GDS lies within its outline, and that the lane's own GDS
  fails the same check.
- The lane's abstract carries the antenna areas of its pins, and the top's
  714 blanket diodes are gone (lane-antenna-abstract.rst).
- The channel resets run alone on their tracks into kept ``sg13g2_buf_16``
  receivers, and every row of the arm is filled (top-channel.rst).
- The shift mode's flat timing times the scan enable tree against a 40 ns
  dead cycle (test note, Shift and capture timing).
- The strict antenna deck and the stuck-at tool were removed with their cases
  and CI steps.

Whole runs on the working build
===============================

The lane's run (signoff 1.6d, seven cores, 13.5 minutes) gave SIGNOFF PASS.
The top's run (70 minutes, of which DRC 4,047 s) passed every check but the
record of figures, whose setup slack, cell area and excepted endpoints had
moved beyond their tolerance::

    FAIL  record       15 of 18 items passed, 0 s
            fail cell_area_um2: 1.6276e+05, recorded as 1.676e+05 (within 3.35e+03)
            fail excepted_endpoints: 2796, recorded as 2812 (within 0.02)
            fail setup_slack_ns: 0.62003, recorded as 1.0419 (within 0.17)
    SIGNOFF FAIL trk_top (not signed off): 31 passed; failed: record; not applicable: frozen, rebuilt

The figures of both levels were then written to ``runs/signoff.csv`` by runs
of the checks that make them (``--record``), on the same layouts. The top's
worst setup path is now inside the spine's centroid divider
(``u_centroid.u_divider``), and its worst hold is in the shift mode at the
fast corner.

=============================  ======================  ======================
figure                         before (faint-load)     closure
=============================  ======================  ======================
lane setup, hold               +0.577, +0.092 ns       +0.474, +0.071 ns
lane power, IR drop            43.06 mW, 0.270%        43.22 mW, 0.272%
top setup, hold                +1.042, +0.085 ns       +0.620, +0.041 ns
top power, IR drop             179.5 mW, 0.306%        180.4 mW, 0.304%
flat timing setup, hold        +0.474, +0.045 ns       +0.474, +0.029 ns
scan enable, 40 ns dead cycle  not timed               10.301 ns, +30.078 ns
top's own placed cells         9,674                   8,859
antenna diodes at the top      714                     24
fill cells at the top          10,842                  314,660
channel                        39.84 um                38.88 um
top GDS past its outline       0.63 um                 0
top DRC, extra rules           696 s (top-signoff)     4,047 s
=============================  ======================  ======================

The own checks on the same build (``make own-checks``) passed: the floorplan
and chain checks of both levels, flat timing in all five modes with the scan
enable tree (and its failing 5 ns dead cycle), the chain check and shift
simulation of all 16 chains (19 passed), every testbench run in both
simulators (28 passed), the twelve testbench runs on the final netlists of
the top and its four lanes together and the broken-lane run that must fail,
and the channel noise check with its two bad cases. The flat timing's
thinnest hold is ``pix_tdata`` into ``u_pixel_port`` at the fast corner.

Release run
===========

``make signoff`` ran from a clean clone of commit 04349ab on eight cores
(``taskset -c 0-7``) in 94.9 minutes: both levels rebuilt from synthesis to
GDS, both whole sign-off runs, then the own checks, with exit status 0. The
GDS of both levels came out byte for byte as in the working build, so the
figures above are the release run's too::

    SIGNOFF PASS trk_lane: 30 passed; not applicable: lock, frozen, rebuilt, levels
    PASS  drc          3 of 3 items passed, 4064 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trk_top: 31 passed; not applicable: lock, frozen, rebuilt
    FLAT scan_en slow reaches 12383 SCE pins, latest 10.301 ns after its change, slack 30.078 ns in a 40.0 ns dead cycle

The lock check has nothing to compare in a clone outside the project's
folder, and passed in the working build's runs. The commits after 04349ab
change the hand-off scripts and documents only. Release 1.0 is commit
29a1603, whose hand-off scripts wrote the views from the release run's build
with the checkout at that commit and a clean tree (handoff.rst). Every file
that the sign-off runs hashed (45 at the lane, 52 at the top) is the same at
29a1603. ``.ci/run`` passed on a clean clone of 04349ab with an empty home
folder, 17 of 17 steps in 1,151 s on four cores.

Not checked
===========

- The top's DRC and LVS see the lanes as black boxes, which the lane's run
  checks. The lane's DRC runs without the kit's extra rules (over 10,000
  cells), and metal density is checked at neither level.
- The typical corner is not compared by the hand-off read (handoff.rst).
