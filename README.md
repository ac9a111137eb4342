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

Figures are from the whole runs of both levels at commit 69a0286, which gave
the figures recorded in `runs/signoff.csv` (design files unchanged since
commit 75c84a4), and from the own checks on that build. `make signoff` from
a clean clone of commit 49a83e0 gave the same figures (runs/faint-load.rst),
and later commits change only the bench's task layout and documents. The
records are in `runs/`.

| target | limit | lane | top | record |
|---|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | 0 ns | +0.577 ns | +1.042 ns | mean-removal |
| hold, slow and fast corners, every mode | 0 ns | +0.092 ns | +0.085 ns | mean-removal |
| flat timing across the hierarchy | 0 ns | - | setup +0.474 ns, hold +0.045 ns, all five modes | mean-removal |
| frame interval | 13,000 cycles | 12,579 cycles | 12,579 cycles | testbench `+test=workload` |
| cells (twice the plan) | 34,000 lane, 24,000 top | 19,121 synthesized | 6,169 synthesized; 78,028 placed at both levels | mean-removal |
| lane utilization, aspect | 53%, 1.6:1 | 52.9% floorplan, 54.6% routed, 1752.00 x 1096.20 um | - | mean-removal |
| top outline, channel | square, at most 40 um | - | 3543.84 um square, 39.84 um channel | mean-removal |
| SRAM clock lead, slow corner | 0.5 to 0.7 ns | 0.549 to 0.605 ns | - | mean-removal |
| hold buffers | under 10% of cell area | 1.3% | 0.9% | mean-removal |
| static IR drop | 0.8% a level | 0.270% | 0.306% | mean-removal |
| scan chains, balance | 16, longest at most 5% over the mean | - | 765 to 777 flops, +0.44%, shift simulation passes on the final netlists | doc/test.rst |
| memory BIST, 20 macros | March C- passes | passes on the lane's netlists (gate simulation) | passes on the final netlists of top and lanes together (gate simulation) | doc/test.rst |
| DRC, LVS | clean | 0 markers, clean | 0 markers with the extra rules, clean | top-signoff |
| router markers | 0 | 0 | 0 | mean-removal |
| coverage, lines and branches | 90% | 97.5%, 97.1% | 98.5%, 98.3% | mean-removal |
| mutants caught, all and control | 85%, 70% | 93.3%, 90% | 90.0%, 95% | doc/test.rst |
| power, `+test=mbist` window | - | 43.1 mW | 179.5 mW with four lanes | mean-removal |

## Status

Closed:
- Specification, interfaces, review table, integration notes and test note
  (`doc/`); bit-exact reference model (`model/`) and the testbench cases it
  generates (`tests/cases/`).
- Complete RTL of both levels (`rtl/`), at `MULTIPLIERS = 3`, with the tile
  mean removed before the forward transform (design review, finding 17).
- Self-checking top-level testbench (`tb/`): twelve runs pass in Verilator and
  in the four-state simulator, from random starts, at gate level in both
  sign-off runs, and on the final netlists of the top and its four lanes
  together (`make gate-sim`).
- Constraints for every mode (`constraints/`), sign-off configurations
  (`signoff/`), both levels' flows to GDS with timing views, scan stitching by
  placement with its own check and shift simulation, the floorplan check,
  flat timing.
- Both levels sign off in whole runs, every mode, and `make signoff` rebuilds
  them from a clean checkout.
- RTL freeze (specification, RTL freeze), opened once for the tile mean: lane
  1752.00 x 1096.20 um at 52.9% utilization (54.6% routed), top 3543.84 um
  square.

Known weaknesses:
- With an extended source whose background slopes across the tile, a lane
  still reads well under the true shift, because the slope wraps into a step
  at the tile edges that does not move with the scene. In a model experiment
  outside the repository the workload's lane 0 tile read about a third of a
  1 pixel move. A window on the tile's edges would remove most of it and
  needs two multipliers a lane.
- The template is aligned to the whole-pixel shift only, so a spot held at a
  half-pixel offset reads less in each frame as the template creeps toward it
  (in the same experiment, 0.49 to 0.25 pixel over six frames).
- Mutants the bench does not catch are listed in doc/test.rst, each with the
  reason why no port sees it.
- The spine's `ring_rst_n` and `trst_n` cross 1.1 mm of channel, where no
  cell can stand; the router warns that neighbouring wires could disturb them
  (runs/top-signoff.rst).
- Logic that only reaches the SRAMs' functional ports (data, address, enables,
  clock) is tested by nothing in production, because the March test uses the
  BIST ports and scan sees the macros as black boxes. A test-mode path through
  the functional ports would need an RTL change. No ATPG has been run, so
  fault coverage is not measured (doc/test.rst, Production test patterns).
- The Verilator build of the testbench cannot judge the scan path check,
  because the kit's lockup latch model leaves its delayed nets undriven there;
  the four-state simulator and the sign-off bench judge it.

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
(both levels rebuilt and signed off, then the own checks), `make handoff`
(GDS, abstract LEF, Liberty view per corner, netlist, SPEF and SDC of each
level, in `build/handoff`),
`make bench` (every testbench run in both simulators), `make check-floorplan`,
`make own-checks` (after `make signoff`) and `make images` (the pictures in `doc/images`).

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
