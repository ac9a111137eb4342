===========================
Meiningen-TRK specification
===========================

Meiningen-TRK is the fine-tracking correlator of the pointing ASIC. It takes a
64x64-pixel region of interest as an AXI4-Stream, splits it into four 32x32
tiles, correlates each tile against a running template of that tile in the
frequency domain, and reports one tracking error per frame: the offset of the
scene against the template in 1/256 pixel and a confidence. It is built in IHP
SG13G2 for a core clock of 117.6 MHz (8.5 ns).

The block has two levels. ``trk_lane`` is one correlation lane, hardened once
and placed four times. ``trk_top`` holds the spine logic (pixel port,
centroid, register ring node, memory BIST sequencer, TAP) and the four lanes
``u_lane0`` (north-west tile), ``u_lane1`` (north-east), ``u_lane2``
(south-west) and ``u_lane3`` (south-east). Ports and registers are in
the interface document (Meiningen-TRK interfaces).

Normal operation
================

A frame is 1024 beats of four 12-bit pixels, in raster order: 16 beats a row,
64 rows. Beat ``n`` holds row ``n / 16`` and columns ``4 * (n % 16)`` to
``4 * (n % 16) + 3``, the lowest column in ``pix_tdata[11:0]``. ``pix_tuser``
marks the first beat. The beat goes to lane
``2 * (row >= 32) + (n % 16 >= 8)`` and is written at word
``(row % 32) * 8 + (n % 8)`` of that lane's tile buffer ``P``.

The pixel port accepts a frame's first beat only when all four tile buffers
are free, the settings have arrived from the register ring after the last
reset, ``TRACK_ENABLE`` is set and memory BIST is neither pending nor running.
From then on it takes the frame as the interface note bounds ``pix_tready``
(Pixel stream). On the 1024th beat the frame is committed: every lane receives
the commit with the frame number (8 bits, counting committed frames from 0
after core reset) and marks its tile buffer as holding an unread tile. A lane
starts a frame when it holds a committed tile, its last result has been taken
and it is not in BIST. Its tile buffer is free again once the frame's first
pass has read it.

Each lane then runs the schedule below on one complex multiplier. The centroid
takes the four lane results of one frame and drives one tracking result on the
``trk_`` port.

Frame schedule
--------------

============================================  ========  ======
step                                          passes    cycles
============================================  ========  ======
forward 2D FFT, rows then columns             10 x 512  5120
product with the conjugate template           1 x 1024  1024
inverse 2D FFT, peak search in its last pass  10 x 512  5120
template update, parabolic fit beside it      1 x 1024  1024
============================================  ========  ======

Each pass boundary takes at most 16 cycles (pipeline drain and the block
exponent decision), 23 boundaries in all, so a frame takes at most
12,288 + 368 = 12,656 cycles at ``MULTIPLIERS`` of 3 or 4. The throughput
target is one frame every 13,000 cycles, measured by the testbench's
sustained run. With ``MULTIPLIERS = 2`` every product takes two cycles and a
frame takes at most 2 x 12,288 + 368 = 24,944 cycles.

Memories
--------

Each lane has five single-port macros, each behind a wrapper with its capture
register. ``A_DLY`` is tied high.

====  ===============================  =========================================
name  macro                            use
====  ===============================  =========================================
W0    RM_IHPSG13_1P_512x64_c2_bm_bist  working bank
W1    RM_IHPSG13_1P_512x64_c2_bm_bist  working bank
W2    RM_IHPSG13_1P_512x64_c2_bm_bist  working bank, holds F until the update
T     RM_IHPSG13_1P_512x64_c2_bm_bist  template spectrum
P     RM_IHPSG13_1P_256x48_c2_bm_bist  tile buffer, four pixels a word
====  ===============================  =========================================

A 64-bit word holds two complex points, each as 16-bit I (real) and Q
(imaginary) in two's complement. The word layout and the order of points in
the working banks are free to the implementation; the arithmetic below is not.
The forward transform ping-pongs between two banks and ends in ``W2``, which
holds F until the template update. The product and the inverse transform
ping-pong between ``W0`` and ``W1``; the bank that the last inverse pass
writes holds the correlation surface for the fit.

Arithmetic
==========

Every result below is bit-exact; the reference model in ``model/`` computes
exactly this. Notation: ``>>`` is an arithmetic shift right (floor),
``sat16(x)`` clamps to [-32768, 32767], ``rnd(x, s)`` is
``(x + 2**(s-1)) >> s`` for ``s > 0`` and ``x`` for ``s = 0``.
``bitrev(k)`` reverses the five bits of ``k``.

Twiddle table
-------------

Thirty-two entries, ``W[n] = exp(-j 2 pi n / 32)`` in Q2.14 (1.0 is 16384)::

    Wr[n] = floor(16384 * cos(2 pi n / 32) + 0.5)
    Wi[n] = floor(-16384 * sin(2 pi n / 32) + 0.5)

A complex product with a table entry is ``(a * W)`` with 33-bit real and
imaginary sums, before any rounding. The conjugate entry negates ``Wi``.

Input
-----

The lane removes the mean of its tile before the forward transform. With
``sum`` the sum of the 1024 pixels of the tile as written to the tile buffer,
the mean is rounded to the nearest integer, a half rounding up::

    m = (sum + 512) >> 10                                   (0 to 4095)

Pixel ``p`` (12 bits, unsigned) then enters the first forward pass as the
complex point ``(8 * (p - m), 0)``. The real part is a signed 16-bit value
from -32,760 to 32,760, and the imaginary part is 0.

Without this step a bright background sets the block exponents through its DC
term, and the product's rounding removes the detail of the scene. A sigma-2
spot of 1000 counts on a 1000-count background then reads an offset of 0 for
moves of up to 1 pixel. With the mean removed, F keeps a DC term of a few LSB
from the rounding of ``m``, so the surface and the lane peak (and with them
the confidence) measure the contrast of the tile about its mean, not its
brightness.

Forward transform
-----------------

Each 32-point transform is radix-2 decimation in frequency, natural order in,
bit-reversed order out. Stage ``s`` = 0 to 4 has half span ``h = 16 >> s``.
For every ``i`` with ``(i & h) == 0``, ``j = i % h``, ``a = x[i]`` and
``b = x[i + h]``::

    x'[i]     = sat16((a + b + 1) >> 1)                       (I and Q apart)
    x'[i + h] = sat16(rnd((a - b) * W[j << s], 15))

The 2D transform runs the five row stages on every row (index along a row is
the column), then the five column stages on every column. The forward scaling
is fixed at 1/2 a stage, 1/1024 in all, so F and the template keep one scale
from frame to frame. At the end, position (row ``r``, column ``c``) holds
frequency ``v = bitrev(r)``, ``u = bitrev(c)``.

During the last forward pass the lane records ``mF``, the largest of
``|I|`` and ``|Q|`` over all 1024 outputs.

Product
-------

With the template valid, each point is ``P = F * conj(T)``::

    Pr = Fr * Tr + Fi * Ti
    Pi = Fi * Tr - Fr * Ti

With the template not valid (after core reset or memory BIST), ``F`` stands in
for ``T``, and the template memory is not read. The product is normalized by
a block exponent ``S`` known before the pass: with ``len(m)`` the bit length of
``m`` (``len(0) = 0``) and ``mT`` the largest component of the template
(recorded when it was written), ``S = len(mF) + len(mT) - 14``, or
``len(mF) + len(mF) - 14`` with the template not valid. Then both components
are ``sat16(rnd(Pr, S))`` for ``S > 0`` and ``sat16(Pr << -S)`` for
``S <= 0``. Since ``|Pr| < 2 ** (len(mF) + len(mT) + 1)``, the result uses the
16-bit range without overflowing.

Inverse transform
-----------------

Each 32-point transform is radix-2 decimation in time, bit-reversed order in,
natural order out, with conjugate twiddles. Stage ``s`` = 0 to 4 has half span
``h = 1 << s``. For every ``i`` with ``(i & h) == 0`` and ``j = i % h``::

    t         = rnd(x[i + h] * conj(W[j << (4 - s)]), 14)      (no saturation)
    x'[i]     = sat16(rnd(x[i] + t, e))
    x'[i + h] = sat16(rnd(x[i] - t, e))

The 2D inverse runs the five column stages on every column, then the five row
stages on every row, so that the surface comes out in natural order. The shift
``e`` of each pass is a block exponent chosen at the pass boundary from ``m``,
the largest ``|I|`` or ``|Q|`` among the pass's inputs (for the first pass,
the product's outputs; otherwise the previous pass's outputs)::

    e = 2 if m >= 16384, 1 if m >= 8192, else 0

A butterfly grows a component by at most 1 + sqrt(2), so no output exceeds
19,776 and the saturation never acts on a valid input. The exponent of the
surface is ``E = S + e0 + ... + e9``.

Correlation value and peak search
---------------------------------

The correlation value of a point is its real part, sign-extended to 24 bits.
The last inverse pass delivers two values a cycle. A pipeline stage keeps the
larger of the pair with its index, and a single-cycle 24-bit compare and select
then takes one candidate a cycle against the running maximum. The index is
``32 * row + column`` in natural order. Ties keep the lower index, whatever
order the pass writes in.

Parabolic fit
-------------

The fit reads the peak ``p`` at (row ``rp``, column ``cp``) and its four
neighbours from the surface, wrapping at the tile edges: ``l`` at column
``(cp - 1) % 32``, ``r`` at ``(cp + 1) % 32``, ``u`` at row ``(rp - 1) % 32``,
``d`` at ``(rp + 1) % 32``. On each axis, with ``den = l - 2 p + r``::

    frac_x = 0                             if den >= 0
    frac_x = trunc(128 * (l - r) / den)    otherwise (quotient rounded toward zero)

and ``frac_y`` likewise from ``u`` and ``d``. Because ``p`` is the maximum,
``|l - r| <= -den`` and ``|frac| <= 128``. The integer shift is
``sx = cp`` for ``cp < 16``, else ``cp - 32``, and ``sy`` likewise from ``rp``.
The lane's offsets, in 1/256 pixel, are::

    dx = 256 * sx + frac_x
    dy = 256 * sy + frac_y

A positive ``dx`` means the scene has moved toward higher columns since the
template was formed.

Lane peak
---------

The lane reports a 24-bit peak at a scale common to all lanes and frames::

    peak = min(2**24 - 1, max(p, 0) * 2**(E - 12))     for E >= 12
    peak = max(p, 0) >> (12 - E)                         for E < 12

The scale suits tiles without their mean. A sigma-2 spot of 1000 counts gets a
lane peak of about 180 and the workload's scene one of about 1,500, so a
low-contrast tile keeps its weight in the centroid.

E lies between -14 and 16. A flat tile has F = 0 and gives -14. Because the
tiles enter without their mean, neither F nor T holds more energy than a tile
of 0 and 4095 in equal parts, so no correlation value exceeds about 2**28
before scaling. Once an inverse pass shifts, the surface keeps a point of
magnitude 4096 or more, which limits E to 28 - 12 = 16. Two frames of a tile
split into 16x16 squares of 0 and 4095 reach it. The clamp therefore never
acts.

A lane whose template was not valid at the start of the frame reports
``dx = dy = 0`` and ``peak = 0``.

Template update
---------------

The update removes the integer shift with a phase ramp and blends the aligned
spectrum into the template. For the point at frequency (``u``, ``v``)::

    n  = -(u * sx + v * sy) mod 32
    Fa = sat16(rnd(F * W[n], 14))
    Tn = sat16(T + ((Fa - T + rq) >> k))                   (I and Q apart)

``k`` is ``GAIN_K`` (0 to 7). ``rq`` is a dither that makes the mean update
over frames equal ``(Fa - T) / 2**k`` instead of rounding small differences
away. It depends only on the frame and the point, so the order in which the
points are updated is free. The lane keeps a 16-bit Fibonacci LFSR
(``next = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]}``),
set to 16'hACE1 by core reset and stepped once at the end of every template
update pass, including a pass that loads the template or leaves it frozen.
With ``q = 32 * v + u``::

    rq_I = (state[7:0] ^ q[7:0]) mod 2**k
    rq_Q = (state[15:8] ^ q[9:2]) mod 2**k

With the template not valid, the update writes ``Tn = F`` and sets the
template-valid flag at the end of the pass. With ``TEMPLATE_FREEZE`` set and
the template valid, the template is left as it is. The largest component of
the template written, ``mT``, is recorded for the next product. After a load
``mT`` equals ``mF``, and a frozen template keeps its ``mT``.

Centroid
--------

The centroid waits for one result of each lane. The four results carry the
same frame number by construction. Should they differ, a result older than
another (by an 8-bit wrap-around compare) is dropped, all four are dropped if
no order can be told, and each such mismatch counts one frame error.
With ``sum = peak0 + peak1 + peak2 + peak3``::

    dx = trunc(sum(peak_i * dx_i) / sum)      dy likewise
    confidence = min(2**24 - 1, sum >> 2)

and ``dx = dy = confidence = 0`` when ``sum`` is 0. ``trk_data`` is
``{dx[19:0], dy[19:0], confidence[23:0]}``. One shared sequential divider
serves both axes.

Errors and special cases
========================

- A frame is exactly 1024 beats. A ``pix_tuser`` before the 1024th beat
  discards the partial frame, counts one frame error, and starts a new frame
  with that beat. The partial tiles are never committed, so the lanes and
  their templates never see them. This holds with ``TRACK_ENABLE`` clear too:
  the frame that the ``pix_tuser`` starts is completed, and ``TRACK_ENABLE``
  stops the frame after it.
- Beats outside a frame (after the 1024th beat, or after core reset, and
  before the next ``pix_tuser``) are accepted and dropped. All such beats up
  to the next ``pix_tuser`` count one frame error together, whatever gaps
  ``pix_tvalid`` leaves between them.
- When memory BIST is requested, the pixel port stops accepting beats,
  discards a partial frame (one frame error), and waits until every lane is
  idle. After BIST, beats are dropped until the next ``pix_tuser``: the rest
  of a frame that BIST cut counts no further error, and beats after a BIST
  that cut no frame count as any beats outside a frame do.
- Back-pressure: a lane holds its result until the centroid takes it, and
  starts no new frame before then. The centroid holds its output until
  ``trk_ready``. Back-pressure on ``trk_ready`` therefore reaches the lanes,
  the tile buffers and ``pix_tready``, and no result is lost or repeated.
- A flat tile, all-zero or not, has a mean equal to its pixels and enters as
  all-zero points. Its surface is zero everywhere, so the peak is at index 0
  (the lowest of the equal maxima), ``den`` is 0, and dx, dy and the lane peak
  are 0. The tile has no contrast and takes no weight in the centroid, and a
  frame of flat tiles gives ``dx = dy = confidence = 0``.

Clocks and resets
=================

=========  ======================  =======  =================
clock      domain                  period   in shift mode
=========  ======================  =======  =================
clk        lanes and spine         8.5 ns   40 ns
ring_clk   register ring node      40 ns    40 ns
tck        TAP                     50 ns    40 ns
=========  ======================  =======  =================

The three clocks are asynchronous to each other in every mode but scan shift,
where the tester drives all three with one 25 MHz waveform.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
two-stage synchronizers on their own clocks. ``trst_n`` resets the TAP
directly. The lanes' ``rst_n`` comes from the spine's core synchronizer. Every
reset must be held low for at least 200 ns, which covers three periods of the
slowest clock and every synchronizer and handshake it must clear.

Core reset alone (``rst_n``)
  Clears the lanes, pixel port, centroid, BIST sequencer, BIST fail bits and
  frame counters, and clears every template-valid flag. ``pix_tready`` and
  ``trk_valid`` stay low during reset. After it ends, the core receives a
  fresh copy of the ring registers through the settings handshake before
  ``pix_tready`` can rise, so the lanes always run with the values that the
  ring reads back. The core counts its settings as loaded at the third word
  captured after its reset, because the first can have been taken during the
  reset and the second can come from a ring reset.

Ring reset alone (``ring_rst_n``)
  Returns the ring registers to their reset values and stops the ring output.
  The settings handshake then carries the reset values to the core within
  about eight ring clock periods; a frame already committed finishes with the
  settings it started with. A ring reset alone does not close the pixel port,
  and frames run with the settings that the core holds until the reset values
  arrive.

TAP reset (``trst_n``, or five TCK cycles with TMS high)
  Returns the TAP controller to Test-Logic-Reset and loads IDCODE, which also
  clears ``test_mode``. It does not stop a running memory BIST.

Settings and status cross between ``ring_clk`` and ``clk`` through two
toggle handshakes that run continuously: each side sends its
latest copy again as soon as the previous one is acknowledged. A reset of
either side therefore resynchronizes without a new write.

Modes
=====

=========  ==========================================================
mode       description
=========  ==========================================================
func       normal operation, three asynchronous clocks
shift      scan shift at 25 MHz, ``test_mode`` and ``scan_en`` high
capture    at-speed scan capture, ``test_mode`` high, ``scan_en`` low
mbist      at-speed March C- on all 20 macros
tap        TAP access with the core running
=========  ==========================================================

Test
====

Memory BIST runs March C- (10N, N = 512) on all 20 macros at once through
their own BIST ports at 117.6 MHz. ``P`` takes part only at addresses below
256. The elements are ``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
up(r0)``, with all-zero and all-one words. ``A_MEN`` and ``A_BIST_MEN`` are low
for one cycle before and after every change of ``A_BIST_EN``. Each lane
compares its own reads and keeps a sticky fail bit per macro. The 20 fail bits
and a done flag are read through the TAP (MBIST_STATUS) or the ring.

Full scan covers every flip-flop except the TAP controller, instruction
register, mode decode, boundary-register strobes and the ``tdo`` and
``tdo_en`` flip-flops. There are 16 chains: chains 0 to
11 run three through each lane, chains 12 to 15 are the spine's, and chain
12 + i also threads a short segment of lane i. In ``test_mode`` the core and
ring resets come from their pins, the reset of scanned TCK-domain flip-flops
is held inactive, and ``scan_en`` acts only with ``test_mode`` set.

Floorplan and clocking
======================

Lane
----

The lane is drawn as the north-west copy (R0), with the spine to its south.
Its size follows from 53% utilization of standard cells and macros over the
core, at an aspect ratio of 1.6:1. The five macros take 671,259 um2
(four 784.48 x 191.34 um banks and one 596.48 x 118.78 um tile buffer). With
the planned 350,000 um2 of standard cells, the core comes to
(671,259 + 350,000) / 0.53 = 1.93 mm2, or 1.76 x 1.10 mm at 1.6:1. The first
synthesis counted 337,988 um2 of cells with scan flip-flops, which gave a
core of 1,904,241 um2 and an outline of 1745.76 x 1092.42 um (52.9%). With the
tile mean added the count is 345,503 um2, for a core of 1,918,421 um2 and an
outline of 1752.00 x 1096.20 um (52.9%).

- North row: ``W0`` and ``W1`` flush with the north edge, one at each end.
  Their capture registers and write drivers sit in a band of about 170 um
  below them.
- South row: ``W2`` and ``T``, one at each end, with a gap of about 200 um at
  the centre through which the north row's buses reach the datapath
  (2 x 784.48 + 200 = 1,769 um, which sets the lane's width).
- South band, about 550 um tall, between the south row and the lane's south
  edge: the south row's capture registers, the multiplier and butterfly below
  the central gap, ``P`` with its pins facing south, the sequencer, the peak,
  fit and update logic, and the port registers.
- Every macro is in R0, so its pin edge (the bottom) faces the spine. Lane pins
  lie on the south edge in its east third, the end nearest the die centre,
  grouped by interface.
- Signals use Metal1 to Metal5. The grid has Metal1 rails, Metal5 horizontal
  straps across the bands and over every macro (crossing the macros' Metal4
  supply pins, with ``VDDARRAY!`` tied to ``VDD``), and TopMetal1 vertical
  straps over the whole lane, which are also its supply pins.

Top
---

The top is square, with side 2 x lane width plus about 40 um. With the lane
at 1752.00 um the die is 2 x (0.48 + 1752.00) + 38.88 = 3543.84 um. The lanes
sit in the four corners, mirrored so that their pins lie next to the die's
vertical centre line: ``u_lane0`` R0, ``u_lane1`` MY, ``u_lane2`` MX,
``u_lane3`` R180. The lane's n-well reaches
0.24 um past its east and west edges, and its edge rails and their via stacks
0.63 um past its north and south edges, so each lane stands one track
(0.48 um) in from the die's east or west edge and two tracks (0.84 um) in from
its north or south edge, and every shape lies within the top's outline. The
north-south arm of the spine is then a plain channel of 38.88 um (81 tracks,
so that the mirrored lanes' pins stay on the routing tracks) that carries only
ring, TAP, scan and supply wires. The east-west arm, 3543.84 - 2 x (1096.20 +
0.84) = 1349.76 um tall, holds all spine logic, and every row of it is
filled.

- Pins: pixels, ``clk`` and ``rst_n`` west, ``trk_`` east, ring north, TAP,
  boundary register and scan south.
- Signals use Metal1 to TopMetal1. The grid is TopMetal2 alone, as two
  interleaved combs: north-south straps directly over every lane TopMetal1
  pin of their net, the full height of the die. The ``VDD`` straps join a
  bar along the north edge, which takes the five ``VDD`` taps, and the ``VSS``
  straps a bar along the south edge with the five ``VSS`` taps. In the arm,
  Metal1 rails reach the straps through via stacks. TopMetal2 lines wider than
  5 um keep 5 um apart where they run side by side for more than 50 um (the
  kit's TM2.bR).

Static IR drop
--------------

The limit is 2% at 1.25 times the power of at-speed BIST on all macros. Since
the drop scales with current, that is 1.6% at the BIST power itself, shared
as 0.8% in the lane and 0.8% at the top. The estimate is about 9 mW a macro at
117.6 MHz, about 0.2 W for the block. Each comb is fed from one edge, so a
strap drops half its current times its resistance: about 47 straps a net at
20 um width (the grid has 46) carry about 4 mA each and drop about 5.5 mV
(0.46%), and a 30 um bar fed at five points adds about 2 mV. These were
estimates from the plan's power figure.

The sign-off of release 1.0 reads 43.22 mW a lane and 180.4 mW for the block,
about 150 mA a rail at 1.2 V. The static drop is 0.272% (3.263 mV, ``VSS``)
in the lane and 0.304% (3.643 mV, ``VSS``) at the top, 0.58% together against
the 1.6% at BIST power (``runs/release-1.0.rst``).

Clock trees
-----------

SRAM timing binds the lane. At the slow corner a 512x64 read takes 6.4 to
6.6 ns from ``A_CLK``, and the macro's inputs need up to 1.05 ns of hold. Every
macro output therefore goes straight into a capture register placed against
the macro's pin edge, and a second register moves the word to the multiplier.
The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken from the lane's
tree 0.5 to 0.7 ns ahead of the mean register arrival. That adds the same to
the read path and covers most of the input hold without delay cells.

At the top, ``clk`` enters at the west, runs in one trunk to the spine centre
and branches to the four lane clock pins and the spine registers, balanced to
the lanes' own insertion delay from their timing views. ``ring_clk`` and
``tck`` have small trees in the arm near their pins.

RTL freeze
==========

The RTL was frozen once the first whole runs of both levels called for no
further change: the lane signed off, and the top met timing in every mode with
flat timing across both levels passing. It was opened once since, for the tile
mean (design review, finding 17), which a failing model test called for, and
once for the pixel port, whose framing of beats taken just before a decision
failed the testbench's pixel port checks. Any further RTL change needs a
reason from a report, a review or a failing test.

=====  ======================  ======================  ===================
level  die (um)                core (um)               utilization
=====  ======================  ======================  ===================
lane   1752.00 x 1096.20       1752.00 x 1096.20       52.9% floorplan,
                                                       54.6% routed
top    3543.84 x 3543.84       3524.64 x 1323.00,      lanes and arm
                               the arm's 350 rows
=====  ======================  ======================  ===================

The lane's core fills its die, and its utilization counts standard cells and
macros over the core. Coverage is part of the continuous integration.

Release 1.1
===========

Release 1.1 observes the SRAMs' functional inputs in production test. In 1.0
each macro's ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` come
straight from lane registers and end only at macro pins, so scan, which sees
the macros as black boxes, and March C-, which uses the BIST ports, both miss
a stuck-at fault on those nets, their repair buffers and the branches of
``bank_din`` to the four banks that share it. That is 76 pins on each 512x64
macro and 59 on the 256x48, 363 a lane.

Each SRAM wrapper holds a ``trk_sram_observe``. The functional inputs, in
their order along the macro's edge, are cut into groups of consecutive pins,
and each group's parity is taken into one flip-flop ``parity_held[g]`` on
every rising edge of ``clk``. The flip-flops are not gated and have no
functional load. They are scan flip-flops on the lane's chains 0 and 2, so a
capture loads each group's parity and the shift unloads it.

=========  ====  ======  ==========================================================
macro      pins  groups  pins of each group, in order along the edge
=========  ====  ======  ==========================================================
512x64     76    4       ``A_DIN[18:0]``; ``A_DIN[31:19]``, ``A_ADDR[6]``,
                         ``A_ADDR[7]``, ``A_MEN``, ``A_ADDR[1]``, ``A_ADDR[0]``,
                         ``A_WEN``; ``A_REN``, ``A_ADDR[3]``, ``A_ADDR[2]``,
                         ``A_ADDR[5]``, ``A_ADDR[4]``, ``A_ADDR[8]``,
                         ``A_DIN[44:32]``; ``A_DIN[63:45]``
256x48     59    3       ``A_DIN[19:0]``; ``A_DIN[23:20]``, ``A_ADDR[6]``,
                         ``A_ADDR[7]``, ``A_MEN``, ``A_ADDR[1]``, ``A_ADDR[0]``,
                         ``A_WEN``, ``A_REN``, ``A_ADDR[3]``, ``A_ADDR[2]``,
                         ``A_ADDR[5]``, ``A_ADDR[4]``, ``A_DIN[28:24]``;
                         ``A_DIN[47:29]``
=========  ====  ======  ==========================================================

The 1.0 RTL stays frozen. The change is a patch (``eco/observe/rtl.patch``)
that the build applies to a copy, and the layout is a functional ECO on the
routed 1.0 lane: the parity trees are tapped on the nets at the macro pins,
after any buffer, so that every branch is observed. The top's layout is
1.0's, with the ECO'd lanes under it. The lane's ports, pins, outline and
functional behaviour are unchanged.

Release 1.2: the 133 MHz grade
==============================

Release 1.2 is a second speed grade of the block with ``clk`` at 7.5 ns
(133.3 MHz). A frame still takes 12,579 cycles, 94.3 us, about 10,600 frames
a second. The function is release 1.1's, the frozen RTL with
``eco/observe/rtl.patch``, so the 19 observe flip-flops a lane are
synthesized, placed and stitched with every other flip-flop. No RTL patch of
the grade's own was needed (there is no ``grade/rtl.patch``), so every
latency, the single-cycle compare and select of the peak search and the
template update ahead of the next multiply pass are as in 1.0. Ports, pin
order and places, outlines, grids, taps and routing layers are release 1.1's,
so the chip can take either grade.

Clocks
------

=========  =====================  ========  ===========================
clock      modes                  period    setup / hold uncertainty
=========  =====================  ========  ===========================
clk        func, capture, mbist,  7.5 ns    0.225 ns (3%) / 0.05 ns
           tap
clk        shift                  40 ns     1.2 ns / 0.05 ns
ring_clk   every mode             40 ns     1.2 ns / 0.05 ns
tck        every mode but shift   50 ns     1.5 ns / 0.05 ns
tck        shift                  40 ns     1.2 ns / 0.05 ns
=========  =====================  ========  ===========================

Crossings and the asynchronous reset inputs keep a bound of one core period,
7.5 ns. The external delays are physical and stay in nanoseconds, so the
pixel bus (5.5 ns outside) leaves 2.0 ns to its port register, and the
tracking output, ring and TAP keep 3.8, 16 and 20 ns.

Lane port budgets
-----------------

The lane is timed alone, so its ports carry budgets for the spine's part of
each path. For the grade they are read from the grade's own routed top
(``make grade-port-budgets``, ``scripts/port_budgets.tcl``). Through the
lane's slow timing view, the spine's share of a lane input is the arrival at
the lane pin after the lane's mean register clock, and of an output the time
that the path needs after the pin up to its capture, both on paths launched
and captured by ``clk``. Each budget covers the largest share measured on any
of the grade's routed tops over the grade's own lane views, with at least
0.18 ns to spare, in quarter nanoseconds. The check fails when a share
exceeds its budget. On the final top the shares are 2.24, 2.65, 3.74, 3.27
and 1.61 ns in the order of the table.

=====================================  ==========  =============  ==========
group                                  1.0 budget  largest share  grade
=====================================  ==========  =============  ==========
inputs from the spine (``pix_``,       3.0 ns      2.77 ns        3.0 ns
``res_ready``, ``cfg_``, ``bist_``)
``rst_n``                              5.0 ns      3.32 ns        3.5 ns
``scan_in``                            3.0 ns      3.83 ns        4.25 ns
outputs to the spine (``res_``,        5.0 ns      4.53 ns        5.0 ns
``sts_``, ``bist_fail``)
``scan_out``                           2.0 ns      1.94 ns        2.25 ns
=====================================  ==========  =============  ==========

The reset's 3.5 ns keeps 0.18 ns over the largest share, less than the
others. One scan output of one lane feeds a flip-flop of the ring's clock
(the chain passes through the status handshake), so its bound is the
crossing's 7.5 ns and it is left out of the ``scan_out`` share.

SRAM clock lead
---------------

Each macro's clock still runs ahead of the mean register arrival. A larger
lead gives the read path and the macro's input hold more time and takes the
same from the register paths into the macro. On the first routed lane of the
grade the slacks of those paths bounded the lead at the slow corner from
0.40 ns (the input hold of ``u_w0``, whose 1.05 ns hold meets the fast
corner's short paths) to 2.58 ns (register to ``A_DIN`` setup of ``u_w0``);
the read path alone needed 0.27 ns. The grade's window is 0.55 to 0.85 ns,
0.15 ns clear of the lower bound and far inside the upper one, and the flow
aims at 0.70 ns. ``make grade-lead-window`` measures the leads and the bounds
again on the final lane and fails outside the window. On the final lane the
leads are 0.629 to 0.727 ns at the slow corner and 0.262 to 0.338 ns at the
fast one, and the paths bound them from 0.420 to 2.925 ns.

Implementation
--------------

The grade is built by the flow of release 1.0 with settings of its own
(``flow/grade.mk``), each empty for 1.0 and 1.1:

- The lane's outline is given, 1752.00 x 1096.20 um, since the cells at
  53% would widen it. The floorplan count is 354,176 um2 of cells with the
  macros' 671,260 um2, 53.4% of the core.
- The top's signal pins are placed from ``flow/top/pin_places.txt``, written
  from 1.0's routed top (``make top-pin-places``, checked by
  ``make check-top-pin-places``).
- Setup repair aims 0.15 ns past zero at both levels, and each level repairs
  setup once more on wires extracted after the detailed route.
- The lane's reset gets a balanced tree, groups of eight a driver, in place
  of the buffers that placement strings on it.
- The lane's wires leave its Metal2 and Metal4 pins through a via inside the
  pin, so that the top's router can reach each pin from outside.
- Each observe tree takes its macro pin's net through a tap buffer beside the
  pin's driver, after the buffers that placement and repair put before the
  pin, and the pin's net is kept from later repairs.
- The channel resets are routed before any other net and held while the rest
  is routed, since ``ring_in_data[2]`` has its Metal4 pin over the Metal2 pin
  of ``ring_rst_n`` and otherwise takes the cleared track. Their receivers are
  fixed in line with the pins. Both run straight down their Metal4 track.
