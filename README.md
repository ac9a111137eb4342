# Meiningen-TRK

Meiningen-TRK is the fine-tracking correlator of a pointing ASIC, built in
IHP SG13G2 for a 117.6 MHz (8.5 ns) core clock. It takes a 64x64-pixel region
of interest as an AXI4-Stream, splits it into four 32x32 tiles, correlates each
tile against a running template in the frequency domain (2D FFT, conjugate
product, inverse FFT, peak search with sub-pixel fit, template update), and
reports one tracking error per frame: the scene's offset in 1/256 pixel and a
confidence. Four identical lanes (`trk_lane`, five SRAM macros each) sit around
a spine (`trk_top`) that holds the pixel port, the centroid, the register ring
node, memory BIST and an IEEE 1149.1 TAP. The chip receives `trk_top` as one
hard block.

![Routed top](doc/images/trk_top_route.png)

The routed top, 3543.84 um square: the four lanes in the corners, the spine's
logic in the east-west arm, the ring and TAP wires in the channel between the
lane columns, and the TopMetal2 grid over all.

## Release 1.0

Release 1.0 is commit 29a1603. `make signoff` from a clean clone of commit
04349ab, whose design, flow and constraint files are those of the release
(the commits between change the hand-off scripts and documents only), rebuilt
both levels to GDS in 94.9 minutes on eight cores, gave SIGNOFF PASS at both
levels and passed every own check. `make handoff` then wrote the views of both
levels from that build with the checkout at 29a1603, and read them back as an
integrator would, every figure equal to the sign-off's (`runs/release-1.0.rst`,
`runs/handoff.rst`). `.ci/run` passed on a clean clone of 04349ab, 17 of 17
steps. Later commits change documents only. The release note is
`doc/release-1.0.rst`, and the integration notes and test note are in `doc/`.

## Targets and results

Figures are from the release run unless the record says otherwise; the
records are in `runs/`.

| target | limit | lane | top | record |
|---|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | 0 ns | +0.474 ns | +0.620 ns | release-1.0 |
| hold, fast corner, every mode | 0 ns | +0.071 ns | +0.041 ns | release-1.0 |
| flat timing across the hierarchy, all five modes | 0 ns | - | setup +0.474 ns, hold +0.029 ns | release-1.0 |
| scan enable tree in a 40 ns dead cycle | 0 ns | - | latest 10.301 ns, +30.078 ns | release-1.0 |
| frame interval | 13,000 cycles | 12,579 cycles | 12,579 cycles | release-1.0 |
| cells (twice the plan) | 34,000 lane, 24,000 top | 19,121 synthesized, 25,604 placed | 6,169 synthesized, 8,859 placed | release-1.0 |
| lane utilization, aspect | 53%, 1.6:1 | 54.1% placed, 54.6% routed, 1752.00 x 1096.20 um | - | release-1.0 |
| outline (locked goal) | 1,921,000 um2 lane, 12,560,000 um2 top | 1,920,542 um2 | 12,558,802 um2, 3543.84 um square | release-1.0 |
| channel | at most 40 um | - | 38.88 um | release-1.0 |
| static IR drop | 0.8% a level | 0.272% | 0.304% | release-1.0, top-ir-trace |
| power, `+test=mbist` window | - | 43.2 mW | 180.4 mW with four lanes | release-1.0 |
| channel resets, router's noise figure | under its warning | - | both under it, headroom 94 fF (`trst_n`) and 14 fF (`ring_rst_n`) | top-channel |
| scan chains, balance | 16, longest at most 5% over the mean | - | 765 to 777 flip-flops, +0.44%, shift simulation passes | release-1.0 |
| memory BIST, 20 macros | March C- passes | passes at gate level in sign-off | passes on the final netlists of top and lanes together | release-1.0, test note |
| DRC, LVS | clean | 0 markers, clean | 0 markers with the extra rules, clean, rows filled | release-1.0 |
| antennas | sign-off check passes | passes | passes, 24 diodes | lane-antenna-abstract |
| router markers | 0 | 0 | 0 | release-1.0 |
| coverage, lines and branches | 90% | 97.5%, 97.1% | 98.5%, 98.3% | release-1.0 |
| mutants caught, all and control | 85%, 70% | 93.3%, 90% | 90.0%, 95% | release-1.0 |
| hand-off views read back against sign-off, every mode | within 10 ps | 0 ps | 0 ps | handoff |

## Status

Closed:
- Specification, interfaces, review table, integration notes, test note and
  release note (`doc/`); bit-exact reference model (`model/`) and the
  testbench cases it generates (`tests/cases/`).
- Complete RTL of both levels (`rtl/`), frozen (specification, RTL freeze).
- Self-checking top-level testbench (`tb/`): twelve runs pass in Verilator and
  in the four-state simulator, from random starts, at gate level in both
  sign-off runs, and on the final netlists of the top and its four lanes
  together (`make gate-sim`).
- Constraints for every mode (`constraints/`), sign-off configurations
  (`signoff/`), both levels' flows to GDS, scan stitching by placement, the
  lane abstract with the antenna areas of its pins, and the hand-off views.
- Both levels sign off in whole runs, every mode, from a clean checkout; the
  own checks (floorplan and chains, shift simulation, flat timing with the
  scan enable tree, full-chip gate-level runs, channel noise) pass.
- The review of the signed-off design: isolated channel resets, the IR step
  traced, the own antenna deck and stuck-at tool removed, the scan enable
  tree timed, every row filled, documents brought to the runs.

Open items and known weaknesses:
- No ATPG has been run, so fault coverage is not measured and no tester
  patterns exist. Logic that only reaches the SRAMs' functional ports (data,
  address, enables, clock) is tested by nothing in production, because the
  March test uses the BIST ports and scan sees the macros as black boxes; a
  test-mode path through the functional ports would need an RTL change
  (`doc/test.rst`, Production test patterns).
- `ring_rst_n` keeps only 14 fF of headroom to the router's noise warning,
  because its route steps off its corridor at the pin (`runs/top-channel.rst`).
- With an extended source whose background slopes across the tile, a lane
  still reads well under the true shift, because the slope wraps into a step
  at the tile edges that does not move with the scene. A window on the tile's
  edges would remove most of it and needs two multipliers a lane.
- The template is aligned to the whole-pixel shift only, so a spot held at a
  half-pixel offset reads less in each frame as the template creeps toward it.
- Mutants the bench does not catch are listed in `doc/test.rst`, each with
  the reason why no port sees it.
- The IDCODE manufacturer field is 11'h000 until the chip team gives its
  JEDEC code (`doc/integration.rst`, IDCODE).
- Power and drop are static, with ideal taps; metal density is not checked,
  and the lane's DRC runs without the kit's extra rules (above 10,000 cells).
- The Verilator build of the testbench cannot judge the scan path check,
  because the kit's lockup latch model leaves its delayed nets undriven there;
  the four-state simulator and the sign-off bench judge it.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench and
coverage checks (then mutants) at both levels, the lane's flow with
equivalence of its netlist against the RTL, the top's placement with the
lane's views, the early sign-off of both levels, and the project's own
floorplan, scan and lane abstract checks with their failure demonstrations
and the model's tests. It prints `N passed, N failed` last.

Other targets: `make lane` and `make top` (each level to GDS), `make signoff`
(both levels rebuilt and signed off, then `make own-checks`), `make handoff`
(after `make signoff`: GDS, abstract LEF, Liberty view and SPEF per corner,
netlist, one self-contained SDC a mode, sign-off summary and manifest of each
level in `build/handoff`, with the outline check and the integrator's read;
`make handoff-cases` shows its checks failing on bad inputs), `make bench`
(every testbench run in both simulators), `make check-floorplan`,
`make channel-noise` and `make images` (the pictures in `doc/images`).

Required tools: the installed `signoff` command (the sign-off itself, never
wrapped or copied), the synthesis, layout, simulation and equivalence tools
and the open tools described in `tools/README.rst`, and the IHP SG13G2 kit
under `$PDK_ROOT`. Everything that names a tool stands in `tools/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interfaces, review table, integration notes, test note, release note |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and scan shift testbench |
| `model/` | reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, planted faults |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/` | layout stages, hand-off and own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script, tool versions |
