===================
Lane placement
===================

The lane was floorplanned from its counted area, swapped to scan flip-flops,
given its grid and placed with timing-driven global placement, on the
synthesized netlist of the first full synthesis.

Outline
=======

The floorplan stage derives the outline from the netlist. The cell area is
337,988 um2, counting each flip-flop at its scan twin's area (+38,900 um2) and
about 2,900 tie cells (21,300 um2), and the macros add 671,260 um2. At 53% the
core is 1,904,241 um2, which at 1.6:1 gives 1745.76 x 1092.42 um (289 rows),
52.9% utilization and an aspect ratio of 1.598. The north band is 170 um, the
south band 539.7 um and the central gap 176.8 um, below the planned 200 um
because the banks are 784.48 um wide.

Capture registers
=================

The capture registers of each macro are held to a strip along its pin edge.
With a strip of four rows, placement was unstable: the worst setup slack
swung from +0.33 to -1.18 ns across placer seeds, always on butterfly paths
that had to climb out of a packed strip. With eight rows, four seeds gave
+0.04 to +0.61 ns, and we keep eight.

The central gap carries every bus of the north row. Limiting cell density in
the gap to 40% brought a trial global route down from over a thousand
overflowing edges to about 55, with moderate layer adjustments (0.3 on Metal2
and Metal3).

Results
=======

=================================  ===========  ===================
figure                             first run    with scan stitching
=================================  ===========  ===================
setup WNS, slow corner             +0.125 ns    +0.245 ns
setup TNS                          0            0
hold WNS, slow / fast (no tree)    -0.689 ns /  -0.695 ns /
                                   -0.286 ns    -0.288 ns
placer overflow                    0.092        -
utilization after placement        54%          54%
=================================  ===========  ===================

Slack is at the slow corner with ideal clocks, 5% derates and 0.255 ns of
setup uncertainty. The worst setup paths were the ``rst_n`` recovery tree and
the SRAM read to capture register, then the complex multiplier at 36 to 37
cells deep. The hold misses are BIST data into the tile buffer's macro before
the clock tree, which the early SRAM clock and hold repair address at the
tree stage. The second column is the run with the chains stitched after global
placement (stitch report: chains of 765, 765, 765 and a segment of 387).
