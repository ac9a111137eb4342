==============
Hand-off views
==============

The chip team receives both levels as files in ``build/handoff``, one folder a
level, made by ``make handoff`` after ``make signoff``. Each folder holds the
views below, and nothing in it needs the repository or the sign-off command to
be read.

==========================  ==========================================================
file                        content
==========================  ==========================================================
``<level>.gds``             final GDS (the top's with the four lanes merged)
``<level>.lef``             abstract with pins, obstructions and supply pins
``<level>_<corner>.lib``    timing view at slow, typ and fast, one session a corner
``<level>.v``               final netlist (the top's with ``trk_lane`` as a black box)
``<level>_<corner>.spef``   the sign-off run's extraction at slow, typ and fast
``<level>_<mode>_<c>.sdc``  constraints of the mode at each corner, from the final layout
``signoff.json``            verdict, figures, check results, version and commit
``manifest.json``           SHA-256 of every other file, the commit and whether
                            the tree was clean
==========================  ==========================================================

The lane has four modes (func, shift, capture, mbist) and the top five (with
tap). The lane's LEF is copied as the lane's view rules write it.

How the files are made
======================

Gathering refuses the run unless it says PASS with no check left out, and
unless every file it hashed is unchanged, apart from the testbench and fault
patches. The level's ``final.gds`` and ``final.def`` must be among those
hashes. Each timing view's session log must name only its own corner's
Liberty, because with several corners loaded the fast view gets the slow
clock-to-output. Once the folder is complete, the GDS and, for the top, the
lane's LEF, GDS and three views are hashed again against the top's run.

The sign-off run writes one SPEF a corner (``parasitics/<corner>.spef``). They
are one nominal extraction with the capacitance unit set to 1.12, 1 and
0.88 pF, and they are handed off in place of the flow's own extraction, so
that the read below uses the parasitics that were signed off.

The SDC of each mode is written per corner by ``write_sdc`` in an OpenROAD
session that reads the final DEF, the kit's Liberty and the sign-off SPEF of
that corner, and sources the mode's constraints after the clock tree. The
flow's databases have a newer schema than OpenROAD reads, so the DEF stands
in for them. The port delays carry the reference pin that the sign-off helper
picks, and the script fails unless every written port delay has one and it is
the helper's choice for its clock. No line of the written file sources or
calls the helper. The helper takes the register nearest the mean clock
arrival, which differs between corners (``read_word[22]`` at slow,
``u_butterfly.x_real[12]`` at fast for the lane's ``clk``), so each corner has
its own file, ``<level>_<mode>_<corner>.sdc``, as each corner of the sign-off
has its own choice. A first version wrote one file a mode with all three
corners loaded; its reference register for the lane arrived 21.2 ps apart
from sign-off's at the slow corner, and the read of the lane's shift mode
failed the 10 ps tolerance. Sign-off and the hand-off both time the cells
with the kit's Liberty, release 0.1.4.

Integrator's read
=================

``make handoff-read`` (part of ``make handoff``) starts a fresh OpenSTA
session for each level, mode and corner. It reads the corner's Liberty (for
the top also the lane's view of that corner), the handed-off netlist and
SPEF, and the mode's SDC of that corner. A warning while the netlist, the
SPEF or the SDC is read fails the read. Setup is taken at the slow corner and
hold at the fast one, against the sign-off run's
``setup_slack_<mode>_<corner>_ns`` and ``hold_slack_<mode>_<corner>_ns``,
within 10 ps: rounding stays within a picosecond, and a lost reference pin
would move port paths by the clock tree's mean arrival (0.6 to 2.5 ns). Each
level's LEF and three Liberty views are also read once in OpenROAD. The top's
GDS must lie within its LEF's outline, and the lane's GDS, which reaches
0.63 um past its outline, must fail the same check.

Release run: ``make handoff`` on the build of the clean release run
(release-1.0.rst), with the checkout at commit 29a1603 and its tree clean::

    HANDOFF trk_lane: PASS, signoff 1.6d, 45 inputs match, commit 29a16036cd07ff557a78f9aedeb0699c2ed80b57
    HANDOFF trk_top: PASS, signoff 1.6d, 52 inputs match, commit 29a16036cd07ff557a78f9aedeb0699c2ed80b57
    GDS OUTLINE pass: trk_top: shapes span (0.000, 0.000) to (3543.840, 3543.840) um, outline 3543.84 x 3543.84 um
    GDS OUTLINE FAILED: trk_lane: shapes span (-0.240, -0.630) to (1752.240, 1096.830) um, outline 1752.00 x 1096.20 um, 0.630 um beyond it

    level    mode     check  corner  sign-off ns    read ns  diff ps  result
    trk_lane func     setup  slow         0.4742     0.4742      0.0    pass
    trk_lane func     hold   fast         0.0713     0.0713      0.0    pass
    trk_lane shift    setup  slow        16.1436    16.1436      0.0    pass
    trk_lane shift    hold   fast         0.0713     0.0713      0.0    pass
    trk_lane capture  setup  slow         0.4742     0.4742      0.0    pass
    trk_lane capture  hold   fast         0.0713     0.0713      0.0    pass
    trk_lane mbist    setup  slow         0.4742     0.4742      0.0    pass
    trk_lane mbist    hold   fast         0.0713     0.0713      0.0    pass
    trk_top  func     setup  slow         0.6200     0.6200      0.0    pass
    trk_top  func     hold   fast         0.0410     0.0410      0.0    pass
    trk_top  shift    setup  slow         2.7781     2.7781      0.0    pass
    trk_top  shift    hold   fast         0.0410     0.0410      0.0    pass
    trk_top  capture  setup  slow         0.6200     0.6200      0.0    pass
    trk_top  capture  hold   fast         0.0410     0.0410      0.0    pass
    trk_top  mbist    setup  slow         0.6200     0.6200      0.0    pass
    trk_top  mbist    hold   fast         0.0410     0.0410      0.0    pass
    trk_top  tap      setup  slow         0.6200     0.6200      0.0    pass
    trk_top  tap      hold   fast         0.0410     0.0410      0.0    pass

    VIEWS trk_lane: LEF with 173 signal pins, supplies {VDD VSS}, 526 obstructions; Liberty at slow, typ and fast
    VIEWS trk_top: LEF with 184 signal pins, supplies {VDD VSS}, 453 obstructions; Liberty at slow, typ and fast

The hand-off took under four minutes. Its folder holds 258 MB.

Bad inputs
==========

``make handoff-cases`` gave::

    HANDOFF CASE misspelt_port: fails as expected: READ FAILED: constraints handoff_bad_port.sdc: 2 warnings, the first: Warning 366: handoff_bad_port.sdc line 3, port 'pix_vaild' not found.
    HANDOFF CASE pretree_delay: fails as expected: HANDOFF SDC FAILED: build/handoff/cases/pretree.sdc has a port delay without the tree's reference pin: set_input_delay 3.000000 -clock [get_clocks {clk}] -add_delay [get_ports {pix_valid}]
    HANDOFF CASE other_gds: fails as expected:   build/lane/final.gds differs from the file the sign-off run read
    HANDOFF CASE moved_figure: fails as expected: HANDOFF FAILED: trk_lane: the read differs from sign-off by more than 10.0 ps in shift setup
    HANDOFF CASE cut_view: fails as expected: VIEWS FAILED: trk_lane_fast.lib: STA-1866
    HANDOFF CASE mixed_corners: fails as expected: HANDOFF FAILED: the fast view session read /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
    HANDOFF CASES: 6 of 6 bad inputs refused

on the release build as above.

Not checked
===========

- The typical corner is handed off but not read against sign-off.
- The worst slack of a read includes recovery and removal checks, while the
  sign-off figures are setup and hold alone. They agree here because those
  checks are not the worst, but a read could differ for that reason alone.
- The handed-off netlist is the flow's ``final.v``. It is not compared with
  the netlist that sign-off exported from the DEF, though its read against the
  sign-off SPEF gave no warning.
- The top's LEF and timing views are written at hand-off time and are no
  input of any sign-off run. Their sessions and parsing are checked, their
  figures are not.
- The LEFs are copied as written, antenna areas included (1,837 ANTENNA
  lines in the lane's), and those areas are checked only by the lane's own
  views stage (lane-antenna-abstract.rst). The GDS is checked against the
  LEF's outline, not against its pins.
