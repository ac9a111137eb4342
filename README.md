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

Both levels give SIGNOFF PASS in a whole run of the sign-off command, and the
project's own checks pass. `signoff/pending` is empty.

## Targets and results

Lane figures are from its recorded whole run (`runs/signoff.csv`, commit
0525881, layout unchanged since), top figures from its recorded whole run
(commit bca84fd). The records are in `runs/`.

| target | limit | lane | top | record |
|---|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | 0 ns | +0.670 ns | +0.978 ns | lane-route, top-signoff |
| hold, slow and fast corners, every mode | 0 ns | +0.055 ns | +0.078 ns | lane-route, top-signoff |
| flat timing across the hierarchy | 0 ns | - | setup +0.697 ns, hold +0.036 ns, all five modes (final netlists, `make own-checks`) | top-signoff |
| frame interval | 13,000 cycles | 12,579 cycles | 12,579 cycles | testbench `+test=workload` |
| cells (twice the plan) | 34,000 lane, 24,000 top | 18,643 synthesized | 6,156 synthesized | synthesis-first, top-signoff |
| lane utilization, aspect | 53%, 1.6:1 | 52.9% floorplan, 54.9% routed, 1745.76 x 1092.42 um | - | lane-place |
| top outline, channel | square, at most 40 um | - | 3531.36 um square, 39.84 um channel | top-place |
| SRAM clock lead, slow corner | 0.5 to 0.7 ns | 0.545 to 0.595 ns | - | lane-route |
| hold buffers | under 10% of cell area | 1.1% | 0.38% | lane-route, top-route |
| static IR drop | 0.8% a level | 0.250% | 0.299% | lane-route, top-signoff |
| scan chains, balance | 16, longest at most 5% over the mean | - | 765 to 766 flops, +0.11%, shift simulation passes on the final netlists | doc/test.rst |
| memory BIST, 20 macros | March C- passes | passes on the final lane netlist (gate simulation) | passes on the final top netlist (gate simulation) | top-signoff |
| DRC, LVS | clean | 0 markers, clean | 0 markers with the extra rules, clean | lane-route, top-signoff |
| router markers | 0 | 0 | 0 | top-signoff |
| power, `+test=mbist` window | - | 43.3 mW | 180.8 mW with four lanes | top-signoff |

## Status

Closed:
- Specification, interfaces, review table, integration notes and test note
  (`doc/`); bit-exact reference model (`model/`) and the testbench cases it
  generates (`tests/cases/`).
- Complete RTL of both levels (`rtl/`), at `MULTIPLIERS = 3`.
- Self-checking top-level testbench (`tb/`): twelve runs pass in Verilator and
  in the four-state simulator, and from random starts. Coverage is 97 to 98%
  of lines and branches; 26 of 30 mutants and 17 to 19 of 20 in control logic
  are caught at each level.
- Constraints for every mode (`constraints/`), sign-off configurations
  (`signoff/`), both levels' flows to GDS with timing views, scan stitching by
  placement with its own check and shift simulation, the floorplan check,
  flat timing.
- Both levels sign off in whole runs, every mode.
- RTL freeze is declared (specification, RTL freeze): lane 1745.76 x
  1092.42 um at 52.9% utilization (54.9% routed), top 3531.36 um square.
  Coverage runs in CI from here on.

Known weaknesses:
- A dim spot on a bright background is not tracked: a sigma-2 spot of 1000
  counts on a 1000-count background reads 0 for moves of up to 1 pixel, because
  the background's DC term sets the block exponents and the rounding removes
  the spot. `make model-misses` runs this test and fails. With an extended
  source each lane also reads well under the true shift.
- The pixel input's hold margin at the fast corner is thin (+0.036 ns in
  flat timing).
- The spine's `ring_rst_n` and `trst_n` cross 1.1 mm of channel without a
  buffer; the router warns that neighbouring wires could disturb them
  (runs/top-signoff.rst).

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
