# Meiningen-TRK

Meiningen-TRK is the fine-tracking correlator of a pointing ASIC, built in
IHP SG13G2 for a 117.6 MHz (8.5 ns) core clock, with a second grade at
133.3 MHz (7.5 ns). It takes a 64x64-pixel region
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

## Release 1.2.1: the grade with every SRAM pin observed (not yet released)

Release 1.2.1 is the 133 MHz grade of release 1.2 with every SRAM functional
input pin of the lane observed after its last buffer; its candidate is
commit a9bf705 (`doc/release-1.2.1.rst`, `runs/grade-133-taps.rst`). The
RTL, constraints, outlines, pins and limits are 1.2's. Only the lane's route
stage changed: its tap step finds each parity tree from its flip-flop back
through the observe module's XOR cells and pairs each tree input with the
pin of the same source, so every one of the 363 pins a lane gets a tap of its
own, and its check is judged from the pins. The top's stages now name the
lane's views among their inputs from the first build, so a clean build is no
longer followed by a rerun of the top.

From a clean clone of a9bf705 on 2026-12-27 (`runs/grade-133-taps.rst`,
Run from a clean clone of a9bf705):

- The build gave 1.0's and 1.1's final DEF and GDS byte for byte as in the
  1.2 release run.
- `trk_lane`, `trk_lane_observe` and `trk_lane_133`: SIGNOFF PASS in `make
  signoff` (the grade's lane: 29 passed, setup +0.335 ns, hold +0.107 ns,
  DRC with the extra rules 0 markers in 5,051 s, LVS clean).
- `trk_top_133`: SIGNOFF PASS, 30 passed, run by its own target in the same
  clone after the lane's run (setup +0.323 ns, hold +0.068 ns, DRC with the
  extra rules 0 markers in 5,842 s, LVS clean, static drop 0.373% at 205.7
  mW with four lanes).
- The grade's observe checks: the check from the pins passes (0 unobserved,
  0 untapped, 0 stray) and fails on a bypassed tap; the forced-net
  simulation sees 363 of 363 nets at their flip-flops with none stray, where
  1.2 saw 344 with 3 stray, and misses its cut pin as it should; the capture
  simulation unloads all 76 observe flip-flops.
- `make grade-own-checks` ran whole after it and passed, each failing case
  failing: flat timing setup +0.336 ns and hold +0.042 ns, the full-chip
  gate-level runs, the lead window, port budgets, channel noise and the
  drop-in check against 1.1.
- `.ci/run` passed on a clean clone of a9bf705, 21 of 21 in 2,065 s on
  three cores, and on one of 350ce4f, whose later commits change documents
  and records only, 21 of 21 in 1,816 s on twelve.

It is not yet released: the release run, one `make signoff` from a clean
clone to its end, did not fit in the time this run had. This machine ran the
sign-off about one and a half times as long as the 1.2 release run's, and the
three tops, which `make signoff` runs in turn for memory, would have ended
about eight hours after the start. The grade's top, run after its lane had
passed, held its DRC within about 14 GB, so the tops may not need to take
turns; the stagger is unchanged until a run shows it
(`runs/grade-133-taps.rst`, Memory of a top's DRC). The `make signoff` run
was stopped one minute into `trk_top`; `trk_top` and `trk_top_observe` did
not run, and the layouts they judge are byte for byte those that passed them
in the 1.2 release run. Release 1.2, commit 62bf2bd, stays the grade's
release and is built by its own commit.

## Release 1.2: the 133 MHz grade

Release 1.2 is commit 62bf2bd. It is a second speed grade of the block:
release 1.1's function with `clk` at 7.5 ns, a frame in 12,579 cycles
(94.3 us, about 10,600 frames a second), implemented afresh at both levels
and a drop-in for the chip, with 1.1's ports, pins, outlines, grids and taps
(`doc/release-1.2.rst`, specification section "Release 1.2",
`runs/grade-133.rst`). No RTL change was needed. `make grade-lane` and `make
grade-top` build it in `build/g133`, and `make grade-own-checks` runs its own
checks.

`make signoff` from a clean clone of 268815e, brought to 62bf2bd before its
own checks (that commit only moves the forced-net simulation to the end of
the grade's own checks), rebuilt releases 1.0, 1.1 and 1.2 on ten cores and
ran the six sign-off configurations (`runs/grade-133.rst`, Release run):

- `trk_lane_133`: SIGNOFF PASS, 29 passed, DRC with the kit's extra rules
  (0 markers, 3,285 s) and LVS among them.
- `trk_top_133`: SIGNOFF PASS, 30 passed, DRC with the extra rules (0
  markers, 3,926 s), LVS and levels among them.
- `trk_lane`, `trk_top` and `trk_lane_observe`: SIGNOFF PASS;
  `trk_top_observe`: SIGNOFF OPEN on its tool item alone, as in the 1.1
  release run. The final DEF and GDS of 1.0 and 1.1 equal that run's byte
  for byte.
- Own checks: those of 1.0 and 1.1 all pass; those of the grade pass with
  their failing cases failing, but the forced-net simulation, which sees 344
  of the lane's 363 macro-pin nets at their observe flip-flops
  (`signoff/pending`). It runs last, so `make signoff` ends with an error
  on it after everything else has passed.
- The hand-off steps of `make handoff` (`views-top`, `handoff-views`,
  `handoff-observe`, then `handoff-133`, each a make of its own in the
  release clone) wrote and read back the views of all three releases: every
  figure of the grade within 0.4 ps of its sign-off, those of 1.0 and 1.1
  equal. Their manifests say "tree not clean", since the sign-off's record
  had written the grade's figures to `runs/signoff.csv`, committed after.
  `.ci/run` passed on clean clones of 62bf2bd (21 of 21 in 1,318 s) and of
  76431db, the documents' commit (21 of 21 in 1,320 s), on four cores each.
  Later commits up to d41fecd change documents, records and pictures only;
  aa54c5a and a9bf705 begin release 1.2.1.

| target | limit | lane | top |
|---|---|---|---|
| setup, slow corner, 5% OCV, every mode | 0 ns | +0.418 ns, shift +16.070 ns | +0.328 ns, shift +2.357 ns |
| hold, fast corner, every mode | 0 ns | +0.107 ns | +0.073 ns |
| flat timing, five modes; scan enable tree | 0 ns | - | setup +0.411 ns, hold +0.034 ns; 11.997 ns, +28.486 ns |
| static IR drop at BIST power | 0.8% a level | 0.436% at 49.3 mW | 0.363% at 205.7 mW with four lanes |
| hold buffers | under 10% of cells | 1.5% | 1.2% |
| scan chains | 16, longest 5% over the mean | 783, 783, 782, 387 | 765 to 783, +0.59% |
| frame interval | 13,000 cycles | 12,579 cycles | 12,579 cycles |
| floorplan utilization | 53% within 2 points | 53.4% (54.5% placed, 55.3% routed) | - |
| SRAM clock lead | 0.55 to 0.85 ns (grade) | 0.636 to 0.716 ns | - |
| DRC with the extra rules, LVS, antennas, routing | clean | clean | clean |
| channel resets' noise headroom | under the warning | - | 94 fF (`ring_rst_n`), 95 fF (`trst_n`) |
| drop-in against release 1.1 | equal | pins, layers, outline equal | pins, outline equal |
| coverage; mutants | 90%; 85%, 70% | 97.5%, 97.1%; 93.3%, 90% | 98.5%, 98.4%; 90.0%, 95% |

![Grade's routed lane](doc/images/trk_lane_133_route.png)

The routed lane of the grade (`make grade-images`), as built by a9bf705
(release 1.2.1's candidate): the same macro places as 1.0 and 1.1, with the
logic placed afresh at 7.5 ns.

Releases 1.0 and 1.1 are still built by the same flow (`make lane top`, then
`make observe`), whose settings for the grade are empty for them; with the
grade's final flow their final DEF and GDS rebuilt byte for byte as in the
1.1 release run (`runs/grade-133.rst`). `make signoff` now builds all three
and signs off the six configurations, staggered so that no two DRC runs with
the extra rules peak at once (a top's held 38 GB); the release run of
2026-12-26 took 301 minutes on ten cores.

## Release 1.1

Release 1.1 is commit bfb1bb8. It observes the SRAMs' functional inputs in
production test: each macro's address, data and enable pins feed the parity of
their groups into 19 scan flip-flops a lane, 76 in the block, added as a
functional ECO on the routed 1.0 lane with the 1.0 RTL frozen
(`eco/observe/rtl.patch`, `runs/eco-observe.rst`). While it routes, the ECO
holds the SRAM read data and clock nets, the clock nets' neighbours and the
lane's port nets, so that the read path, the SRAM clocks and the lane's
abstract stay as 1.0 routed them. The top's layout is 1.0's, with the ECO'd
lanes under it. `make signoff` from a clean clone of bfb1bb8 rebuilt 1.0 and
the ECO in 173.6 minutes on ten cores: SIGNOFF PASS for `trk_lane`,
`trk_top` and `trk_lane_observe`, SIGNOFF OPEN for `trk_top_observe` on one
tool item (see below), and every own check of both releases passed. `make
handoff` then wrote and read back the views of both releases, every figure
equal to the sign-off's, and `.ci/run` passed on a clean clone of 0133a99
(the same design and flow files), 18 of 18 (1,199 s on four cores). Later
commits change documents and records only. The release note is
`doc/release-1.1.rst`.

This supersedes the first statement of release 1.1 at commit bec2b96, whose
ECO let the router move 22 of the 304 `A_DOUT` nets; `make observe-held`
fails on that ECO's layout.

![ECO'd lane](doc/images/trk_lane_observe_route.png)

The routed lane of release 1.1: the four 512x64 banks and the 256x48 tile
buffer, the parity trees and observe flip-flops among the logic at their pin
edges.

Release 1.0 (commit 29a1603, `doc/release-1.0.rst`) is still built and
signed off by the same `make signoff`, which builds it first and the ECO on
it (`make lane top`, then `make observe`), and `make handoff` writes the views
of both releases.

## Targets and results

Figures are release 1.1's, from its release run unless the record says
otherwise; release 1.0's are in `doc/release-1.0.rst`. The records are in
`runs/`.

| target | limit | lane | top | record |
|---|---|---|---|---|
| setup, slow corner 1.08 V 125 C, 5% OCV, every mode | 0 ns | +0.474 ns | +0.620 ns, shift +2.778 ns | eco-observe |
| hold, fast corner, every mode | 0 ns | +0.088 ns | +0.041 ns | eco-observe |
| flat timing across the hierarchy, all five modes | 0 ns | - | setup +0.474 ns, hold +0.030 ns | eco-observe |
| scan enable tree in a 40 ns dead cycle | 0 ns | - | latest 10.301 ns at 12,459 SCE pins, +30.078 ns | eco-observe |
| frame interval | 13,000 cycles | 12,579 cycles | 12,579 cycles | eco-observe |
| cells (twice the plan) | 34,000 lane, 24,000 top | 19,587 synthesized, 26,002 placed (398 by the ECO) | 6,169 synthesized, 8,859 placed | eco-observe |
| ECO goal: cells added to the lane | at most 600 | 398, no start cell moved, resized or removed but fill | netlist, placement and every layer kept (own check) | eco-observe |
| lane utilization, aspect | 53% floorplan, 1.6:1 | 52.9% floorplan (synthesized cells with scan twins and ties, and the macros, over the core), 54.1% placed and 54.6% routed in 1.0, 54.9% routed after the ECO (placed and routed cells without fill, and the macros); 1752.00 x 1096.20 um | - | lane-place, eco-observe |
| outline (locked goal) | 1,921,000 um2 lane, 12,560,000 um2 top | 1,920,542 um2 | 12,558,802 um2, 3543.84 um square | release-1.0 |
| channel | at most 40 um | - | 38.88 um | release-1.0 |
| static IR drop | 0.8% a level | 0.274% | 0.305% | eco-observe |
| power, `+test=mbist` window | - | 43.4 mW | 181.2 mW with four lanes | eco-observe |
| SRAM clock lead, slow corner | 0.5 to 0.7 ns | 0.553 to 0.612 ns, 10 ps at most from 1.0; clock and `A_DOUT` nets wired as in 1.0 | - | eco-observe |
| observe flip-flops' clock arrival | within 0.1 ns of their neighbours | within 0.052 ns | - | eco-observe |
| channel resets, router's noise figure | under its warning | - | both under it, headroom 94 fF (`trst_n`) and 14 fF (`ring_rst_n`) | top-channel |
| scan chains, balance | 16, longest at most 5% over the mean | 780, 776, 792 and 387 | 765 to 792 flip-flops, +1.75%, shift and capture simulations pass | eco-observe |
| SRAM functional inputs observed | every pin net | 363 of 363 nets seen at their flip-flops | 76 flip-flops unload their parity in every lane | eco-observe |
| memory BIST, 20 macros | March C- passes | passes at gate level in sign-off | passes on the final netlists of top and lanes together | eco-observe, test note |
| DRC, LVS | clean | 0 markers with the kit's extra rules (3,731 s), clean | 0 markers with the extra rules (4,069 s), clean | eco-observe |
| antennas | sign-off check passes | passes | passes, 24 diodes | eco-observe |
| router markers | 0 | 0 | 0 | eco-observe |
| coverage, lines and branches | 90% | 97.5%, 97.1% | 98.5%, 98.4% | eco-observe |
| mutants caught, all and control | 85%, 70% | 93.3%, 90% | 90.0%, 95% | eco-observe |
| hand-off views read back against sign-off, every mode | within 10 ps | 0 ps | 0 ps | eco-observe |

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
- Release 1.1: the SRAMs' functional inputs observed by parity flip-flops, as
  an RTL patch on a copy and a functional ECO on the routed 1.0 lane, with
  its own sign-off configurations (`signoff/trk_lane_observe.toml`,
  `signoff/trk_top_observe.toml`), the lane's DRC with the kit's extra rules,
  the ECO's checks (equivalence with the 1.0 lane, forced-net and capture
  simulations, clock arrivals and SRAM leads, the held nets, the top kept
  whole), each with its failing case, and the 1.1 hand-off. The ECO holds the
  SRAM read data and clock nets while it routes; the route stage's lead
  sizing and hold repair were also run again on its database as a
  measurement (`make observe-rerun`) and are not needed.

- Release 1.2, the 133 MHz grade: design files, constraints and sign-off
  configurations at 7.5 ns, lane port budgets and SRAM lead window derived
  again, both levels implemented afresh in 1.1's outlines and pins, the
  channel resets on their cleared tracks, the grade's own checks with the
  drop-in check, and both grade configurations SIGNOFF PASS in the release
  run from a clean clone, with DRC (extra rules) and LVS at both levels
  (`runs/grade-133.rst`).
- Release 1.2.1's fix of the grade's observe taps (commit a9bf705): the tap
  step pairs each tree input with its pin from the parity flip-flop back,
  every pin of the five macros has its tap, and the route stage's check is
  judged from the pins, with a bypassed-tap case; on a clean-clone build the
  forced-net simulation sees 363 of 363 nets with none stray
  (`runs/grade-133-taps.rst`). The 1.2 misses are explained pin by pin, and
  the cause of the grade's higher static drop is recorded (the grade's
  placement loads two rails; the grid is unchanged and not at fault).
- The top's stages name the lane's views among their inputs from the first
  build, so a clean build is no longer followed by a rerun of the top.

Open items and known weaknesses:
- Release 1.2.1 is not yet released: its release run, one `make signoff` from
  a clean clone of a9bf705 run to its end, then `make handoff`, has not run
  whole. On the machine of 2026-12-27 the sign-off ran about one and a half
  times as long as in the 1.2 release run, and the whole run would have taken
  about eight hours; `trk_top` and `trk_top_observe` did not run on 1.2.1's
  commit (the layouts they judge are the 1.2 release run's, byte for byte).
  The forced-net row stays in `signoff/pending` until that run passes it.
- In release 1.2, 19 of the lane's 363 macro-pin nets are tapped ahead of
  their last buffers, so those buffers are not observed; release 1.2.1
  fixes it.
- The 1.1 top is not signed off: `trk_top_observe` is SIGNOFF OPEN for one
  tool item. Sign-off refuses a frozen start equal to the final layout, and
  the 1.1 top's DEF is 1.0's byte for byte, which `make observe-top-frozen`
  checks instead (`signoff/pending`). Every other check of that run passed.
  Tried again on 2026-12-26 with the same sign-off release (1.6d): the same
  refusal; a start given as the 1.0 top's database fails to load in sign-off.
  Tried once more on 2026-12-27 with the frozen check alone: the same
  refusal.
- No ATPG has been run, so fault coverage is not measured and no tester
  patterns exist. Release 1.1 observes the SRAMs' functional input nets; still
  untested in production are the `A_BM` and `A_DLY` ties, the macros' own
  input stages and pairs of faults within one parity group (`doc/test.rst`,
  Production test patterns).
- The parity trees and observe flip-flops are proved against the patched RTL
  by sign-off's equiv and rtl checks of `trk_lane_observe`; only where each
  tree taps its net, after the last buffer before the macro pin, rests on
  the forced-net and capture simulations alone.
- The observe flip-flops went to the nearest chains, 16 to lane chain 2 and 3
  to chain 0, not six or seven a chain as planned; the longest chain is 1.75%
  over the mean.
- In releases 1.0 and 1.1 `ring_rst_n` keeps only 14 fF of headroom to the
  router's noise warning, because its route steps off its corridor at the pin
  (`runs/top-channel.rst`); the grade routes it straight down its corridor
  with 94 fF.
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
- Power and drop are static, with ideal taps; metal density is not checked.
  The lane's DRC runs with the kit's extra rules in release 1.1 only.
- The Verilator build of the testbench cannot judge the scan path check,
  because the kit's lockup latch model leaves its delayed nets undriven there;
  the four-state simulator and the sign-off bench judge it.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the sign-off command's lock, design, bench and
coverage checks (then mutants) at both levels, the bench on the patched copy
of release 1.1 (the patch must apply to the frozen RTL), the lane's flow with
equivalence of its netlist against the RTL, the top's placement with the
lane's views, the early sign-off of both levels, and the project's own
floorplan, scan and lane abstract checks with their failure demonstrations
and the model's tests. It also runs the 133 MHz grade's bench at 7.5 ns on its
patched copy and the grade's lane through global placement with its early
sign-off. It prints `N passed, N failed` last. CI leaves out the routed
layouts, the whole sign-off runs and the own checks that need them, of every
release; `make signoff` runs those.

Other targets: `make lane` and `make top` (each level to GDS), `make observe`
(the release 1.1 ECO on them), `make grade-lane` and `make grade-top` (the
133 MHz grade in `build/g133`; `make grade-TARGET` runs any target with the
grade's settings), `make signoff` (release 1.0, the ECO and the grade
rebuilt, the six configurations signed off, then `make own-checks`,
`make observe-checks` and `make grade-own-checks`), `make handoff` (after `make signoff`: GDS, abstract
LEF, Liberty view and SPEF per corner, netlist, one self-contained SDC a mode,
sign-off summary and manifest of each level, in `build/handoff` for release
1.0, `build/handoff-1.1` for release 1.1 and `build/handoff-133` for the
grade, which `make handoff-observe` and `make handoff-133` write alone, with the outline check and the integrator's read;
`make handoff-cases` shows its checks failing on bad inputs), `make
observe-checks` (the ECO's own checks, `make observe-held` among them) and
`make observe-rerun` (the route stage's repairs measured on the ECO), `make bench`
(every testbench run in both simulators), `make check-floorplan`,
`make channel-noise`, `make grade-observe-taps-check` (the grade's observe
taps judged from the macro pins; `make grade-observe-taps-check-bad` shows it
failing on a bypassed tap), and `make images` and `make observe-images` (the
pictures in `doc/images`).

Required tools: the installed `signoff` command (the sign-off itself, never
wrapped or copied), the synthesis, layout, simulation and equivalence tools
and the open tools described in `tools/README.rst`, and the IHP SG13G2 kit
under `$PDK_ROOT`. Everything that names a tool stands in `tools/`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interfaces, review table, integration notes, test note, release note |
| `rtl/` | SystemVerilog, one module per file, frozen at release 1.0 |
| `eco/` | release 1.1's RTL patch and the testbenches of its checks |
| `tb/` | testbench and scan shift testbench |
| `model/` | reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, planted faults |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/` | layout stages, hand-off and own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script, tool versions |
