=====================
Top whole sign-off
=====================

Three whole runs of the sign-off command (version 1.6d) on the rebuilt top,
with the lanes as black boxes checked in the lane's own passing run.

First run: one n-well marker
============================

With the extra DRC rules running on the top (it has 9,560 cells of its own,
under the 10,000 above which they may be left out) and the time-outs tripled,
every check but DRC passed. DRC had one marker::

    fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net)
    ... is 0.62 um' at (1618.08, 2415.42) in trk_top

The two edges were those of two tie cells in neighbouring rows, 0.48 um apart
in x. The route stage left fill out of every stretch wider than 20 um, row by
row, so one row's well ended where the next row's began, a site further on.
An N row shares its n-well with the flipped row above it, so the route stage
now opens a stretch only where both rows of the pair are empty for 20 um; the
wells then end at the same x. Fill cells kept went from 7,099 to 10,995.

The sign-off command no longer reads the kit SRAMs inside the lanes flat, so
the 19,456 ``metal1_pin_Offgrid`` markers of the first whole run are gone, and
with them the 'tool:' row and its stand-in check.

Second run: clean
=================

DRC, with the main deck and the extra rules, gave no marker in 696 s. The run
failed only on the pending rows under which nothing failed any more, which
were removed.

Recorded run
============

The third run (``--record``, commit bca84fd) gave SIGNOFF PASS.

=========================  ===================  ===================
figure                     first whole run      recorded run
=========================  ===================  ===================
setup, slow corner         +1.060 ns            +0.978 ns
hold, fast corner          +0.086 ns            +0.078 ns
router markers             1,321                0
DRC markers                19,456 + not run     0 (extra rules too)
IR drop                    0.107%               0.299%
power (with 4 lanes)       -                    180.8 mW
coverage, lines/branches   -                    98.2% / 97.8%
mutants, all/control       -                    86.7% / 95.0%
=========================  ===================  ===================

The recorded run notes that each lane counts with the 43.3 mW of its own run.
We have not traced why its IR drop reads 0.299% where the first whole run read
0.107%; both are under the 0.8% a level of the specification.

Not covered here: the router's warning that neighbouring wires could flip
``ring_rst_n`` (0.76 of the supply) and ``trst_n`` (0.69). Both run 1.1 mm down
the channel, where no cell can stand. Three times the spacing, and then wider
wires with hard spacing, changed the figures by 0.01 to 0.03 only, so neither
was kept.

Own checks on the recorded build (``make own-checks``): the floorplan and
chain checks, flat timing (worst setup +0.697 ns, hold +0.036 ns, at the fast
corner, in every mode), the chain check, the shift simulation of all 16
chains and every testbench run in both simulators pass.
