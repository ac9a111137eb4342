==========================
Top route and sign-off
==========================

The top was taken from placement through its clock tree, routing and the GDS
merge with the lanes' GDS, and the sign-off command ran on it whole.

Clock tree
==========

The lanes' clock pins were taken off ``clk`` before the tree was built, and
the spine's tree was then held back by a delay line until it matched the lane
register arrival: the lane pin's arrival plus the lane Liberty's clock-tree
delay. The ring and test clocks were held back to the spine's mean too,
because scan shift drives all three from one tester waveform and failed hold
by up to 0.6 ns without it.

=======================  ===========================  ==========================
clock                    slow corner (ns)             fast corner (ns)
=======================  ===========================  ==========================
spine registers, mean    2.406                        1.059
lane clock pins          0.694, 0.756, 0.855, 0.849   0.333, 0.356, 0.399, 0.395
lane registers           2.398 to 2.544               1.142 to 1.204
ring_clk, tck            2.302, 2.208                 0.973, 0.952
=======================  ===========================  ==========================

First whole run
===============

The whole run (build/top_signoff, 105 min) met setup (+1.060 ns) and hold
(+0.086 ns) in every mode, with 0.107% IR drop, and failed on:

- routing: 1,321 router markers (1,239 shorts, 82 spacing) where top wires
  met the lane abstract. The abstract was written with bloated obstructions
  that covered every lane pin and reached 0.63 um past the outline, so no
  wire could reach a pin cleanly.
- drc: the kit's extra rules ran on one core and were stopped after 40
  minutes. The main deck reported 19,456 ``metal1_pin_Offgrid`` markers, every
  one inside the kit SRAM instances of the lanes.
- lvs and levels: the lane had no passing run of its own yet.
- record: no row yet.

Fix
===

The lane abstract is now written with edge detail instead of bloated
obstructions (the lane's GDS is unchanged), and the lane has since passed its
own whole run. The top's first global placement runs by wire length, because
the timing-driven pass had buffered the scan outputs with inverter pairs that
the stitching could not follow.

==========================  =================  =================
figure                      first whole run    rebuilt top
==========================  =================  =================
router markers              1,321              0
antenna violations          0                  0
setup WNS, slow (flow)      +0.689 ns          +0.689 ns
hold WNS, fast (flow)       +0.074 ns          +0.074 ns
global-route overflow       0                  0
lane diodes                 707                710
==========================  =================  =================

Flat timing of the two levels together, with each copy's parasitics, passed in
all five modes on a trial build with the edge-detailed abstract: worst setup
+0.652 ns and hold +0.027 ns (at ``pix_tdata``, fast corner). The pixel
input's hold margin is the thinnest figure of the design.

The ``metal1_pin_Offgrid`` markers lie in all four lanes alike, mirrored or
not, and their count is exactly the off-grid Metal1 pin shapes of the kit's own
SRAM layouts: 1,024 in each 512x64 and 768 in each 256x48, times 16 and 4
instances, 19,456 in all, every one inside an SRAM outline
(``make check-sram-offgrid``). The lane's own run treats the same SRAMs as
black boxes and passes, so the top's DRC reads kit macros flat once they sit
inside a hardened block. The rebuilt top has not had a whole run.
