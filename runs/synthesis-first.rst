======================
First full synthesis
======================

The first synthesis of the complete RTL sized the lane, chose the multiplier
count and fixed the scan segment. Both levels were synthesized at full size
at the slow corner (1.08 V, 125 C) against the 8.5 ns clock, the lane alone and
the top with the lanes as black boxes.

Multiplier count
================

The lane was synthesized at each allowed value of ``MULTIPLIERS`` and run
through the top-level testbench's workload, which prints the frame interval.

===========  ===========  ============  ========================
multipliers  lane cells   frame cycles  synthesis estimate
===========  ===========  ============  ========================
2            16,160       24,870        meets 8.5 ns
3            17,510       12,579        meets 8.5 ns, 0.10 ns spare
4            17,982       12,557        meets 8.5 ns
===========  ===========  ============  ========================

The throughput target of 13,000 cycles a frame rules out two multipliers.
Three and four give the same schedule within 22 cycles, and three is 472
cells smaller and nearer the planned 17,000, so we keep ``MULTIPLIERS = 3``.

Cell and flip-flop counts
=========================

=====  ========  ==========  ==============================  =========================
level  cells     flip-flops  standard-cell area              notes
=====  ========  ==========  ==============================  =========================
lane   18,664    2,682       277,744 um2 (949,004 with RAM)  4 lockups, 1 clock gate
top    6,274     1,529       118,582 um2                     lanes as black boxes
=====  ========  ==========  ==============================  =========================

The lane's count includes the registers that ``set_register_policy keep``
holds, about 5% more than a merged netlist. Four placed lanes and the spine
come to about 81,000 cells before the tree and repair buffers.

Scan sizing
===========

Every flip-flop of the lane is scanned (L = 2,682). The top has 1,529, of
which the 19 in the TAP controller, instruction register, mode decode, strobes
and ``tdo`` flip-flops stay off the chains, so T = 1,510. The segment that each
top chain threads through its lane is (4L - 3T) / 16 = 387 flip-flops, and every
chain comes to (4L + T) / 16 = 764.9. The lane's placement script takes the
segment as a constant from these counts.

What was not checked
====================

The synthesis estimate uses fan-out wire loads before placement, so its slack
figures only rank the paths. The top's estimate missed 8.5 ns by 0.42 ns on
``rst_n`` into the lanes, because the lanes had no timing view yet.
