=================================
Antenna areas of the lane's pins
=================================

The top holds four copies of the hardened lane, and every net across a lane's
edge joins top wiring to gates and drivers inside the lane. The top's
``check_antennas``, its repair and the sign-off antenna check see those gates
and drivers only through the antenna statements of the lane's abstract LEF
(``build/lane/trk_lane.lef``). The top's route stage therefore placed an
``sg13g2_antennanp`` beside every lane input and beside every gate that a lane
drives, 714 in all, whether a net needed one or not.

Cause
=====

We compared the abstract that the final stage writes with the lane's final
layout. The writer does state areas, per layer: a gate area on every input
but one and on the 41 outputs whose net has a gate inside, and a diffusion
area on every output. The largest gate value of each pin equals the sum over
its net inside the lane, which is the value the checker takes. The exception
is ``test_mode``, whose net joins nothing inside the lane after synthesis, so
it has no statement at all and the router warns that it counts as no gate.
Inputs carry no diffusion statement, which is right only as long as no diode
of the lane stands on an input net. The lane has none today (its detailed
routing cured every antenna with bridges), so nothing in the layout was
unprotected, but nothing stated or checked it either.

Fix
===

The lane's views stage (``flow/lane/views.tcl``, slow session) now writes the
abstract with ``write_abstract_lef -edge_detail 10`` as
``trk_lane_abstract.lef`` and a table of every cell and SRAM pin on each
signal pin's net, read from ``final.odb``. ``scripts/lane_pin_antenna.py``
then writes ``trk_lane.lef``:

- ``ANTENNAGATEAREA`` is the sum of the gate areas of every cell and SRAM pin
  on the net, as the kit's cell and SRAM LEFs give them (the largest value of
  a pin where it gives several). It is written once, without a layer, under
  ``ANTENNAMODEL OXIDE1``.
- ``ANTENNADIFFAREA`` is the sum of the diffusion areas of the drivers and of
  every ``sg13g2_antennanp`` on the net, also without a layer.
- Every signal pin gets both, zero where nothing joins (``test_mode``, and the
  gate area of 36 outputs whose net has no gate inside).
- The writer's partial metal, side and cut areas and its cumulative ratios of
  the lane's own wiring are kept. A probe on the top's database showed that
  the checker adds a pin's partial metal area and its cumulative ratio to the
  top's wiring on the same layer (5,000 um2 added on Metal2 to
  ``bist_addr[0]`` raised that pin's Metal2 ratio from 31.93 to 23,472).

The script parses the abstract line by line and stops on any line that is no
LEF statement, then checks the file it wrote: exactly one gate and one
diffusion statement on each signal pin, equal to the sums, and the same pins
in the LEF and the table. The make rule ``build/lane/trk_lane.lef`` depends on
the slow view, so ``make lane`` writes the annotated abstract. The placement
and final stages still write an abstract of the same name without the areas,
which this rule replaces. The top's floorplan therefore waits for the lane's
final layout, where it could start from the lane's placement before.

At the top, the section that placed the diodes is replaced by a read-back of
the lanes' pins from the database: every signal pin of a block master must
carry an oxide-1 gate area and a diffusion area, or the route stage fails.
The stage now also counts ``check_antennas`` on global routes before repair,
and ``route.rpt`` gives ``antenna_global_violations`` and ``antenna_diodes``
(all ``sg13g2_antennanp`` in the routed top) in place of ``lane_diodes``.

Runs
====

``make views-lane`` on the existing lane build, then ``make top``, which ran
the top again from the floorplan because the abstract changed. The lane's
layout and GDS are unchanged (the GDS has the same SHA-256 as before). From
``build/lane/trk_lane_lef.log``::

    LANE ANTENNA pass: 173 signal pins of trk_lane (96 inputs, 77 outputs) carry the gate and diffusion areas of their nets, 40.1856 um2 of gate and 54.4812 um2 of diffusion in all, 0 inputs with diffusion inside

From ``build/top/route.log`` and ``route.rpt``::

    CHECK lane_antenna_areas: pass, 173 signal pins of the blocks read with gate and diffusion areas
    router_violations 0
    antenna_violations 0
    antenna_global_violations 0
    antenna_diodes 34

The repair on global routes found 8 nets over the ratio with its margin of
10%, as before, and placed no diode, and ``check_antennas`` on the same
routes, which leaves out what bridges can cure, found none. The detailed
router bridged 154 and then 245 nets, and placed the 34 diodes. The "before"
column is the build of the same commit before the change, with the diodes
beside the lanes.

========================================  ==============  ==============
figure                                    before          after
========================================  ==============  ==============
diodes in the top                         714             34
nets over the ratio at repair             8               8
``check_antennas`` on global routes       not counted     0
nets bridged by the detailed router       106             154, then 245
``check_antennas`` after routing          0               0
router violations                         0               0
setup WNS, slow, extracted (flow)         +0.920 ns       +0.797 ns
hold WNS, fast, extracted (flow)          +0.035 ns       +0.036 ns
fill cells                                10,842          10,986
========================================  ==============  ==============

Sign-off
========

``signoff run signoff/trk_top.toml --only antenna,drc,lvs,slack,electrical``
on the rebuilt top, on four cores, with the lane's recorded sign-off run of
the same commit copied to ``build/signoff/trk_lane``::

    PASS  antenna      1 of 1 items passed, 47 s
    PASS  electrical   46 of 46 items passed, 98 s
    PASS  slack        114 of 114 items passed, 98 s
    PASS  lvs          10 of 10 items passed, 480 s
    PASS  drc          3 of 3 items passed, 606 s
    figures: period_ns=8.5 setup_slack_ns=0.93834 hold_slack_ns=0.084471
    SIGNOFF PARTIAL trk_top (not signed off): 5 passed

The antenna item reads "0 nets break an antenna rule", as in the recorded
whole run with the diodes. Setup slack is 0.10 ns below the recorded +1.042 ns
(worst path now inside ``u_centroid.u_divider``), and hold is unchanged
(+0.084 against +0.085 ns). The worst slew is no longer at a lane diode's
input (1.677 ns at ``lane_antenna_689/A`` before, 1.654 ns at a repair buffer
now).

The read-back at the top fails as it must on the top's database from before
the change, whose lane master was read from the writer's abstract (route stage
run on a copy of its ``cts.odb``)::

    CHECK FAILED: lane antenna areas: 132 pins without gate or diffusion area, first trk_lane/bist_addr[0]

``make lane-antenna-cases`` runs the check on the cases of
``tests/cases/lane_antenna_cases.py``. The good abstract passes, and each bad
one fails as it must::

    LANE ANTENNA FAIL scan_en: 0 ANTENNAGATEAREA statements, expected one
    LANE ANTENNA FAIL pix_valid: ANTENNADIFFAREA 0.000000, expected 2.015400
    LANE ANTENNA FAILED: build/lane_antenna_cases/garbled.lef:28: unparsed line '    ANTENNAGATEAREA 0.414050 LAYER ;'
    LANE ANTENNA FAILED: pin scan_en: sg13g2_inv_3/A is in none of the kit LEFs

On the closure layout, with the lanes inset and the rows filled
(release-1.0.rst), the route stage placed 24 diodes, with 0 antenna
violations, and the sign-off antenna check passed in the whole runs.

Not checked
===========

- No check charges a gate layer by layer until a diode is joined: the router's
  checker and the sign-off antenna check count the ratio of each layer's
  metal to the gate. The diodes beside the lanes are left out on their
  figures alone.
- The gate area is the sum over the whole lane net and carries no layer. The
  top's checker takes the largest value whatever its layer, so a layer
  qualifier would change nothing there, but a checker that reads layers would
  see the lane's gates joined at every layer from the pin up.
- The kept partial areas and cumulative ratios are the writer's. They were
  compared with the lane's own check only on ``bist_addr[0]`` and
  ``bist_addr[1]`` (Metal2 ratios 12.74 and 38.75 in the lane's check against
  the writer's cumulative ratios of 12.75 and 38.76).
- The router still warns that ``test_mode`` counts as no gate, now that its
  areas are stated as zero. That is true of the lane's netlist, and the
  warning is left standing.
- The lane's own sign-off was not run again, because its run reads neither the
  abstract nor anything that changed. The top's run reads the lane's recorded
  report of the same commit.
