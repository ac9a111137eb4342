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

The routed top as built at f6a18d7, 3543.84 um square: the four lanes in the
corners, the spine's logic in the east-west arm, the ring and TAP wires in the
channel between the lane columns, and the TopMetal2 grid over all.

## The block as built now: boundary diodes (layouts of f6a18d7)

The tree builds every layout with antenna diodes where a net crosses a
hardened block's edge. Its figures come from the layouts built from
f6a18d7's files and the whole sign-off run of 2026-12-28
(`runs/antenna-gds.rst`, Sign-off of these layouts).

The sign-off's antenna item reads the SRAMs and lanes by their abstracts,
and its DRC leaves antennas out, so an own check, `scripts/antenna_gds.sh`,
measures each final GDS with the blocks drawn in: a driver's or diode's
diffusion counts for a layer only where that layer's net reaches it, and any
gate at the technology LEF's limit (200, cumulative metal) fails. On the
layouts of d209776 it failed the grade's top on two gates of
`u_lane2/res_frame[1]$_DFFE_PN0P_` (the lane's `res_frame[2]` net) at 397.5
on Metal3, and passed the other five layouts.

The flow places a `sg13g2_antennanp` diode beside each lane signal pin, each
SRAM input pin and each cell input that an SRAM output drives (1,831 a lane),
and in the top beside each cell input that a lane output drives (327, 326 in
the grade), with an audit that each stays on its net within 60 um. The 1.1
ECO gives a diode on fill to each gate pin over the router's limit after its
routing, in rounds until the router's check is clean (seven diodes in two
rounds), and feeds its taps on an SRAM input net through a buffer beside the
pin where the pin's estimated slew passes 70% of its limit (one net,
`u_w2.u_macro/A_DIN[52]`). With them the layout antenna check passes all six
final GDS files, 0 markers.

Sign-off, whole runs of the six configurations:

| configuration | verdict | setup | hold | cell area |
|---|---|---|---|---|
| `trk_lane` (1.0) | SIGNOFF PASS | +0.461 ns | +0.070 ns | 386,928 um2 |
| `trk_top` (1.0) | SIGNOFF PASS | +0.658 ns | +0.075 ns | 153,680 um2 |
| `trk_lane_observe` (1.1) | SIGNOFF PASS | +0.461 ns | +0.082 ns | 393,494 um2 |
| `trk_top_observe` (1.1) | SIGNOFF OPEN, the frozen tool item alone | +0.658 ns | +0.075 ns | 153,680 um2 |
| `trk_lane_133` (grade) | SIGNOFF PASS | +0.415 ns | +0.108 ns | 400,939 um2 |
| `trk_top_133` (grade) | SIGNOFF PASS | +0.118 ns | +0.063 ns | 153,750 um2 |

The diodes moved each lane's cell area by 2.6 to 2.7%, over the record's 2%,
so the runs wrote their figures to `runs/signoff.csv` (`--record`) in place
of comparing them; the record item is therefore not judged in these runs.
The own checks pass on these layouts (`make own-checks`, `observe-checks`
and `grade-own-checks`, each with its failing cases): floorplan and chains,
shift simulation, the bench, the twelve gate-level runs on the final netlists
of top and lanes, channel noise, the layout antenna check on all six GDS,
flat timing in all five modes (setup and hold: 1.0 +0.460 and +0.053 ns,
1.1 +0.460 and +0.072 ns, grade +0.284 and +0.076 ns) with the scan enable
tree (latest 10.03 ns, 13.94 ns in the grade, in a 40 ns dead cycle), and the
1.1 ECO's checks (capture simulation 76 of 76, equivalence with the 1.0 lane,
forced nets 363 of 363, clock arrivals within 0.058 ns, held nets, the top
kept whole). The hand-offs of 1.0 and 1.1 read back within 10 ps at both
levels; the grade's misses on the lane's shift setup by 25.4 ps (open,
below).

`.ci/run` passed on a clean clone of 2bb891c, 22 of 22 in 1,296 s on four
cores with an empty home folder.

The sign-off figures of the section below are those of the layouts of
a141cec, before the diodes.

## The pixel port repaired (layouts of a141cec)

The tree builds all three configurations of the block, 1.0, the 1.1 ECO and
the 133 MHz grade, with a repaired pixel port; the figures of this section
come from the sign-off run of a141cec below. No release has been cut from it:
the releases' own commits still build their layouts with the port as it was
(1.0 29a1603, 1.1 bfb1bb8, 1.2 62bf2bd, and 1.2.1's candidate a9bf705).

The port framed each beat one cycle after it transferred, under that later
cycle's conditions. It took a beat in the cycle after a frame's 1024th, held
a frame after its first beat when the start conditions fell just after that
beat was taken, and at a BIST request lost a frame taken whole or completed,
after BIST, one it should have discarded. It now frames every beat under the
decisions made when the beat was taken (commit 1aae3ae, `runs/pixel-port.rst`).
The testbench's pixel port checks failed in 24 of the 28 bench runs on the
old port and pass in all 28, at 8.5 and at 7.5 ns. The interface note and the
specification now state, with bounds, what they had left open (pixel stream,
ring forwarding, register reads, TAP reset, MBIST_RUN, the frame time at
`MULTIPLIERS = 2`, frame errors, a ring reset alone).

The lanes hold no part of the port: the 1.0 lane, the 1.1 lane's ECO and the
grade's lane rebuild byte for byte as before. The three tops were laid out
afresh, and every top now takes what the grade's top alone, or none, took
before:

- release 1.0's signal pins (`flow/top/pin_places.txt`), since the pin placer
  moved 177 of the 184 pins with the new netlist (b74b9b5);
- the channel resets routed first from receivers fixed in line with their
  pins, since legalization drew `trst_n` off its cleared track beside
  `scan_in[6]` and over the router's noise warning (a141cec); `ring_rst_n`
  now has 95 fF of headroom in every top, where 1.0 and 1.1 had 14 fF;
- Metal2 blocked along each lane's pin edge but for the pins' columns while
  routing, since the router left one spacing violation beside a lane pin
  (7378fd5).

The rebuilt 1.0 and 1.1 tops keep their released outline, pins and grid and
stay drop-ins for the chip. No ECO or metal change of the earlier layouts
became unneeded: the 1.1 lane's ECO still builds release 1.1's lane and gave
the same layout again.

The sign-off of the tree built now ran on 2026-12-27 in one clone on
fifteen cores with an empty home folder (`runs/pixel-port.rst`, Sign-off).
The clone was made at 1aae3ae and brought to a141cec by the flow fixes
above; every layout that the runs judged was built from a141cec's files, and
a clean clone of b11e994, whose design and flow files are a141cec's, built
all six final DEF and GDS files byte for byte the same. `make signoff`
ran the lanes; once the rebuilt 1.0 top had failed its channel noise check,
its waiting top runs were ended, the tops were built again at a141cec, and
each top ran by its own target after its lane's run had passed, the three
side by side (at least 12 GB stayed free).

| configuration | result | setup, slow corner | hold, fast corner | DRC (extra rules), LVS | static drop, power |
|---|---|---|---|---|---|
| `trk_lane` | SIGNOFF PASS, 30 passed | +0.474 ns, shift +16.144 ns | +0.071 ns | 0 markers (main deck, 625 s), clean | 0.272% at 43.2 mW |
| `trk_top` | SIGNOFF PASS, 30 passed | +0.680 ns, shift +4.030 ns | +0.066 ns | 0 markers (4,988 s), clean | 0.286% at 179.7 mW with four lanes |
| `trk_lane_observe` | SIGNOFF PASS, 31 passed | +0.474 ns, shift +16.146 ns | +0.088 ns | 0 markers (3,767 s), clean | 0.274% at 43.4 mW |
| `trk_top_observe` | SIGNOFF OPEN on its frozen tool item alone, 30 passed | +0.680 ns, shift +4.031 ns | +0.066 ns | 0 markers (4,677 s), clean | 0.287% at 180.6 mW |
| `trk_lane_133` | SIGNOFF PASS, 30 passed | +0.335 ns, shift +16.118 ns | +0.107 ns | 0 markers (3,938 s), clean | 0.413% at 49.3 mW |
| `trk_top_133` | SIGNOFF PASS, 30 passed | +0.112 ns, shift +3.578 ns | +0.073 ns | 0 markers (4,409 s), clean | 0.365% at 205.1 mW |

The three tops have 5,640 (1.0 and 1.1) and 5,665 (grade) synthesized cells
of their own, where 1.2.1's candidate had 6,178: the skid buffer and its
control are gone. The grade top's setup margin fell from +0.323 to +0.112 ns;
its worst path is now `pix_tdata[4]` to the port register, within the
pixel bus's 2.0 ns.

The own checks then ran in the same clone by their targets, as `make
signoff` runs them, each with its failing cases failing, and all passed:

- `make own-checks`: flat timing +0.474 ns setup and +0.066 ns hold in all
  five modes, the scan enable tree 10.510 ns to 12,283 pins (+30.076 ns in
  the 40 ns dead cycle), chains of 740 to 777 flip-flops (+1.25% over the
  mean), the shift simulation, all 28 bench runs, the 12 gate-level runs on
  the final netlists of the top and its four lanes, and channel noise with
  94 fF (`trst_n`) and 95 fF (`ring_rst_n`) of headroom.
- `make observe-checks`: the capture simulation unloads all 76 observe
  flip-flops, the forced-net simulation sees 363 of 363 nets, the ECO'd lane
  is proved equal to the 1.0 lane at its ports and SRAM pins, the observe
  flip-flops' clocks are within 0.052 ns of their neighbours, the 1.1 top's
  DEF, netlist and SPEF equal 1.0's, the held nets keep 1.0's wiring, and
  flat timing gives +0.474 and +0.066 ns.
- `make grade-own-checks`: flat timing +0.324 ns setup and +0.039 ns hold,
  the scan enable tree 11.645 ns (+28.886 ns), the capture simulation 76 of
  76, the forced-net simulation 363 of 363 with none stray, the taps judged
  from the pins (0 unobserved, 0 untapped, 0 stray), the port budgets, the
  SRAM lead window, the drop-in check against 1.1 (outline, all 184 pins and
  both supply pins equal), channel noise 94 and 95 fF, and the gate-level
  runs.

`.ci/run` passed on a clean clone of 2755948, whose design and flow files are
a141cec's, 21 of 21 in 1,809 s on three cores, and on a clean clone of
1127578, the documents' commit, 21 of 21 in 1,861 s on twelve; the later
commit changes this README only.

`make handoff` then ran in the same clone. The views of 1.0 and 1.1 were
written and read back with every figure within 10 ps of the sign-off (0 ps),
and their manifests name b11e994 with a clean tree. The grade's top also read
back within 10 ps, but the grade's lane did not: its shift setup reads
16.094 ns against the sign-off's 16.118 ns (24.5 ps), so `make handoff`
stopped there and the grade's manifests were not written (Open items).

## Release 1.2.1 (not released)

Release 1.2.1 was to be the grade with every SRAM functional input pin of the
lane observed after its last buffer; its candidate is a9bf705
(`doc/release-1.2.1.rst`, `runs/grade-133-taps.rst`). Its route stage finds
each parity tree from its flip-flop back through the observe module's XOR
cells and gives every one of the 363 pins a lane its own tap, and its check is
judged from the pins; the top's stages name the lane's views among their
inputs from the first build. Both are in the tree built now, whose grade lane
is the candidate's byte for byte, and the sign-off run above covers them: the
forced-net simulation sees 363 of 363 nets with none stray, where release 1.2
saw 344 with 3 stray. 1.2.1 was not released: its release run did not fit the
time of its run, and the pixel port repair came first.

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
(release 1.2.1's candidate) and again by the tree built now: the same macro
places as 1.0 and 1.1, with the logic placed afresh at 7.5 ns.

At 62bf2bd the flow built releases 1.0 and 1.1 with the grade's settings
empty, and their final DEF and GDS byte for byte as in the 1.1 release run
(`runs/grade-133.rst`). The tree built now gives every top the grade's pin
places and reset routing, and its lanes are still 1.0's and 1.1's byte for
byte.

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

Release 1.0 is commit 29a1603 (`doc/release-1.0.rst`). In the tree built
now, `make signoff` builds its configuration first and the ECO on it (`make
lane top`, then `make observe`), both with the repaired pixel port, and `make
handoff` writes the views of all three configurations.

## Targets and results

Figures are release 1.1's, from its release run unless the record says
otherwise; release 1.0's are in `doc/release-1.0.rst`, and those of the tree
built now in its section above. The records are in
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
- Complete RTL of both levels (`rtl/`), frozen (specification, RTL freeze),
  opened for the tile mean and for the pixel port.
- The pixel port frames each beat under the decisions made when it was taken:
  `pix_tready` falls at the edge that takes a frame's 1024th beat, a taken
  first beat starts its frame, and a BIST request discards a frame only once
  none of its taken beats is on its way (`runs/pixel-port.rst`). The
  testbench's pixel port checks pass at 8.5 and at 7.5 ns, and all three
  configurations were laid out again and signed off with it (above).
- Self-checking top-level testbench (`tb/`): twelve runs pass in Verilator and
  in the four-state simulator, from random starts, at gate level in both
  sign-off runs, and on the final netlists of the top and its four lanes
  together (`make gate-sim`).
- Constraints for every mode (`constraints/`), sign-off configurations
  (`signoff/`), both levels' flows to GDS, scan stitching by placement, the
  lane abstract with the antenna areas of its pins, and the hand-off views.
- The layout antenna check (`make antenna-gds-lane`, `antenna-gds-top` and
  their 1.1 and grade forms, in the own checks): every final GDS measured
  with the SRAMs and lanes drawn in, all six passing with the boundary
  diodes (`runs/antenna-gds.rst`).
- The layouts built with boundary diodes (f6a18d7) sign off in whole runs:
  five configurations SIGNOFF PASS and the 1.1 top SIGNOFF OPEN on its
  frozen tool item alone (above; `runs/antenna-gds.rst`).
- Both levels sign off in whole runs, every mode, from a clean checkout (the
  layouts of a141cec); the own checks (floorplan and chains, shift simulation, flat timing with the
  scan enable tree, full-chip gate-level runs, channel noise) pass.
- The review of the signed-off design: isolated channel resets, the IR step
  traced, an own antenna deck that repeated the sign-off's routed-wire check
  and a stuck-at tool removed, the scan enable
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
- Every top keeps release 1.0's pins and routes the channel resets first, so
  that `ring_rst_n` and `trst_n` run alone on their tracks in 1.0 and 1.1 as
  in the grade.

Open items and known weaknesses:
- The sign-off runs of the layouts built with boundary diodes recorded
  their figures (`--record`), so their record item was not judged; and those
  layouts were signed off from the working tree's build folder, not from a
  clean clone.
- The grade's hand-off fails its read-back on one figure: the lane's shift
  setup differs from the sign-off's by more than 10 ps. Both count the
  `scan_out` budgets from the register that sign-off's helper finds nearest
  the mean clock arrival, and the two sessions pick different registers. On
  the lane built with boundary diodes (2026-12-28) the read is 16.114 ns
  against the sign-off's 16.088 ns, 25.4 ps, with `u_writer.held_low[5]`
  picked in the hand-off session and `tile_frame[2]` in the sign-off run; on
  1.2.1's candidate's lane it was 24.5 ps the other way. Why the two sessions
  rank the registers differently was not traced; 1.2's lane read back within
  0.4 ps (`signoff/pending`, `runs/pixel-port.rst`). The 1.0 and 1.1
  hand-offs read back within 10 ps at both levels.
- No release has been cut from the tree built now; each release's commit still
  builds its layout with the pixel port as it was. In releases 1.0 to 1.2 the
  port takes a beat in the cycle after a frame's last, can hold a frame after
  its first beat, and can lose or wrongly complete a frame at a BIST request
  (`runs/pixel-port.rst`, Cause).
- In release 1.2, 19 of the lane's 363 macro-pin nets are tapped ahead of
  their last buffers, so those buffers are not observed; the tree built now
  observes all 363.
- The 1.1 top is not signed off: `trk_top_observe` is SIGNOFF OPEN for one
  tool item. Sign-off refuses a frozen start equal to the final layout, and
  the 1.1 top's DEF is 1.0's byte for byte, which `make observe-top-frozen`
  checks instead (`signoff/pending`). Every other check of that run passed.
  Tried again on 2026-12-26 with the same sign-off release (1.6d): the same
  refusal; a start given as the 1.0 top's database fails to load in sign-off.
  Tried once more on 2026-12-27 with the frozen check alone, and in the
  whole run of the layouts built with boundary diodes on 2026-12-28: the
  same refusal.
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
- In releases 1.0 and 1.1 as released, `ring_rst_n` keeps only 14 fF of
  headroom to the router's noise warning, because its route steps off its
  corridor at the pin (`runs/top-channel.rst`); the grade, and every top built
  now, route it straight down its corridor.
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
| `rtl/` | SystemVerilog, one module per file, frozen at release 1.0 but for the pixel port repair |
| `eco/` | release 1.1's RTL patch and the testbenches of its checks |
| `tb/` | testbench and scan shift testbench |
| `model/` | reference model and the case generator |
| `tests/` | generated cases, bad inputs of the own checks, planted faults |
| `constraints/` | SDC per level and mode |
| `flow/`, `scripts/` | layout stages, hand-off and own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and their records |
| `tools/` | tool commands, synthesis script, tool versions |
