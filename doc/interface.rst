========================
Meiningen-TRK interfaces
========================

This note gives what is seen at the ports of ``trk_top`` and ``trk_lane``, the
register ring's packets and registers, and the TAP's instructions and data
registers. Arithmetic and the frame schedule are in the specification
(Meiningen-TRK specification). No port accepts a transfer while the logic
behind it is in reset.

Top ports
=========

All data ports are sampled and launched on the rising edge of their clock,
except ``tdo`` and ``tdo_en``, which change on the falling edge of ``tck``.

=====================  ===  =====  ========  =================================================
port                   dir  width  clock     use
=====================  ===  =====  ========  =================================================
clk                    in   1      -         core clock, 117.6 MHz
rst_n                  in   1      async     core reset, active low
pix_tdata              in   48     clk       four 12-bit pixels, lowest column in [11:0]
pix_tuser              in   1      clk       first beat of a frame
pix_tvalid             in   1      clk       AXI4-Stream valid
pix_tready             out  1      clk       AXI4-Stream ready, from a register
trk_data               out  64     clk       {dx[19:0], dy[19:0], confidence[23:0]}
trk_valid              out  1      clk       result valid
trk_ready              in   1      clk       result taken when valid and ready are high
ring_clk               in   1      -         register ring clock, 25 MHz
ring_rst_n             in   1      async     ring reset, active low
ring_in_data           in   8      ring_clk  packet byte from the previous node
ring_in_valid          in   1      ring_clk  byte valid
ring_out_data          out  8      ring_clk  packet byte to the next node
ring_out_valid         out  1      ring_clk  byte valid
tck                    in   1      -         test clock, 20 MHz
tms                    in   1      tck       test mode select
tdi                    in   1      tck       test data in
tdo                    out  1      tck fall  test data out
tdo_en                 out  1      tck fall  high in Shift-IR and Shift-DR
trst_n                 in   1      async     TAP reset, active low
bsr_tdi                out  1      tck       serial data to the pad ring's first boundary cell
bsr_tdo                in   1      tck       serial data from its last cell
bsr_capture            out  1      tck       Capture-DR with SAMPLE/PRELOAD or EXTEST
bsr_shift              out  1      tck       Shift-DR with SAMPLE/PRELOAD or EXTEST
bsr_update             out  1      tck       Update-DR with SAMPLE/PRELOAD or EXTEST
bsr_extest             out  1      tck       EXTEST is the current instruction
scan_en                in   1      -         scan shift enable, acts only in test mode
scan_in                in   16     -         scan chain inputs
scan_out               out  16     -         scan chain outputs
=====================  ===  =====  ========  =================================================

Pins: pixels, ``clk`` and ``rst_n`` on the west edge; ``trk_`` on the east
edge; the ring on the north edge; TAP, boundary register and scan on the
south edge.

Pixel stream
------------

A beat transfers when ``pix_tvalid`` and ``pix_tready`` are both high.
``pix_tready`` is low during core reset and until the settings have arrived
after it. Between frames it is high only while all four tile buffers are free,
``TRACK_ENABLE`` is set and memory BIST is neither pending nor running. Within
a frame it stays high, unless memory BIST is requested, which discards the
partial frame. After a frame's first beat, ``pix_tready`` can be low for at
most two cycles before the frame's third beat, and it is high from then to the
1024th beat unless memory BIST is requested. Framing rules are in the
specification (Errors and special cases). ``pix_tvalid`` may drop at any beat.

Tracking output
---------------

``trk_valid`` rises with a new result and stays high with ``trk_data`` stable
until a cycle with ``trk_ready`` high. One result is sent per committed frame,
in frame order. ``dx`` and ``dy`` are signed, in 1/256 pixel; ``confidence``
is unsigned.

Register ring
=============

The ring is a daisy chain of nodes on ``ring_clk``. A packet is four
consecutive bytes with ``ring_in_valid`` high:

====  ===========================================================
byte  content
====  ===========================================================
0     header: [7:4] node address, [3] write, [2] served, [1:0] zero
1     register address
2     data[15:8]
3     data[7:0]
====  ===========================================================

A cycle with ``ring_in_valid`` low ends a packet early. Such a fragment acts
on nothing and is forwarded with its bytes unchanged, except that a header
naming node 3 that is followed by at least one more byte leaves with its
served bit set, because it leaves before the node can know that the packet
will be cut short. Read data replaces the data bytes only once the fourth byte
has arrived, and a write needs the complete packet. Packets may follow each other
without a gap. This node's address is 4'h3.

A byte that the node samples at a rising edge of ``ring_clk`` is driven on
``ring_out_data``, with its valid, from the next rising edge, so the next node
samples it two edges after this one did. A complete packet whose header names
node 3 and whose served bit is clear is served: a write loads the register
with the data bytes, a read replaces the data bytes with the register's value,
and in both cases the served bit is set in the forwarded header. Any other
packet passes unchanged. A write to a read-only or unused address changes
nothing, and a read of an unused address returns zero; both are still marked
served.

During ring reset ``ring_out_valid`` is low and input bytes are dropped. The
node leaves reset two ``ring_clk`` edges after ``ring_rst_n`` rises, through
its synchronizer; bytes arriving before then are dropped, and framing starts
at the next valid byte.

Registers
---------

=======  ===============  ====  ========  ======================================================
address  name             type  reset     content
=======  ===============  ====  ========  ======================================================
0x00     ID               RO    16'h4D54  block identifier
0x01     CONTROL          RW    16'h0031  [0] TRACK_ENABLE, [1] TEMPLATE_FREEZE, [6:4] GAIN_K
0x02     SCRATCH          RW    16'h0000  no effect on the design
0x03     STATUS           RO    -         [3:0] lane idle, [7:4] template valid, [8] BIST done,
                                          [9] any BIST fail, [10] core settings loaded,
                                          [15:11] zero
0x04     FRAME_COUNT      RO    16'h0000  results sent on ``trk_``, modulo 2**16
0x05     FRAME_ERRORS     RO    16'h0000  frame errors, saturating at 16'hFFFF
0x06     BIST_FAIL_LO     RO    16'h0000  per-macro fail bits [15:0]
0x07     BIST_FAIL_HI     RO    16'h0000  [3:0] fail bits [19:16], [4] BIST done, [15:5] zero
=======  ===============  ====  ========  ======================================================

Unwritable bits of CONTROL read zero. Fail bit ``5 * lane + m`` belongs to
macro ``m`` of that lane (0 ``W0``, 1 ``W1``, 2 ``W2``, 3 ``T``, 4 ``P``). The
counters, fail bits and status are core values; the ring reads the copy that
the status handshake last delivered, which is at most 16 ``ring_clk`` cycles
old when the read's fourth byte arrives. They read zero while the core is in
reset.

Writes and the core
-------------------

CONTROL is held in the ring domain and copied to the core continuously. A
write takes effect in the core within eight ``ring_clk`` cycles after the last
byte of the write. A write during core reset is kept, and the core receives it
after its reset ends, before ``pix_tready`` can rise. ``GAIN_K`` and
``TEMPLATE_FREEZE`` are taken by each lane at the start of a frame, so a frame
runs with one setting. ``TRACK_ENABLE`` cleared stops new frames at a frame
boundary; a frame in progress is completed.

TAP
===

The TAP follows IEEE Std 1149.1 (the reference document, Practical
applications of IEEE 1149.1 TAP and boundary scan, sections on the TAP
controller, the instruction register and the test instructions). The
controller has the 16 standard states and ``trst_n``, whose low level clears
``tdo_en`` at once. The instruction
register is four bits, captures 4'b0001 in Capture-IR, and loads IDCODE in
Test-Logic-Reset. Data and instructions shift in at ``tdi`` least significant
bit first.

============  ======  ==================  ==========================================
instruction   code    data register       effect
============  ======  ==================  ==========================================
EXTEST        0000    boundary register   ``bsr_extest`` high
IDCODE        0001    IDCODE, 32 bits     reads 32'h14D5_4001
SAMPLE        0010    boundary register   SAMPLE/PRELOAD
SCAN_MODE     1000    BYPASS              ``test_mode`` high while this is current
MBIST_RUN     1001    BYPASS              Update-IR starts memory BIST
MBIST_STATUS  1010    STATUS, 21 bits     {done, fail[19:0]}, fail[0] nearest ``tdo``
BYPASS        1111    BYPASS, 1 bit       all other codes too
============  ======  ==================  ==========================================

With SAMPLE or EXTEST current, ``bsr_tdi`` follows ``tdi``, ``tdo`` shifts out
``bsr_tdo``, and ``bsr_capture``, ``bsr_shift`` and ``bsr_update`` are high in
Capture-DR, Shift-DR and Update-DR. They are low with any other instruction.

MBIST_STATUS captures the done flag, synchronized to ``tck``, and the fail
bits, which are stable once done is set. While BIST is running or has not
run, it captures done 0 and all fail bits 0. Reading it from the TAP and
reading BIST_FAIL from the ring at the same time is allowed; both give the
same values.

MBIST_RUN crosses to the core as a level, set at Update-IR and cleared at the
next Capture-IR or Test-Logic-Reset, and BIST starts on its rising edge in the
core. The pixel port can still take beats up to the fifth rising edge of
``clk`` after the rising edge of ``tck`` that ends Update-IR, and none after
it. A new run clears done within four ``clk`` cycles after that edge. A run
level that is still high when a core reset ends starts no run, so MBIST_RUN
must be loaded again. A level rather than a toggle is used because a toggle
cleared by ``trst_n`` would look like a new request. MBIST_RUN while BIST is
running is ignored. MBIST_RUN during a frame stops the pixel port, discards
the partial frame, and waits for every lane to finish its frame and hand over
its result, so back-pressure on ``trk_ready`` delays BIST. A core reset aborts
BIST, clears done and the fail bits. BIST clears every template-valid flag.

Lane ports
==========

Every lane input is registered in the lane before it reaches logic or a macro
pin, and every lane output comes from a lane register. The exceptions are
``rst_n``, which comes from the spine's synchronizer, and the test inputs
``scan_en``, ``scan_in`` and ``test_mode``, which are static during functional
operation.

===============  ===  =====  ============================================================
port             dir  width  use
===============  ===  =====  ============================================================
clk              in   1      core clock
rst_n            in   1      core reset from the spine's synchronizer
pix_valid        in   1      tile buffer write
pix_addr         in   8      word address, ``(row % 32) * 8 + group``
pix_data         in   48     four pixels, lowest column in [11:0]
pix_commit       in   1      one-cycle pulse after a frame's last write
pix_frame        in   8      frame number, valid with ``pix_commit``
res_valid        out  1      result valid
res_ready        in   1      result taken
res_frame        out  8      frame number
res_dx           out  16     offset in 1/256 pixel, signed
res_dy           out  16     offset in 1/256 pixel, signed
res_peak         out  24     peak at the common scale
cfg_gain         in   3      ``GAIN_K``
cfg_freeze       in   1      ``TEMPLATE_FREEZE``
sts_idle         out  1      no frame running or waiting, result register empty
sts_tile_free    out  1      tile buffer holds no unread tile
sts_template     out  1      template valid
bist_en          in   1      drives every macro's ``A_BIST_EN``
bist_men         in   1      ``A_BIST_MEN`` (``P`` also needs address bit 8 low)
bist_wen         in   1      ``A_BIST_WEN``
bist_ren         in   1      ``A_BIST_REN``
bist_addr        in   9      ``A_BIST_ADDR``
bist_wdata       in   1      write word all zeros (0) or all ones (1)
bist_check       in   1      compare this read
bist_expect      in   1      expected word all zeros (0) or all ones (1)
bist_clear       in   1      clear the fail bits
bist_fail        out  5      sticky fail bits: W0, W1, W2, T, P
scan_en          in   1      scan shift enable
test_mode        in   1      scan test mode
scan_in          in   4      chains 0 to 2 of the lane and the top chain's segment
scan_out         out  4      likewise
===============  ===  =====  ============================================================

A ``pix_commit`` is only sent while ``sts_tile_free`` is high.

Because ``res_ready`` is registered in the lane like every other input, the
result handshake acts one cycle late. A result is taken in a cycle in which
``res_valid`` and ``res_ready`` are both high, and ``res_valid`` falls two
cycles later. The spine therefore holds ``res_ready`` high while its slot for that lane
is empty, and low for at least one cycle after each transfer, so that no
result is taken twice. The BIST
command is a broadcast from the spine: the lane applies each command to its
macros a fixed number of cycles after it arrives, and compares the read data
when ``bist_check`` is high in the cycle of the read.
