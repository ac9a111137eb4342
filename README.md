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

**The design is not signed off.** The open items are listed in
`signoff/pending`, each with its figure.

## Targets and results

Figures are from the commit that this README is committed with, unless a row
names another run; the runs are recorded in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV | 8.5 ns | lane placed +0.245 ns, routed +0.328 ns WNS; top placed +1.144 ns (lane paths not yet timed) | runs/lane-place.rst, runs/lane-route.rst, runs/top-place.rst |
| hold, slow and fast corners | 0 ns | lane routed +0.025 ns slow, +0.042 ns fast | runs/lane-route.rst |
| frame interval | 13,000 cycles | 12,579 cycles | testbench `+test=workload` |
| lane cells (limit twice the plan) | 34,000 | 18,648 synthesized | runs/synthesis-first.rst |
| top's own cells | 24,000 | 6,274 synthesized | runs/synthesis-first.rst |
| lane utilization | 53% | 52.9% floorplan, 55% routed | runs/lane-place.rst |
| lane aspect ratio | 1.6:1 | 1745.76 x 1092.42 um (1.598) | runs/lane-place.rst |
| top outline, channel | square, at most 40 um | 3531.36 um square, 39.84 um | runs/top-place.rst |
| SRAM clock lead at the slow corner | 0.5 to 0.7 ns | 0.514 to 0.589 ns | runs/lane-route.rst |
| hold buffers | under 10% of cell area | 1.0% in the lane | runs/lane-route.rst |
| scan chains, balance | 16, longest at most 5% over the mean | 764 to 765 flops, +0.02% (trial stitching) | doc/test.rst |
| memory BIST | all 20 macros pass March C- | pass in RTL simulation, 51.4 us | testbench `+test=mbist` |
| static IR drop per level | 0.8% | not yet measured | - |
| DRC, LVS | clean | lane router check 0 violations; decks not yet run | runs/lane-route.rst |

## Status

Closed:
- Specification, interfaces and review table (`doc/`), bit-exact reference
  model (`model/`) and the testbench cases it generates (`tests/cases/`).
- Complete RTL of both levels (`rtl/`), at `MULTIPLIERS = 3`.
- Self-checking top-level testbench (`tb/`): eleven runs pass in Verilator
  and in the four-state simulator, and from random starts.
- Constraints for every mode (`constraints/`), sign-off configurations
  (`signoff/`), the lane flow to GDS and timing views, the top flow through
  placement, scan stitching by placement with its own check and shift
  simulation, the floorplan check.

Open (see `signoff/pending`):
- The top's clock tree, routing and GDS, and a whole sign-off run at each
  level in every mode.
- Static IR drop, DRC and LVS of both levels, flat timing across the
  hierarchy, gate-level BIST on the final netlists.
- Coverage at RTL freeze; RTL freeze itself.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design and bench
checks (then mutants) at both levels, the lane's flow through global
placement with equivalence of its netlist against the RTL, the early sign-off
of both levels, and the project's own floorplan and scan checks with their
failure demonstrations. It prints `N passed, N failed` last.

Other targets: `make lane` (lane to GDS and views), `make place-top`,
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
