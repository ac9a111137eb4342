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
``<level>_<mode>.sdc``      constraints of the mode, written from the final layout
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

The SDC of each mode is written by ``write_sdc`` in an OpenROAD session that
reads the final DEF, the kit's Liberty and the sign-off SPEF of all three
corners, and sources the mode's constraints after the clock tree. The flow's
databases have a newer schema than OpenROAD reads, so the DEF stands in for
them. The port delays then carry the reference pin that the sign-off helper
picks, and the script fails unless every written port delay has one and it is
the helper's choice for its clock. No line of the written file sources or
calls the helper. With all corners loaded, the helper picks one register for
all three, where sign-off picks one a corner:

=====  ========  ====================================  =========================================
level  clock     written SDC (all corners)              sign-off, func mode
=====  ========  ====================================  =========================================
lane   clk       ``u_sequencer.tag_twiddle[3][3]``     ``read_word[22]`` at slow,
                                                        ``u_pixels.word_c[3]`` at fast
top    clk       ``u_centroid.trk_data[63]``           one register a corner
top    ring_clk  ``u_ring_node.write_high[2]``         one register a corner
top    tck       ``u_tap.idcode[30]``                  one register a corner
=====  ========  ====================================  =========================================

The lane files hold 340 port delays, the top's 354.

Integrator's read
=================

``make handoff-read`` (part of ``make handoff``) starts a fresh OpenSTA
session for each level, mode and corner. It reads the corner's Liberty (for
the top also the lane's view of that corner), the handed-off netlist and
SPEF, and the written SDC. A warning while the netlist, the SPEF or the SDC is
read fails the read. Setup is taken at the slow corner and hold at the fast
one, against the sign-off run's ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns``. Each level's LEF and three Liberty views
are also read once in OpenROAD, and the LEF must give one block with both
supply pins and its obstructions.

Sign-off times the cells with the flow platform's copy of the kit's cell
Liberty, release 0.1.3, while ``LIBS_SLOW`` and ``LIBS_FAST`` name the kit's
own, release 0.1.4, whose delay tables differ. Every read therefore runs
twice. The read with sign-off's Liberty must come within 10 ps of the sign-off
figure. The one written SDC a mode and its reference pins account for a few
picoseconds, and a lost reference pin would move port paths by the clock
tree's mean arrival (0.6 to 2.5 ns), so 10 ps separates the two. The read with
the kit's Liberty is shown beside it and must only read cleanly.

Run on the sign-off runs in ``build/signoff`` (signoff 1.6d, both PASS) and
the layout of commit 3c543f7, with the hand-off files uncommitted:

::

    level    mode     check  corner  sign-off ns    read ns  diff ps  kit read ns  kit diff ps  result
    trk_lane func     setup  slow         0.5775     0.5713     -6.2       0.4742       -103.3    pass
    trk_lane func     hold   fast         0.0923     0.0923      0.0       0.0713        -21.0    pass
    trk_lane shift    setup  slow        16.1262    16.1324      6.2      16.1224         -3.8    pass
    trk_lane shift    hold   fast         0.0924     0.0924      0.0       0.0713        -21.0    pass
    trk_lane capture  setup  slow         0.5775     0.5713     -6.2       0.4742       -103.3    pass
    trk_lane capture  hold   fast         0.0923     0.0923      0.0       0.0713        -21.0    pass
    trk_lane mbist    setup  slow         0.5775     0.5713     -6.2       0.4742       -103.3    pass
    trk_lane mbist    hold   fast         0.0923     0.0923      0.0       0.0713        -21.0    pass
    trk_top  func     setup  slow         1.0419     1.0429      0.9       0.9154       -126.5    pass
    trk_top  func     hold   fast         0.0848     0.0855      0.7       0.0587        -26.1    pass
    trk_top  shift    setup  slow         3.6933     3.6933      0.0       3.6681        -25.2    pass
    trk_top  shift    hold   fast         0.0848     0.0855      0.7       0.0587        -26.1    pass
    trk_top  capture  setup  slow         1.0419     1.0429      0.9       0.9154       -126.5    pass
    trk_top  capture  hold   fast         0.0848     0.0855      0.7       0.0587        -26.1    pass
    trk_top  mbist    setup  slow         1.0419     1.0429      0.9       0.9154       -126.5    pass
    trk_top  mbist    hold   fast         0.0848     0.0855      0.7       0.0587        -26.1    pass
    trk_top  tap      setup  slow         1.0419     1.0429      0.9       0.9154       -126.5    pass
    trk_top  tap      hold   fast         0.0848     0.0855      0.7       0.0587        -26.1    pass

    VIEWS trk_lane: LEF with 173 signal pins, supplies {VDD VSS}, 526 obstructions; Liberty at slow, typ and fast
    VIEWS trk_top: LEF with 184 signal pins, supplies {VDD VSS}, 431 obstructions; Liberty at slow, typ and fast

What differed and why
=====================

The lane's worst setup in func, capture and mbist is the gating check from
``rst_n`` to the clock gate ``u_clock_gate.u_cell``, an input path. The
written SDC counts it from ``u_sequencer.tag_twiddle[3][3]``, whose clock
arrives at 1.5080 ns at the slow corner, where sign-off's ``read_word[22]``
arrives at 1.5018 ns, hence -6.2 ps. In shift the worst setup is the output
path from the lockup latch of chain 1 to ``scan_out[1]``, which the same
offset moves the other way (+6.2 ps). Hold in every mode is an inner path and
agrees exactly. The top agrees within 0.9 ps.

With the kit's Liberty the lane's worst setup moves to the inner path ending
at ``u_butterfly.u_cmul.product_real[33]``, 0.4742 ns, which has 0.8642 ns
with sign-off's Liberty. Both levels lose about 21 to 26 ps of hold. The lane's and top's timing views are
characterized with the kit's Liberty, and the top is signed off through them,
so the two levels are signed off against different cell releases.

Gathering printed one note at both levels, since the runs read the testbench
of commit 69a0286 and the tree holds that of d9fb0c6::

    HANDOFF trk_lane: note: tb/trk_tb.sv has changed since the sign-off run, whose bench results are for the older file

``signoff.json`` lists it under ``bench_inputs_changed_since_run``. Layout,
views, constraints and RTL matched at both levels (44 inputs at the lane, 51
at the top).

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
  lines in the lane's), and neither those areas nor the GDS against the LEF
  are checked here.
- The tree was not clean, so the manifests record commit 3c543f7 with
  ``tree_clean`` false.
