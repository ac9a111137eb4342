=========================
Top IR drop across runs
=========================

The top's grid is a comb for each net (specification, Floorplan and Static
IR drop). Every TopMetal1 supply pin of a lane gives a 20 um TopMetal2 strap
the full height of the die, 46 a net. The ``VDD`` straps hang from a bar on
the north edge and the ``VSS`` straps rise from a bar on the south edge, each
bar with five taps. The arm between the lane rows (y 1107.5 to 2434.3 um)
reaches the straps through two-cut via stacks on its Metal1 rails. Each lane
has 23 ``VDD`` and 23 ``VSS`` pins.

The drop read 0.107% in the top's first whole run (Top route and sign-off,
First whole run, made on the layout of commit 3c088dd and recorded in commit
63469ed), 0.299% in the recorded run of commit bca84fd (Top whole
sign-off, Recorded run) and 0.306% in the latest whole run (Whole runs with
the faint_load case). We traced the step from 0.107% to 0.299%.

What was read and run
=====================

- ``git log -p`` of ``flow/top/pdn.tcl``, ``flow/top/power_sources.toml``,
  ``signoff/trk_top.toml`` and ``flow/lane/finish.tcl``, and ``git diff
  3c088dd bca84fd`` of ``flow/`` and ``signoff/``.
- ``signoff/pending`` and the README at commits 3c088dd and 9b885a4.
- The sign-off command's help on hardened blocks and on the drop check.
- The latest whole run's ``ir/VDD.*`` and ``ir/VSS.*`` (its solver script,
  voltages and segment currents), read with a script of our own.
- Two drop analyses of the current build, each ``signoff run CONFIG --only
  ir -j 2`` on two cores, about two minutes each: the top's own configuration
  (``build/signoff-ir0``), and a variant that adds ``macro_mw.trk_lane =
  0.000001`` under ``[power]`` (``build/signoff-ir1``), since the command
  refuses a lane power of zero.

Cause
=====

The first whole run did not count the lanes' power. A hardened block counts
at the top with the power of its own passing run (sign-off command help,
levels). When the top was first checked the lane had no passing whole run,
which ``signoff/pending`` at commit 3c088dd records::

    trk_top:levels        the lane had no passing whole run on this GDS when the top was checked

The README of commit 9b885a4 accordingly gives the figure as "0.107% (spine
alone)". By commit bca84fd the lane had passed its own run, and each copy
counted with 43.3 mW.

Nothing else on the drop's path changed between the two runs. The grid script
and the taps file have no commit between 464cfe1 and 97d7d30, and the top's
configuration gained only ``patience`` and lost ``[decks]``. The new fill has
no power in the solver script and adds no supply metal. An abstract written
with bloated obstructions from ``build/lane/final.odb`` has the same 70
``VDD`` and 70 ``VSS`` rectangles as the edge-detailed
``build/lane/trk_lane.lef``.

On the current build, leaving the lanes out takes the drop from 0.306% to
0.132% (``ir_drop_pct`` 0.30625 and 0.13158 in the two reports)::

    build/signoff-ir0/ir/VSS.log  Worstcase IR drop: 3.68e-03 V
    build/signoff-ir0/ir/VDD.log  Worstcase IR drop: 3.51e-03 V
    build/signoff-ir1/ir/VSS.log  Worstcase IR drop: 1.58e-03 V
    build/signoff-ir1/ir/VDD.log  Worstcase IR drop: 1.41e-03 V

Where the drop sits
===================

The worst ``VSS`` node is at (1352.6, 2423.0) um in the arm's top row, under
lane 0 and 22 um west of the ``VSS`` strap at x = 1374.8 um. It is the point
of the arm farthest from the south bar. Its 3.675 mV is 1.214 mV of the
spine's own current and 2.461 mV of the lanes' current (the variant's voltage
at the same node, subtracted). The worst ``VDD`` node mirrors it at
(1461.6, 1119.4) um in the arm's bottom row, above lane 2, with 3.512 mV
(1.407 mV spine, 2.105 mV lanes). With the lanes left out, the worst nodes
of both nets move to the arm's middle, near (1280, 1843) um, where the spine's
own current is densest.

Each lane draws 35.9 mA (43.06 mW at 1.2 V), 1.56 mA for each supply pin. The
two north lanes' 71.8 mA of ``VSS`` current crosses the whole arm to the south
bar, and the arm adds 6.1 mA on the way. The strap at x = 1374.8 um carries
0.94 mA into the arm from lane 0, 1.21 mA at mid-arm and 1.29 mA at lane 2's
north edge. The nearest taps are those at x = 1063 um, one of
the two busiest ``VSS`` taps, and x = 1772 um, which takes little because it
stands over the channel between the lane columns, 95 um from the nearest
``VSS`` straps.

==========  ============  ============  =================  =================
tap x (um)  VDD (mA)      VSS (mA)      VDD, lanes out     VSS, lanes out
==========  ============  ============  =================  =================
354         34.35         31.48         1.66               1.52
1063        28.90         42.10         1.40               2.03
1772        23.92         13.58         0.97               0.47
2481        29.74         42.20         0.97               1.39
3189        32.69         20.26         1.06               0.67
sum         149.60        149.62        6.07               6.07
==========  ============  ============  =================  =================

Before and after
================

=====================  ===============  ===============  ===============  ===============
figure                 first whole run  recorded run     latest run       latest build,
                                                                          lanes left out
=====================  ===============  ===============  ===============  ===============
commit                 3c088dd          bca84fd          69a0286          69a0286 layout
lanes' power counted   no               4 x 43.3 mW      4 x 43.06 mW     no
top power              not recorded     180.8 mW         179.5 mW         7.28 mW
IR drop                0.107%           0.299%           0.306%           0.132%
worst VSS, VDD         -                -                3.675, 3.512 mV  1.579, 1.415 mV
taps file              464cfe1          464cfe1          97d7d30          97d7d30
=====================  ===============  ===============  ===============  ===============

Grid
====

The step is a change in what was counted, not a weakness of the grid, and we
propose no change to ``flow/top/pdn.tcl``. The 0.306% holds 2.6 times margin
to the specification's 0.8% for the top. Because each net is fed from one
edge, the arm's edge that faces away from its bar will stay the worst region,
2,400 um from its taps.

Not checked
===========

- The first whole run's report is not in the build, so its spine power and
  worst node are unknown, and 0.107% was not reproduced on its layout. The
  current build with the lanes left out gives 0.132% on a die 12.48 um wider
  and a rebuilt arm.
- The step from 0.299% to 0.306% was not traced. Between those runs the lane
  grew to 1752 x 1096.2 um, the die to 3543.84 um and the taps moved
  (commit 97d7d30), while the top's power fell by 0.7%. The recorded run's
  voltage and current files are no longer in the build.
- The voltage file gives each lane one node a net, so the strap ends inside
  the lanes are not in the top's figure. The lane's own run covers its grid.
- The solver's ``VSS`` network joins each strap's north end to the south bar
  by one resistor that is not in the metal, which may let the ``VSS`` figure
  read low. ``VDD``, the mirror image of ``VSS`` in this comb, has no such
  resistor and reads 3.512 mV against ``VSS``'s 3.675 mV. We did not size the
  effect.
