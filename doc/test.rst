========================
Meiningen-TRK test note
========================

Meiningen-TRK is tested by full scan over 16 chains and by a March C- memory
BIST on its 20 SRAM macros. Both are reached through the block's IEEE 1149.1
TAP, which selects scan mode, starts BIST and reads its result. The boundary
register of the pad ring also hangs off the TAP. Its hookup, the timing of the
test ports and the constraints of the test modes are in the integration notes
(Meiningen-TRK integration notes, Boundary register and Modes and
constraints).

TAP
===

The instruction register is four bits. It captures 4'b0001 in Capture-IR and
loads IDCODE in Test-Logic-Reset. Instructions and data shift in at ``tdi``
least significant bit first, and ``tdo`` changes on the falling edge of
``tck``.

============  ======  ========================  ======  ==============================================
instruction   code    data register             length  effect
============  ======  ========================  ======  ==============================================
EXTEST        0000    boundary, in the pad      chip's  ``bsr_extest`` high, pads driven from the
                      ring                              boundary register
IDCODE        0001    IDCODE                    32      reads 32'h14D5_4001
SAMPLE        0010    boundary, in the pad      chip's  SAMPLE/PRELOAD
                      ring
SCAN_MODE     1000    BYPASS                    1       ``test_mode`` high while current
MBIST_RUN     1001    BYPASS                    1       Update-IR starts memory BIST
MBIST_STATUS  1010    STATUS                    21      ``{done, fail[19:0]}``, ``fail[0]`` first out
BYPASS        1111    BYPASS                    1       also selected by every other code
============  ======  ========================  ======  ==============================================

From Run-Test/Idle, with one ``tms`` value a rising edge of ``tck``, the two
scans below end in Run-Test/Idle again.

=================  ==============================================================
scan               ``tms`` sequence
=================  ==============================================================
IR scan            1, 1, 0, 0, then the four bits with 0, 0, 0, 1, then 1, 0
DR scan of n bits  1, 0, 0, then the n bits with 1 on the last only, then 1, 0
=================  ==============================================================

Scan
====

Every flip-flop of the block is a scan flip-flop except the 19 of the TAP
controller block ``u_tap.u_control``: the state register, the instruction
shift register, the instruction and its mode decode, the three boundary
strobes, and the ``tdo`` and ``tdo_en`` flip-flops. They hold SCAN_MODE while
the chains shift. The rest of the TAP (BYPASS, IDCODE, the status register, the
BIST run level and the done synchronizer) is on the chains, with its reset held
off in test mode.

==========  =================  ==================================================================
chains      ports              path
==========  =================  ==================================================================
0 to 11     3i to 3i + 2,      three chains through lane i alone, each ending in the lane's own
            for lane i         lockup latch
12 to 15    12 + i             a segment of lane i on its fourth scan port, the lane's latch, a
                               quarter of the spine's flip-flops, then a spine latch on ``clk``
                               (``u_scan_lockup0`` to ``u_scan_lockup3``)
==========  =================  ==================================================================

The flip-flops shift on ``scan_en`` gated by ``test_mode``, and the clock
gates of the lanes take the same net as their test enable, so every gated
clock runs during the shift. In test mode the core and ring resets come
straight from their pins, and the reset of the scanned ``tck`` flip-flops is
held inactive, so no shift pattern can reset logic.

SRAM input observation
----------------------

From release 1.1 each lane holds 19 observe flip-flops,
``<wrapper>.u_observe.parity_held[g]``, which take the parity of groups of
the macros' functional input pins on every clock (specification, Release
1.1). They are scan flip-flops, so a capture loads each group's parity and the
shift unloads it, and a stuck-at fault on any of the 363 macro-pin nets of a
lane, their repair buffers or the branches of ``bank_din`` flips its group's
bit whenever the other pins of the group are steady. Each was stitched into
the lane chain nearest to it, between two of its flip-flops, so that no wire
at the lane's scan pins changed. That put 16 on chain 2, which holds the read
capture registers beside the macros, and 3 on chain 0. The positions count
from the chain's scan input (0 is the first flip-flop) and are the same in
every lane; lane i's chain c is chain 3i + c of the block.

==========  ========  ==================================================================
lane chain  position  observe flip-flop
==========  ========  ==================================================================
0           282       ``u_p`` group 2
0           451, 473  ``u_p`` groups 0, 1
2           1         ``u_t`` group 3
2           23        ``u_t`` group 2
2           36        ``u_t`` group 1
2           58        ``u_t`` group 0
2           71        ``u_w2`` group 3
2           90        ``u_w2`` group 2
2           99        ``u_w2`` group 1
2           131       ``u_w2`` group 0
2           565       ``u_w0`` group 2
2           575       ``u_w0`` group 3
2           613       ``u_w1`` group 1
2           630       ``u_w1`` group 3
2           650       ``u_w1`` group 2
2           675       ``u_w1`` group 0
2           738       ``u_w0`` group 1
2           757       ``u_w0`` group 0
==========  ========  ==================================================================

The lane's chains are then 780, 776 and 792 flip-flops long, chain 3 stays at
387, and the block's 16 chains run from 765 to 792 against a mean of 778.4
(+1.75%). The positions are those of the chain trace of the capture
simulation on the ECO'd lane (``runs/eco-observe.rst``).

In the 133 MHz grade (releases 1.2 and 1.2.1) the observe flip-flops are
synthesized and placed with the rest, and the chains are stitched by
placement, so they sit where their place puts them. The lane's chains are 783, 783, 782 and 387 flip-
flops long, and the block's 16 run from 765 to 783 against a mean of 778.4
(+0.59%). The positions below are those of the grade's chain trace (``make
grade-observe-capture-sim``), the same for 1.2 and 1.2.1, whose route stage
alone differs; chain 3's positions count from the lane's own segment, which
comes first on block chain 12 + i.

==========  ===================  ==================================================================
lane chain  position             observe flip-flop
==========  ===================  ==================================================================
0           232, 251, 299        ``u_p`` groups 2, 1, 0
1           568                  ``u_t`` group 2
1           745, 746             ``u_w2`` group 3, ``u_w0`` group 3
1           751, 752             ``u_w1`` group 2, ``u_t`` group 3
1           759, 760, 761        ``u_w2`` group 2, ``u_w1`` group 3, ``u_t`` group 1
1           764, 769, 772        ``u_w2`` group 1, ``u_w0`` groups 2, 1
3           110, 113, 128        ``u_t`` group 0, ``u_w0`` group 0, ``u_w2`` group 0
3           171, 224             ``u_w1`` groups 0, 1
==========  ===================  ==================================================================

Chain plan
----------

With L scan flip-flops in a lane and T in the spine, chain 12 + i threads a
segment of S flip-flops of lane i, and the lane's other L - S form its three
chains. The chains come out equal when (L - S) / 3 = S + T / 4, which gives::

    S = (4L - 3T) / 16
    every chain = (4L + T) / 16

The segment was sized at the first synthesis (L = 2682, T = 1510) and is fixed
at 387 in the lane's placement script. The final top netlist has four more
spine flip-flops (T = 1514), which the spine chains absorb. The figures below
are the chain check's report on the final netlists of both levels.

===================================  ========================================
figure                               final netlists
===================================  ========================================
L, scan flip-flops a lane            2716
T, scan flip-flops in the spine      1514 (19 TAP flip-flops unscanned)
S, lane segment                      387
chains 0 to 11                       777 or 776, lane flip-flops alone
chains 12 and 13                     766 (387 in the lane, 379 in the spine)
chains 14 and 15                     765 (387 in the lane, 378 in the spine)
scan flip-flops in all               12,378
mean chain                           773.625
longest chain over the mean          0.44% (limit 5%)
===================================  ========================================

A chain that changes clock domain needs a lockup latch on the clock of the
launching flip-flop. The stitching walks each domain on its own, with the domain
of the chain-end latches (``clk``) last, so few latches are needed.

- Every lane chain leaves the lane through its own output latch, which
  is transparent while ``clk`` is low. The crossing from lane to spine in
  chains 12 to 15 uses that latch, and no latch is added at the lane edge.
- Chain 13 changes domain in the final netlist and takes the added latches
  (``clk``, ``ring_clk`` and ``tck`` flip-flops); in the first trial it was
  chain 12, with two latches:
  ``scan_lockup_12_0`` on ``ring_clk`` (from ``ring_clk`` to ``tck``
  flip-flops) and ``scan_lockup_12_1`` on ``tck`` (from ``tck`` to ``clk``).
- The trial found nine synchronizer first stages. No chain ends on one and no
  lockup latch follows one, because the crossing check would see the output of
  the stage leave the synchronizer. Where a first stage would stand before a
  latch, the stitching swaps it with the nearest earlier flip-flop of its
  domain.

Chains
------

The table gives every chain of the block as the final netlists hold it. The
lengths and latches are those of the stitch reports ``build/lane/chains.rpt``
(the lane's four chains, the same in every lane) and ``build/top/chains.rpt``
(the spine parts of chains 12 to 15) of the build of the closure runs
(``runs/release-1.0.rst``), and the chain check traced the same lengths. A
lane latch is ``g_chain[k].u_lockup.u_cell`` of that lane, where ``k`` is the
lane's scan port. Latches are listed in chain order, and each is transparent
while its clock is low.

=====  ===========================  =========================  ==========================================
chain  ports                        flip-flops                 lockup latches, clock
=====  ===========================  =========================  ==========================================
0      ``scan_in[0]``,              777                        ``u_lane0`` port 0, ``clk``
       ``scan_out[0]``
1      ``scan_in[1]``,              776                        ``u_lane0`` port 1, ``clk``
       ``scan_out[1]``
2      ``scan_in[2]``,              776                        ``u_lane0`` port 2, ``clk``
       ``scan_out[2]``
3      ``scan_in[3]``,              777                        ``u_lane1`` port 0, ``clk``
       ``scan_out[3]``
4      ``scan_in[4]``,              776                        ``u_lane1`` port 1, ``clk``
       ``scan_out[4]``
5      ``scan_in[5]``,              776                        ``u_lane1`` port 2, ``clk``
       ``scan_out[5]``
6      ``scan_in[6]``,              777                        ``u_lane2`` port 0, ``clk``
       ``scan_out[6]``
7      ``scan_in[7]``,              776                        ``u_lane2`` port 1, ``clk``
       ``scan_out[7]``
8      ``scan_in[8]``,              776                        ``u_lane2`` port 2, ``clk``
       ``scan_out[8]``
9      ``scan_in[9]``,              777                        ``u_lane3`` port 0, ``clk``
       ``scan_out[9]``
10     ``scan_in[10]``,             776                        ``u_lane3`` port 1, ``clk``
       ``scan_out[10]``
11     ``scan_in[11]``,             776                        ``u_lane3`` port 2, ``clk``
       ``scan_out[11]``
12     ``scan_in[12]``,             766: 387 in ``u_lane0``,   ``u_lane0`` port 3, ``clk``;
       ``scan_out[12]``             379 in the spine           ``u_scan_lockup0.u_cell``, ``clk``
13     ``scan_in[13]``,             766: 387 in ``u_lane1``,   ``u_lane1`` port 3, ``clk``;
       ``scan_out[13]``             379 in the spine           ``scan_lockup_13_0``, ``ring_clk``;
                                                               ``scan_lockup_13_1``, ``tck``;
                                                               ``u_scan_lockup1.u_cell``, ``clk``
14     ``scan_in[14]``,             765: 387 in ``u_lane2``,   ``u_lane2`` port 3, ``clk``;
       ``scan_out[14]``             378 in the spine           ``u_scan_lockup2.u_cell``, ``clk``
15     ``scan_in[15]``,             765: 387 in ``u_lane3``,   ``u_lane3`` port 3, ``clk``;
       ``scan_out[15]``             378 in the spine           ``u_scan_lockup3.u_cell``, ``clk``
=====  ===========================  =========================  ==========================================

The spine part of chain 13 runs through the ``ring_clk`` flip-flops first,
then the ``tck`` flip-flops and then the ``clk`` flip-flops, with an added
latch at each change. Every latch is the kit's ``sg13g2_dllrq_1``.

The figures will change as follows.

- Any new synthesis changes L or T. The segment is fixed at 387 in the lane
  placement script. With the lane as stitched, its chains stay at 776 and 777
  and the spine's are 387 + T / 4, which keeps the longest within 5% of the
  mean for T from 976 to 1768. Outside that range, or with a new L, the segment must be
  sized again and the lane stitched again.
- Which chain takes the domain changes, and so where the lockup latches go,
  follows from the placement of the top.
- The final lengths come from the stitch reports beside the final netlists
  (``build/lane/chains.rpt`` and ``build/top/chains.rpt``) and from the chain
  check of the shift simulation.

In the tree built now, with the repaired pixel port, T is 1,414, so chains 12
and 13 hold 741 flip-flops (354 in the spine) and chains 14 and 15 hold 740
(353), in every configuration. The lane chains stay as above: 777, 776 and
776 in 1.0, 780, 776 and 792 in the 1.1 lane, 783, 783 and 782 in the grade.
The longest chain is then 1.25% (1.0), 2.57% (1.1) and 1.41% (grade) over the
mean. The domain changes, and so the extra lockup latches, fall on chain 15
in 1.0 and 1.1 and on chain 14 in the grade (``runs/pixel-port.rst``; the
chain checks of its own checks).

Entering scan mode
------------------

1. Drive ``clk``, ``ring_clk`` and ``tck`` from one 25 MHz waveform.
2. Hold ``trst_n`` low for at least 200 ns and release it with ``tms`` high.
3. From Run-Test/Idle, load SCAN_MODE (1000) by an IR scan. ``test_mode`` rises
   on the falling edge of ``tck`` in Update-IR.
4. Release ``rst_n`` and ``ring_rst_n``, which in test mode reach the registers
   directly. Move them only while the clocks stand still.
5. Hold ``tms`` low from here on, so that the TAP stays in Run-Test/Idle with
   ``tdo_en`` low.
6. Shift with ``scan_en`` high. Capture with ``scan_en`` low, with the clocks
   pulsed at their functional periods for an at-speed capture. ``scan_en``
   moves only in a dead cycle (Shift and capture timing).
7. Leave scan mode by loading another instruction or by a TAP reset, either of
   which clears ``test_mode``.

Shift and capture timing
------------------------

The tester cycle is 40 ns in shift, with the three clocks rising together.
``scan_en`` changes only in a dead cycle, a tester cycle without a clock
pulse, both after the last shift cycle and before the first shift cycle of
the next pattern. An at-speed capture then gives ``clk`` two pulses 8.5 ns
apart (launch and capture) after the dead cycle, with ``ring_clk`` and
``tck`` held low.

The shift mode's constraints hold ``scan_en`` at 1, so its tree is timed by
the flat timing of the shift mode (``scripts/flat_timing.tcl``), which frees
it and sets it as an input of ``clk`` that changes at the start of a 40 ns
dead cycle. It reaches all 12,383 ``SCE`` pins (the scan flip-flops and the
clock gates' test enables).

=====================================  =========================
figure, slow corner                    flat timing, shift mode
=====================================  =========================
latest arrival after the change        10.301 ns
slack in a 40 ns dead cycle            +30.078 ns
=====================================  =========================

The figures are recorded in ``runs/release-1.0.rst``.

The tree was built for load and slew only, so it is slow, but one dead cycle
holds it three times over. ``make flat-timing-bad-enable`` runs the same
check with a 5 ns dead cycle, which must fail.

Shift simulation
----------------

``tools/shift_sim.sh`` shifts a random pattern through all 16 chains of the
top and lane netlists (by default ``build/top/final.v`` and
``build/lane/final.v``, or those given by ``--top`` and ``--lane``). It runs in
three steps.

1. The chain check (``scripts/check_scan.py``) traces every chain through both
   netlists and writes the chain lengths and the reset and ``test_mode`` nets
   that the testbench watches. It fails on an unscanned flip-flop, a scanned TAP
   controller flip-flop, a shift enable other than ``scan_en`` gated by
   ``test_mode``, a broken, forked, looping or inverting chain, a missing or
   wrongly clocked lockup latch at a clock change or lane edge, a chain that ends on a synchronizer first stage, a flip-flop on
   two chains or none, and a longest chain more than 5% over the mean. Its
   failure modes are tried on small netlists in ``tests/cases``
   (``scan_bad_cases.py``).
2. Where the stitch reports lie beside the netlists, their planned lengths must
   agree with the traced ones.
3. The testbench ``tb/trk_shift_tb.sv`` drives the three clocks from one 40 ns
   waveform, releases ``trst_n``, loads SCAN_MODE through the TAP, releases the
   core and ring resets and raises ``scan_en``. It then applies a random 16-bit
   word to ``scan_in`` every cycle for the longest chain plus 100 cycles, and
   samples ``scan_out`` 1 ns before each rising edge. The netlists run without
   timing.

The testbench asserts the following, and prints one result each (19 in all).

- Every chain returns the applied bits in order, exactly its length later.
- No reset pin of a scan flip-flop is asserted while the chains shift.
- ``test_mode`` at the lane pins stays high throughout.
- ``tdo_en`` stays low throughout.

``--seed`` changes the pattern. ``--break-chain N`` ties low the scan input of
the middle spine flip-flop of chain N in a copy of the top netlist, and passes
only if chain N then fails. On the final netlists of both levels the shift
simulation passes (19 passed, 0 failed): every chain returns its pattern after
exactly its length, no reset net is asserted, ``test_mode`` stays high and
``tdo_en`` stays low.

Capture simulation
------------------

Release 1.1 adds 19 parity flip-flops a lane (``u_observe.parity_held[g]`` in
each of the five wrappers), which register the parity of groups of the
macros' functional input pins and are read only through the chains. The
capture simulation checks them on the top's netlist of release 1.0 with four
copies of the observed lane. ``make observe-capture-sim`` (from
``flow/observe_shift.mk``) first runs the shift simulation above unchanged on
that pair, then ``tools/capture_sim.sh``, which runs in four steps.

1. The chain check and the stitch reports, as in the shift simulation. The
   observed lane's chains 0 and 2 are longer than in release 1.0, and the
   check accepts them only by its rule that the longest chain is at most 5%
   over the mean of the 16.
2. ``eco/observe/capture_table.py`` finds all 76 parity flip-flops on the
   traced chains and fails if one is missing or belongs to no group. For each
   it writes the chain, the position and the XOR of its group's pins, taken
   by hierarchical reference on the pins of ``u_macro`` in the wrapper. A
   group is a run of consecutive pins along the macro's edge:

   ==========  ======  =====================================================
   wrapper     groups  pins in edge order, least significant first
   ==========  ======  =====================================================
   512x64      4 x 19  ``A_DIN[0:31]``, ``A_ADDR[6]``, ``A_ADDR[7]``,
                       ``A_MEN``, ``A_ADDR[1]``, ``A_ADDR[0]``, ``A_WEN``,
                       ``A_REN``, ``A_ADDR[3]``, ``A_ADDR[2]``, ``A_ADDR[5]``,
                       ``A_ADDR[4]``, ``A_ADDR[8]``, ``A_DIN[32:63]``
   256x48      3        the same without ``A_ADDR[8]``, with ``A_DIN[0:23]``
                        before and ``A_DIN[24:47]`` after, in groups of 20,
                        20 and 19
   ==========  ======  =====================================================

3. The testbench ``eco/observe/tb/trk_capture_tb.sv`` enters scan mode as
   above and shifts for the longest chain plus 100 cycles. It then runs 16
   patterns. For each, ``scan_en`` falls in a dead cycle, ``clk`` gives one
   pulse with ``ring_clk`` and ``tck`` held low, and ``scan_en`` rises in a
   dead cycle. The group parities are sampled 1 ns before that rising edge.
   The unload of each pattern is the load of the next, and the last runs on
   for another 100 cycles.
4. Every parity flip-flop's unloaded bit must equal its group's parity.

The netlists run without timing, so a single pulse shows as much as the
at-speed pair would. Only the parity flip-flops are compared after capture,
because no other flip-flop's capture is modelled. A wrong group or a tree input
on the wrong pin changes a flip-flop's value in about half of the patterns,
which is why 16 are run.

The testbench prints one result each (23 in all).

- Every chain returns the applied bits in order, exactly its length later.
- No reset pin of a scan flip-flop is asserted, ``test_mode`` stays high and
  ``tdo_en`` stays low, from the first shift to the last, captures included.
- Each pattern has exactly one ``clk`` pulse and none of ``ring_clk`` or
  ``tck`` while ``scan_en`` is low.
- All 76 parity flip-flops are compared in every pattern.
- Every compared bit equals the parity, and no parity is unknown.
- Every parity flip-flop sees both values over the patterns, so a flip-flop
  stuck at one value cannot pass.

``make observe-capture-sim-bad`` breaks one parity flip-flop in copies of the
observed lane (``tests/cases/observe_bad_lane.py``) and passes only if that
flip-flop fails in all four lanes and nothing else does. It also shows that the
table refuses a chain file with a parity flip-flop missing, renamed or absent
altogether (``tests/cases/observe_table_cases.py``).

RTL bench
---------

The RTL has no scan flip-flops, which come in at layout. Each chain is only
its lockup latches, which are transparent while ``clk`` is low (one in the
lane for ports 0 to 11, the lane's and the spine's ``u_scan_lockup<i>`` for
port 12 + i). Two runs of ``tb/trk_tb.sv`` cover the test ports there.

- ``+test=tap`` ends with the scan path check. For 48 cycles a random word goes
  to ``scan_in`` just after each rising edge of ``clk``, with ``scan_en`` and
  ``test_mode`` low. Every ``scan_out`` bit must still show the previous word
  then (the latch holds while ``clk`` is high) and the new word 1 ns before the
  next rising edge. A stitched netlist shows scan flip-flops on ``scan_out``
  instead, so the check judges a lane as a whole: its three chains all follow
  ``scan_in`` or none does, and ports 12 + i of the lanes that follow must again
  all follow or none (the spine part is stitched with the spine). The run prints
  which chains followed. The kit's Verilog model of ``sg13g2_dllrq_1`` reads
  ``$setuphold`` delayed nets that Verilator leaves undriven, so in the
  Verilator build of the bench no chain follows and the check finds nothing to
  judge there. The four-state simulator and the sign-off bench, whose cell
  models are its own, see all 16 chains follow.
- ``+test=reset_core`` ends with a core reset in test mode. SCAN_MODE is
  loaded, three workload frames start, and in the second frame's beats (the
  lanes in the passes of the first) ``clk`` stops low, ``rst_n`` is held low for
  200 ns with no ``clk`` edge, and ``clk`` runs again, as a tester moves the
  resets in test mode. The first three workload results must then follow, and
  FRAME_COUNT read 3. It catches a lane register whose reset the gated
  datapath clock would otherwise cover in functional mode, where the core
  synchronizer always gives the reset two ``clk`` edges.

The pixel monitor (``tb/trk_tb_pixel.sv``) judges ``pix_tready`` in every run:
once a frame's first beat is taken it may be low for at most two cycles
before the frame's third beat and must be high from then to the 1024th, and
it must be low in the cycle after a 1024th beat. ``+test=framing`` also lets a
``pix_tuser`` cut a frame after ``TRACK_ENABLE`` was written clear, and the new
frame must go in whole, and offers a first beat in each cycle around the fall
of ``pix_tready`` after ``TRACK_ENABLE`` is written clear, in trials that repeat
cycle for cycle. ``+test=mbist`` loads MBIST_RUN as a frame's last four beats
and as its first eight are offered, at 13 offsets each from the same phase of
the clocks, and FRAME_ERRORS must count one error for a frame of which fewer
than 1024 beats were taken and none for one taken whole; at 8.5 and at 7.5 ns
the trials gave 3 whole, 16 partial and 7 unstarted frames
(``runs/pixel-port.rst``).

Memory BIST
===========

The BIST sequencer ``u_mbist`` in the spine drives the BIST ports of all 20
macros at once through one command register a lane, placed at the lane pins.
Each lane registers the command once more, without logic before the macro
pins, and compares its own reads.

March C-
--------

The March runs at 117.6 MHz with N = 512, one operation a cycle, on all-zero and
all-one words (64 bits in the banks, 48 bits in ``P``).

=======  =========  ==========  ======
element  order      operations  cycles
=======  =========  ==========  ======
0        up         w0          512
1        up         r0, w1      1024
2        up         r1, w0      1024
3        down       r0, w1      1024
4        down       r1, w0      1024
5        up         r0          512
=======  =========  ==========  ======

The six elements take 10N = 5,120 cycles, or 43.52 us. ``P`` has 256 words and
takes part only at addresses below 256, because the lane holds its
``A_BIST_MEN`` and its compare low while address bit 8 is set.

The sequencer states set ``A_BIST_EN`` and ``A_BIST_MEN`` as below. The macro
pins see every signal two register stages later, so the relations hold there
too. The lanes are idle and hold their functional ``A_MEN`` low while the BIST
enable is high, so ``A_MEN`` and ``A_BIST_MEN`` are both low for at least one
cycle on either side of every change of ``A_BIST_EN``.

============  ==========  ==============  ===============  ================================================
state         cycles      ``A_BIST_EN``   ``A_BIST_MEN``   action
============  ==========  ==============  ===============  ================================================
WAIT_IDLE     8 or more   0               0                pixel port and all lanes idle 8 cycles in a row
ENABLE_LOW    1           0               0                fail bits cleared
ENABLE_HIGH   1           1               0
MARCH         5120        1               1                elements 0 to 5
DISABLE_HIGH  1           1               0
DISABLE_LOW   1           0               0
DRAIN         32          0               0                last compares, then done set
============  ==========  ==============  ===============  ================================================

A read on the macro pins reaches the wrapper output two cycles later, and
the lane delays its compare flag and expected value to match. A mismatch sets
a sticky fail bit for that macro, which only ENABLE_LOW of the next run or a
core reset clears.

Running BIST through the TAP
----------------------------

1. Keep ``clk`` running and ``rst_n`` high. A core reset aborts BIST and clears
   done and the fail bits.
2. From Run-Test/Idle, load MBIST_RUN (1001) by an IR scan. Update-IR sets the
   run level of the TAP, and the core starts BIST on its rising edge after a
   two-stage synchronizer.
3. The sequencer stops the pixel port, which discards a partial frame, if any,
   and counts one frame error for it. The sequencer then waits until every lane has finished its frame and handed
   over its result. Back-pressure on ``trk_ready`` therefore delays BIST.
4. Load MBIST_STATUS (1010). Its Capture-IR clears the run level, at least three
   ``tck`` periods after Update-IR, which leaves ample time for the core
   synchronizer.
5. Poll by DR scans of 21 bits from Run-Test/Idle. While BIST runs, or before it
   has run, the register captures all zeros. Repeat until done (the last bit
   out) reads 1.
6. The fail bits are then stable. Every 0 is a pass. The same values can be read
   from the ring (BIST_FAIL_LO, BIST_FAIL_HI and STATUS bits 8 and 9).

MBIST_RUN while BIST runs is ignored, and a second run needs MBIST_RUN loaded
again. A TAP reset does not stop a running BIST. BIST clears every
template-valid flag, so the first frame after it loads the templates, and beats
are dropped until the next ``pix_tuser``.

The status register is ``{done, fail[19:0]}``, shifted out from bit 0. Fail bit
5 x lane + macro belongs to that macro of that lane.

=====  =====  =====  =====  =====  =====
lane   W0     W1     W2     T      P
=====  =====  =====  =====  =====  =====
0      0      1      2      3      4
1      5      6      7      8      9
2      10     11     12     13     14
3      15     16     17     18     19
=====  =====  =====  =====  =====  =====

Bit 20 is done.

Results
-------

The testbench run ``+test=mbist`` sends two frames, runs BIST through the TAP
as above and sends three frames after it. It was run on the RTL
(``tools/bench.sh``), where both simulators of the bench runner gave the same
figures, and on the final netlists of the top and its four lanes together
(``make gate-sim``, below).

================================================  ===================  =======================
figure                                            RTL                  final netlists
================================================  ===================  =======================
Update-IR of MBIST_RUN                            216,361 ns           216,361 ns
Capture-DR of the first MBIST_STATUS with done 1  267,737 ns           267,737 ns
interval                                          51.4 us              51.4 us
fail bits 19 to 0                                 all 0                all 0, asserted
done                                              1                    1, asserted
================================================  ===================  =======================

The interval contains the 5,120 March cycles (43.52 us) and also the
synchronizers, the wait for idle lanes, the drain and the polling interval.
The run also asserts the following.

- The interval is at least 10 x 512 ``clk`` periods.
- ``pix_tready`` stays low while BIST runs.
- No fail bit shows before done.
- The TAP and the ring read the same fail bits and done flag at the same time,
  and STATUS shows all lanes idle, no template valid and BIST done.
- The three frames after BIST match the reference model, the first of them a
  template load with a zero result.

The planted fault ``tests/faults/sram_read_bit.patch`` inverts bit 0 of every
BIST read of the tile buffer and leaves functional reads alone, so only the
March test can see it. With it, ``+test=mbist`` reads fail bits 20'h84210, the
four tile buffers, and fails. The sign-off configurations of both levels
require that run to fail with the patch.

The lane's whole sign-off run simulated every testbench run, ``+test=mbist``
among them, on the lane's synthesized and final netlists (in place of
``u_lane0`` in the RTL top) from three random starts and from all ones, and all
passed. The top's whole run did the same on the top's synthesized and final
netlists, in which the four lanes are simulated from their RTL.

``tools/gate_sim.sh`` (``make gate-sim``, part of the own checks) runs every
testbench run in the four-state simulator on the top's final netlist with all
four lanes as the lane's final netlist, with the kit's cell and SRAM models
and without timing. The figures in the last column are from its run in the
own checks of the closure build (``runs/release-1.0.rst``), where all
twelve runs passed, so ``+test=mbist``
shows all 20 macros passing March C- on the final netlists of the whole
block. Its log (``build/gatesim/mbist.log``) records the Update-IR and done
times, the interval and the pass. It does not print the fail bits or the done
flag, but the run passes only when MBIST_STATUS reads done 1 with all 20 fail
bits 0 and the ring reads the same. The times equal those of the RTL run to
the nanosecond, as expected of a simulation without timing.

With bit 0 of the tile buffer's BIST write data tied low in a copy of the lane
netlist (``make gate-sim-bad``), the same build's run fails with fail bits
20'h84210, the four tile buffers, as the planted RTL fault does.


Production test patterns
========================

No ATPG has been run on this block, and its stuck-at and transition fault
coverage are not measured. A production ATPG run on the final netlists of both
levels (``build/lane/final.v`` and ``build/top/final.v``, a lane's netlist for
each of the four instances) needs the set-up below.

==========================  ====================================================
item                        set-up
==========================  ====================================================
test-mode set-up            the SCAN_MODE load of Entering scan mode, as a
                            test set-up sequence through the TAP; afterwards
                            ``tms`` is held low and ``trst_n`` high
constants in test mode      ``test_mode`` high inside (from the TAP's decode
                            flop, ``u_tap.u_control.test_mode``), ``tms`` low,
                            ``trst_n`` high
scan enable                 ``scan_en``, active high; it reaches every scan
                            flip-flop and clock gate through one buffer tree
                            (Shift and capture timing)
chains                      16, ``scan_in[i]`` to ``scan_out[i]``, 765 to 777
                            flip-flops in release 1.0 and 765 to 792 in release
                            1.1, no inversion (Scan)
shift clocks                ``clk``, ``ring_clk`` and ``tck`` from one 25 MHz
                            waveform, rising edge; lockup latches at every
                            clock change and lane edge
capture clocks              ``clk`` at 117.6 MHz for an at-speed capture in the
                            core; ``ring_clk`` (40 ns) and ``tck`` (50 ns) in
                            captures of their own
cells off the chains        the 19 flip-flops of ``u_tap.u_control``, which hold
                            SCAN_MODE; the SRAM macros, tested by the March
                            test through their BIST ports
resets                      ``rst_n`` and ``ring_rst_n`` reach the registers
                            directly in test mode and may be used as
                            controllable inputs while the clocks stand still
==========================  ====================================================

Paths between ``clk``, ``ring_clk`` and ``tck`` end in synchronizers or in
handshake data, so a capture that pulses more than one of these clocks
should mask the receiving flip-flops. The ATPG tool should treat the SRAM
macros as black boxes with unknown outputs unless it models them.

What production test does not cover
-----------------------------------

- In release 1.0 the logic that reaches only the functional ports of the SRAM
  macros (data, address, enables) is observed by nothing in production. The
  March test drives the macros through their BIST ports, and the scan chains
  end at the macro inputs. Release 1.1 observes these 363 nets a lane through
  the parity groups above. Still untested there are the ``A_CLK`` pins,
  whose nets March C- tests because ``A_BIST_CLK`` shares them, the constant
  pins ``A_BM`` and
  ``A_DLY`` with their tie cells, which no group takes (a
  ``A_BM`` bit stuck low would mask functional writes only, which the March
  test through ``A_BIST_BM`` cannot see), the macros' own input stages behind
  the pins, and faults that come in pairs within one group, whose effects
  cancel in the parity. A single stuck-at fault on a macro-pin net is seen
  whenever a pattern sets the other pins of its group steady, which any ATPG
  pattern does, since scan flip-flops drive every one of them. The parity
  trees and flip-flops are proved against the patched RTL by sign-off's equiv
  and rtl checks of ``trk_lane_observe``; where each tree taps its net, on
  the pin's side of the last buffer, rests on the forced-net and capture
  simulations alone. In the 133 MHz grade (release 1.2.1) the route stage's
  check from the pins shows it as well: every one of the 363 pin nets a lane
  feeds its group's tree through a tap of its own, and no other group. On
  the build of a9bf705 from a clean clone (``runs/grade-133-taps.rst``) the
  check passed with 0 unobserved, 0 untapped and 0 stray pins, the
  forced-net simulation saw 363 of 363 nets at their flip-flops with none
  stray, and the capture simulation unloaded all 76 flip-flops; in release
  1.2 the forced-net simulation saw 344.
- The SRAM read data reach the scan flip-flops behind the macros only through
  the functional read ports, so their read paths are tested only as far as
  the March test's compare logic uses them.
- The 19 TAP controller flip-flops are tested by the TAP instructions
  themselves (IDCODE, BYPASS, the IR scan), not by the chains.


Mutants the bench does not catch
================================

The sign-off mutation check leaves these survivors in the closure runs
(``runs/release-1.0.rst``, numbers as drawn from the present RTL). For each,
the reason below argues that no output of the lane or of the block changes,
or says what a test would need.

===========  ===================================  ==========================================================
level, no.   mutant                               why no port sees it
===========  ===================================  ==========================================================
lane 23      ``p_addr[4]`` inverted               every functional access of ``P`` (writes and reads) uses
                                                  ``p_addr``, so the words are only permuted; each committed
                                                  frame writes all 256 words before any read, and BIST uses
                                                  its own address pins
lane 26      ``datapath_busy`` without butterfly  with three multipliers a pass issues in every cycle, so
             and writer busy                      the exponent's ``cycle_valid`` stays high from before the
                                                  tags drain to the cycle after the last result, which
                                                  covers the butterfly and the writer's pending word
lane 98      ``product_shift`` loaded at every    it is read only in the product pass, which always comes
             pass end                             straight after pass 9, whose end loads the right value
lane 115     fetch ``busy`` only ``fit_start``    the fetch starts with the update pass and ends within
                                                  about ten of its 1024 cycles, so ``running`` covers it
top 2        ``u_mbist.element`` cleared in       outside MARCH ``element`` reaches only
             every state but MARCH                ``bist_wdata``/``bist_expect``, which are then
                                                  ``second_operation``, 0 there; ENABLE_LOW clears it
                                                  before each MARCH anyway
top 17       lane 3 fit divider ``done`` high     the fit reads ``done`` only to load
             while busy                           ``fraction_magnitude``; the last load, in the same cycle
                                                  as before, has the final quotient, and OFFSET reads it
                                                  after that
top 27       centroid clock gate ``SCE`` stuck 0  every centroid datapath register is loaded only under a
                                                  condition that its gate enable already contains, so extra
                                                  clock edges in shift change nothing
top 92       ``frame_number[7]`` inverted         frame numbers leave the block nowhere; all four lanes get
                                                  the same number, so the centroid's agreement and order
                                                  checks see no difference
===========  ===================================  ==========================================================

The closure runs catch 28 of 30 mutants (18 of 20 in control logic) in the
lane and 27 of 30 (19 of 20) at the top. Earlier survivors are caught by the
scan path check of ``+test=tap`` (D of chain 0's lockup latch stuck at 0, and
lane 0's fourth lockup latch never open) and by the test-mode core reset of
``+test=reset_core`` (``rounded_valid`` not reset), described under RTL bench
above.

Top mutant 4, lane 3's ``cycle_bits[4]`` held at 0, survived the earlier
recorded runs. It is caught by the ``faint_load`` case, which
``+test=corners`` runs after ``exponents``. The mutant shortens a pass maximum below 32 whose bit of weight
16 is set. That maximum is ``mF`` of a faint tile or ``mT`` of a faint template,
and ``mT`` stays with the template for the frames after it. The product is
then scaled by a lower S, which the inverse passes' block exponents undo
only while nothing saturates and the extra low bits round as before.

- A product that reaches full scale saturates. In ``faint_load`` lane 3 loads
  a template with ``mT`` = 16 and keeps it frozen, the mutant takes its
  length as 0 instead of 5, and a bright tile against it saturates the
  product at S = 0 instead of S = 5. The lane peak falls from 63 to 8, and
  results 1 to 3 change.
- Without saturation the surface is still rounded differently, because the
  lower S keeps low bits of the product and the inverse passes shift at other
  stages. The fit's quotients and the lane peak can then change by a few LSB.
  Where the peak index changes, the template is aligned by another shift and
  keeps it.

In the model the ``exponents`` case still gives the same results under this
change. ``tests/faults/lane3_exponent_bit4.patch`` applies the mutant to
lane 3 alone, and with it ``+test=corners`` fails at result 1 of
``faint_load`` in both simulators of the bench runner, with exactly the
result that the model gives when it drops bit 4 from lane 3's pass maxima
(``Tracker`` in ``model/trk_model.py`` takes the bits to drop, a lane at a
time).

Not yet done
============

- No ATPG has been run, so no stuck-at or transition fault coverage is
  measured and no tester patterns exist.
