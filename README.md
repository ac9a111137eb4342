# Meiningen-TRK

Meiningen-TRK is the fine-tracking correlator of a pointing ASIC, built in
IHP SG13G2 for a 117.6 MHz (8.5 ns) core clock. It takes a 64x64-pixel region
of interest as an AXI4-Stream, splits it into four 32x32 tiles, correlates each
tile against a running template in the frequency domain (2D FFT, conjugate
product, inverse FFT, peak search with sub-pixel fit, template update), and
reports one tracking error per frame: the scene's offset in 1/256 pixel and a
confidence. Four identical lanes (`trk_lane`, five SRAM macros each) sit around
a spine (`trk_top`) that holds the pixel port, the centroid, the register ring
node, memory BIST and an IEEE 1149.1 TAP.

![Placed lane](doc/images/trk_lane_place.png)

The placed lane (R0, spine to the south): banks W0 and W1 along the north
edge, W2 and T in the middle row, the tile buffer P at the bottom right, the
pins in the east third of the south edge.

**The block is not signed off.** The lane (`trk_lane`) gives SIGNOFF PASS
in a whole run of the sign-off command; the top (`trk_top`) does not yet. Its
open items are listed in `signoff/pending`, each with its figure.

## Targets and results

Lane figures are from its recorded whole run (`runs/signoff.csv`, commit
0525881); top figures from the runs named. The records are in `runs/`.

| target | limit | lane | top | record |
|---|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | 0 ns | +0.670 ns | +1.060 ns first whole run; +0.689 ns flow after rebuild | lane-route, top-route |
| hold, slow and fast corners, every mode | 0 ns | +0.055 ns | +0.086 ns first whole run; +0.074 ns flow after rebuild | lane-route, top-route |
| flat timing across the hierarchy | 0 ns | - | setup +0.652 ns, hold +0.027 ns, all five modes (trial build) | top-route |
| frame interval | 13,000 cycles | 12,579 cycles | 12,579 cycles | testbench `+test=workload` |
| cells (twice the plan) | 34,000 lane, 24,000 top | 18,643 synthesized | 6,274 synthesized | synthesis-first |
| lane utilization, aspect | 53%, 1.6:1 | 52.9% floorplan, 54.9% routed, 1745.76 x 1092.42 um | - | lane-place |
| top outline, channel | square, at most 40 um | - | 3531.36 um square, 39.84 um channel | top-place |
| SRAM clock lead, slow corner | 0.5 to 0.7 ns | 0.545 to 0.595 ns | - | lane-route |
| hold buffers | under 10% of cell area | 1.1% | 0.38% | lane-route, top-route |
| static IR drop | 0.8% a level | 0.250% | 0.107% (spine alone) | lane-route, top-route |
| scan chains, balance | 16, longest at most 5% over the mean | - | 765 to 766 flops, +0.11%, shift simulation passes on the final netlists | doc/test.rst |
| memory BIST, 20 macros | March C- passes | passes on the final lane netlist (gate simulation) | passes in RTL simulation, 51.4 us | testbench `+test=mbist` |
| DRC, LVS | clean | 0 markers, clean | LVS clean (partial run on the rebuilt top); DRC open: kit SRAM pin grid read flat (tool row), extra rules not finished | lane-route, top-route |
| router markers | 0 | 0 | 1,321 first whole run; 0 in a partial run on the rebuilt top | top-route |

## Status

Closed:
- Specification, interfaces, review table, integration notes and test note
  (`doc/`); bit-exact reference model (`model/`) and the testbench cases it
  generates (`tests/cases/`).
- Complete RTL of both levels (`rtl/`), at `MULTIPLIERS = 3`.
- Self-checking top-level testbench (`tb/`): twelve runs pass in Verilator and
  in the four-state simulator, and from random starts. Coverage is 97 to 98%
  of lines and 96 to 98% of branches; 26 of 30 mutants and 17 to 19 of 20 in
  control logic are caught at each level.
- Constraints for every mode (`constraints/`), sign-off configurations
  (`signoff/`), both levels' flows to GDS with timing views, scan stitching by
  placement with its own check and shift simulation, the floorplan check,
  flat timing.
- The lane signs off.
- RTL freeze is declared (specification, RTL freeze): lane 1745.76 x
  1092.42 um at 52.9% utilization (54.9% routed), top 3531.36 um square.
  Coverage runs in CI from here on.

Open (see `signoff/pending`):
- A whole sign-off run of the rebuilt top. The first one failed on routing
  markers at the lanes' abstract, and a partial run on the rebuilt top has
  since passed routing, LVS, levels, structure, crossings, antenna and slack.
  Still open: DRC. Its 19,456 `metal1_pin_Offgrid` markers are exactly the
  off-grid Metal1 pin shapes of the kit's own SRAM layouts, which the top's
  DRC reads flat inside the lanes while the lane's own run treats them as
  black boxes; that row is a fault of the sign-off command ('tool:' in
  `signoff/pending`), and `make check-sram-offgrid` stands in for it. The
  kit's extra rules, which run on one core for hours on a die this size,
  have not finished on the top.

Known weaknesses:
- The correlation is not mean-removed or windowed, so with an extended
  source each lane reads about 60 to 90% of the true shift (seen in the
  model's workload case).
- The pixel input's hold margin at the fast corner is thin (+0.027 ns in
  flat timing).
- The spine's `ring_rst_n` and `trst_n` cross 1.1 mm of channel without a
  buffer; the router warns that neighbouring wires could disturb them.
- The sign-off command does not black-box the kit SRAMs once they sit inside
  a hardened lane at the top (see the 'tool:' row in `signoff/pending`).

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench and
coverage checks (then mutants) at both levels, the lane's flow through global
placement with equivalence of its netlist against the RTL, the early sign-off
of both levels, and the project's own floorplan and scan checks with their
failure demonstrations, the model's tests and the chain check's bad inputs.
It prints `N passed, N failed` last.

Other targets: `make lane` and `make top` (each level to GDS), `make signoff`
(both levels rebuilt and signed off, then the own checks), `make handoff`,
`make bench` (every testbench run in both simulators), `make check-floorplan`.

Required tools: the installed `signoff` command (the sign-off itself, never
wrapped or copied), the synthesis, layout, simulation and equivalence tools
and the open tools described in `tools/README.rst`, and the IHP SG13G2 kit
under `$PDK_ROOT`. Everything that names a tool stands in `tools/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interfaces, review table, integration notes, test note |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and scan shift testbench |
| `model/` | reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, planted faults |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/` | layout stages and own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script, tool versions |
