===============================
Meiningen-TRK integration notes
===============================

Meiningen-TRK is handed to the chip as one hard block, ``trk_top``, in IHP
SG13G2. It holds the spine logic and four placements of the hardened
correlation lane ``trk_lane``, runs its core at 117.6 MHz (8.5 ns) and has
three clocks that are asynchronous to each other in normal operation. The
ports, ring registers and TAP instructions are defined in the interface
document (Meiningen-TRK interfaces), and the test procedures in the test note
(Meiningen-TRK test note). These notes give what the chip team needs to place,
power, constrain, test and connect the block.

Both levels are routed, checked by whole sign-off runs and simulated at gate
level. The figures below come from the closure runs, whole sign-off runs of
both levels on the layouts of release 1.0, which are recorded in
``runs/release-1.0.rst``. Sign-off times the cells with the kit's own
Liberty, release 0.1.4, as the flow, the timing views and flat timing do
(``signoff/*.toml``, CELL LIBERTY). The release run from a clean clone
rebuilt the same layouts byte for byte and gave SIGNOFF PASS at both levels.
The tree built now, with the repaired pixel port, keeps the lanes of every
release byte for byte and lays the tops out again in the same outline, pins
and grid; its own figures are in ``runs/pixel-port.rst``, and the channel
resets' figures below are its own.

==============================  ==========================  ==========================  ======================
figure                          lane                        top                         record
==============================  ==========================  ==========================  ======================
sign-off, release run           SIGNOFF PASS                SIGNOFF PASS                release-1.0.rst
setup, slow corner              +0.474 ns, every mode       +0.620 ns (func, capture,   release-1.0.rst
                                                            mbist, tap), +2.778 ns
                                                            (shift)
hold, fast corner, every mode   +0.071 ns                   +0.041 ns                   release-1.0.rst
flat timing, both levels        -                           setup +0.474 ns,            release-1.0.rst
                                                            hold +0.029 ns
static IR drop                  0.272%                      0.304%                      release-1.0.rst
power, BIST window              43.22 mW                    180.4 mW with four lanes    release-1.0.rst
cells, synthesized              19,121                      6,169 of its own            release-1.0.rst
cells, placed                   25,604                      8,859 of its own            release-1.0.rst
DRC, LVS, router markers        0, clean, 0                 0 with the extra rules,     release-1.0.rst
                                                            clean, 0
==============================  ==========================  ==========================  ======================

The placed cell counts come from the sign-off reports and leave fill out.
Every testbench run passed on the final netlists of the top and its four
lanes together in the own checks of the closure build (``make gate-sim``,
``runs/release-1.0.rst``).

Outline and pins
================

The top is a square of 3543.84 um. The lanes (1752.00 x 1096.20 um) sit in
the corners, and the channel between the lane columns is 81 vertical tracks
of 0.48 um (38.88 um) rather than a round 40 um, so that the pins of the
mirrored lanes stay on the routing tracks of the top. The lane's n-well
reaches 0.24 um past its east and west edges, and its edge rails and their
via stacks 0.63 um past its north and south edges. Each lane therefore stands
one track (0.48 um) inside the die's east or west edge and two tracks
(0.84 um) inside its north or south edge::

    side = 2 x (0.48 + 1752.00) + 38.88 = 3543.84 um
    arm  = 3543.84 - 2 x (0.84 + 1096.20) = 1349.76 um

Standard-cell rows fill the arm alone, 350 rows from y = 1111.32 um to
2434.32 um, and the channel carries only ring, TAP, scan and supply wires.

========  ==========  ===========  ===================
instance  tile        orientation  origin (um)
========  ==========  ===========  ===================
u_lane0   north-west  R0           (0.48, 2446.80)
u_lane1   north-east  MY           (1791.36, 2446.80)
u_lane2   south-west  MX           (0.48, 0.84)
u_lane3   south-east  R180         (1791.36, 0.84)
========  ==========  ===========  ===================

The lanes are mirrored so that their pins lie on the arm next to the vertical
centre line of the die.

The top has 184 signal pins and the two supply pins. The pixel port and the
tracking output take the ends of the arm, and the ring, TAP,
boundary-register and scan pins stand at the two ends of the channel. Every
signal pin is a 0.20 x 0.72 um shape on a routing track at the die edge.

=====  ===============================================  =====  ===============  =========================  =========================
edge   ports                                            count  layers           allowed range              used in the build
=====  ===============================================  =====  ===============  =========================  =========================
west   ``clk``, ``rst_n``, ``pix_tdata[47:0]``,         53     Metal3, Metal5   y = 1108.38 to 2435.16 um  y = 1879.82 to 2046.34 um
       ``pix_tuser``, ``pix_tvalid``, ``pix_tready``
east   ``trk_data[63:0]``, ``trk_valid``,               66     Metal3, Metal5   y = 1108.38 to 2435.16 um  y = 1827.74 to 1886.74 um
       ``trk_ready``
north  ``ring_clk``, ``ring_rst_n``,                    20     Metal2, Metal4   x = 1754.48 to 1789.36 um  x = 1754.78 to 1786.66 um
       ``ring_in_data[7:0]``, ``ring_in_valid``,
       ``ring_out_data[7:0]``, ``ring_out_valid``
south  ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,  45     Metal2, Metal4   x = 1754.48 to 1789.36 um  x = 1754.78 to 1788.58 um
       ``trst_n``, the six ``bsr_`` ports,
       ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
=====  ===============================================  =====  ===============  =========================  =========================

The pin placer sets the pins at least two tracks apart anywhere within the
allowed ranges, so the positions move whenever the top is placed again. The
last column is the span of the pin shapes in the final layout of release 1.0.
The coordinates of every pin are in the top's abstract, ``trk_top.lef`` of
the hand-off. The supply pins are the taps described under Power.

Every shape of the top, the lanes' included, lies within the outline. ``make
handoff`` checks the merged GDS against the outline of the top's abstract
(``scripts/gds_outline.py``), so chip wiring and fill need only keep their
spacing from the outline.

Power
=====

The lane supply pins are its TopMetal1 straps, 10 um wide at a pitch of
75.6 um a net, running over the full lane height. Inside the lane, Metal1
rails and Metal5 straps reach them, and the SRAM array supply (``VDDARRAY!``)
is tied to ``VDD``.

The top grid is on TopMetal2 alone, as two interleaved combs.

- A 20 um strap is centred over every lane TopMetal1 pin of its net and runs
  the full height of the die. The two lanes of a column share their straps,
  which gives 46 straps a net. The outermost straps come within 4.48 um of
  the west and east edges.
- The ``VDD`` straps hang from a 30 um bar along the north edge, and the
  ``VSS`` straps rise from a 30 um bar along the south edge. Both bars run the
  full width of the die. Each strap stops 10 um short of the other net's bar.
- In the arm, the Metal1 rails reach the straps through via stacks two cuts
  wide.
- TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
  for more than 50 um (the kit's TM2.bR). The grid stage checks every pair of
  neighbouring straps.

TopMetal2 over the block belongs to the grid, and the abstract blocks it from
x = 4.48 um to 3539.36 um over the full height, with the bars out to the
edges.
The chip must route nothing on TopMetal2 over the block. A chip TopMetal2 line
wider than 5 um that runs beside the block for more than 50 um must keep 5 um
from the bars and the outer straps, so a ring along the north or south edge
stays 5 um outside the outline except where it joins a tap.

Supply taps
-----------

The block is fed through five taps a rail, ``VDD`` on the north bar and
``VSS`` on the south bar. Each tap is a 30 x 30 um TopMetal2 pin at the die
edge, centred on the middle of one fifth of the die width
(``flow/top/power_sources.toml``, written by the grid stage). The drop
analysis feeds the grid at exactly these ten points as ideal sources, so every
tap must be connected.

===  ========  ===========  ===========
tap  x (um)    ``VDD`` y    ``VSS`` y
===  ========  ===========  ===========
1    354.0     3528.84      15.0
2    1063.0    3528.84      15.0
3    1772.0    3528.84      15.0
4    2481.0    3528.84      15.0
5    3189.0    3528.84      15.0
===  ========  ===========  ===========

The y figures are the centres of the pins, which span y = 3513.84 to
3543.84 um and 0 to 30 um.

What the ring must give
-----------------------

The sign-off power of the block is 180.4 mW at the typical corner (1.20 V,
25 C) in the at-speed memory BIST window of the testbench, each lane counted
at the 43.22 mW of its own run (``runs/release-1.0.rst``). That is a current
of about 150 mA in each rail, about 30 mA a tap if the taps shared it evenly.
The split is uneven. On the build before the closure layouts the solver's
currents gave 13.6 to 42.2 mA a tap, least at the middle tap, which stands
over the channel (Top IR drop across runs, Where the drop sits).

- The chip's ring must reach the north edge with ``VDD`` and the south edge
  with ``VSS``. The block has no other supply pins.
- It must carry 1.25 times the BIST current, about 188 mA a rail, which is the
  load at which the drop limit below is set.
- The drop in the ring and the supply pads up to the taps is not in the
  block's figures, because the analysis takes the taps as ideal. It must be
  budgeted by the chip.

The static drop limit is 2% at 1.25 times the power of at-speed memory BIST
on every macro. Because the drop scales with current, this is 1.6% at the BIST
power itself, shared as 0.8% in the lane and 0.8% at the top. The sign-off
reads 0.272% (3.263 mV, ``VSS``) in the lane and 0.304% (3.643 mV, ``VSS``) at
the top, 0.58% together (``runs/release-1.0.rst``). The estimates in the
specification (Meiningen-TRK specification, Static IR drop) were made from the
planned power and are superseded by these figures.

Clocks
======

=============  =====  ===================  ==================
clock          pin    period               in shift mode
=============  =====  ===================  ==================
``clk``        west   8.5 ns (117.6 MHz)   40 ns
``ring_clk``   north  40 ns (25 MHz)       40 ns
``tck``        south  50 ns (20 MHz)       40 ns
=============  =====  ===================  ==================

The three clocks are asynchronous to each other in every mode but scan shift,
where the tester drives all three with one 25 MHz waveform, rising together.
Every path between them ends in a two-stage synchronizer, or in data that a
toggle handshake or a synchronized flag holds still.

``clk`` runs from its west pin in one trunk to the spine centre and branches
to the four lane clock pins and the spine registers. The spine's tree is held
back to the lanes' register arrival, and ``ring_clk`` and ``tck`` are held
back to the spine's mean, because scan shift drives all three from one
waveform (``runs/top-route.rst``). The mean arrival from the pin at the
registers in func is as below (sign-off reports of the closure runs,
``runs/release-1.0.rst``). The Liberty views carry it in their arcs.

=============  ============  ============  ============
clock          slow          typical       fast
=============  ============  ============  ============
``clk``        2.423 ns      1.550 ns      1.067 ns
``ring_clk``   2.227 ns      1.377 ns      0.914 ns
``tck``        2.105 ns      1.311 ns      0.874 ns
=============  ============  ============  ============

In shift the constraints time the three pins as one waveform with 0.05 ns of
hold uncertainty. Skew that the chip adds between the three pins must stay
within that uncertainty, unless the shift mode is timed again with the chip's
arrivals. Where a scan chain changes clock it passes a lockup latch
(Meiningen-TRK test note, Chain plan).

Resets
======

The three resets are active low and asserted asynchronously. Each must be held
low for at least 200 ns, which covers three periods of the slowest clock and
every synchronizer and handshake it must clear. The figure assumes that the
clocks run during a functional reset. Each can be applied alone, since the
settings and status handshakes carry the current values across again after
any reset.

================  ============  ===========================================  =============================================
reset             clock         released through                             in test mode
================  ============  ===========================================  =============================================
``rst_n``         ``clk``       two-stage synchronizer ``u_core_reset`` in   the pin drives the core registers directly
                                the arm, whose output is also every lane's
                                ``rst_n``
``ring_rst_n``    ``ring_clk``  two-stage synchronizer ``u_ring_reset``      the pin drives the ring registers directly
``trst_n``        ``tck``       none, it resets the TAP controller directly  the scanned TAP data registers are held out
                                and must be released with ``tms`` high       of reset
================  ============  ===========================================  =============================================

Five ``tck`` cycles with ``tms`` high also reset the TAP. A TAP reset does not
stop a running memory BIST, whereas a core reset aborts it.

The order follows from ``test_mode``, which comes from a flip-flop of the TAP.

- At power-up the TAP must be reset (``trst_n`` low for 200 ns and released
  with ``tms`` high, or five ``tck`` cycles with ``tms`` high) no later than
  ``rst_n`` and ``ring_rst_n`` are released. With ``test_mode`` high the core
  and ring resets bypass their synchronizers.
- In functional operation the three need no order among themselves.
- For scan, the TAP is reset and loaded with SCAN_MODE first, and ``rst_n``
  and ``ring_rst_n`` are then moved only while the clocks stand still
  (Meiningen-TRK test note, Entering scan mode).

Modes and constraints
=====================

Each mode has its own constraint file per level.

=========  =========================  =========================  ===============  ======================================
mode       top                        lane                       periods (ns)     case analysis
=========  =========================  =========================  ===============  ======================================
func       ``trk_top_func.sdc``       ``trk_lane_func.sdc``      8.5, 40, 50      ``test_mode`` 0, ``scan_en`` 0
shift      ``trk_top_shift.sdc``      ``trk_lane_shift.sdc``     40, 40, 40       ``test_mode`` 1, ``scan_en`` 1
capture    ``trk_top_capture.sdc``    ``trk_lane_capture.sdc``   8.5, 40, 50      ``test_mode`` 1, ``scan_en`` 0
mbist      ``trk_top_mbist.sdc``      ``trk_lane_mbist.sdc``     as func          as func
tap        ``trk_top_tap.sdc``        none                       as func          as func
=========  =========================  =========================  ===============  ======================================

The periods are those of ``clk``, ``ring_clk`` and ``tck``. The lane has
``clk`` alone.

- func assumes that the TAP holds any instruction but SCAN_MODE, which is the
  case after every TAP reset. ``scan_en`` acts only in test mode, so a
  functional chip may leave it at either level.
- shift assumes SCAN_MODE, ``scan_en`` high, all three clocks on one waveform
  and ``tms`` held low, so that the TAP stays in Run-Test/Idle.
- capture assumes SCAN_MODE with ``scan_en`` low and the clocks at their
  functional periods.
- mbist and tap read the func file, because memory BIST and TAP access run
  with scan off and every clock and port in use.

At the top, ``test_mode`` is an internal net, and the case analysis is set on
the output of the mode decode flip-flop in the TAP
(``u_tap.u_control.test_mode$*/Q``, a pattern that follows synthesis naming).
At the lane, ``test_mode`` and ``scan_en`` are ports.

Exceptions are few.

- In func, capture, mbist and tap, every crossing from ``clk`` to ``ring_clk``
  and ``tck``, from ``ring_clk`` to ``clk`` and from ``tck`` to ``clk`` has a
  maximum delay of 8.5 ns without clock latency and no hold check.
- In every mode, paths from ``rst_n``, ``ring_rst_n`` and ``trst_n`` have a
  maximum delay of 8.5 ns and no hold check.
- In shift, the setup checks to ``tdo`` and ``tdo_en`` are removed. Launched on
  the falling edge at 25 MHz, they would have nothing left of the 20 ns budget,
  and the TAP stays in Run-Test/Idle with ``tdo_en`` low, which the shift
  simulation asserts.

Setup uncertainty is 3% of each period and hold uncertainty 0.05 ns, with
derates of 0.95 and 1.05 on cells and nets. The files in ``constraints/``
take ``at_mean_arrival`` from the sign-off command's Tcl helpers, outside the
repository, and the mbist and tap files read the func file by a path relative
to the repository root. The copies in the hand-off stand alone (Hand-off
views).

Port budgets
============

Each figure is the delay outside the block that the chip may use, taken from
the clock edge at the block's registers. For an input it runs from the chip's
launching register to the pin, and for an output from the pin to the chip's
capturing register. The minimum is 0 ns for every port. The constraints drive
every input with ``sg13g2_buf_4`` and load every output with 10 fF.

==================================================================  ============  =============  ==============
ports                                                               clock         input (ns)     output (ns)
==================================================================  ============  =============  ==============
``pix_tdata``, ``pix_tuser``, ``pix_tvalid``                        ``clk``       5.5
``pix_tready``                                                      ``clk``                      5.5
``trk_ready``                                                       ``clk``       3.8
``trk_data``, ``trk_valid``                                         ``clk``                      3.8
``ring_in_data``, ``ring_in_valid``                                 ``ring_clk``  16.0
``ring_out_data``, ``ring_out_valid``                               ``ring_clk``                 16.0
``tms``, ``tdi``                                                    ``tck``       20.0
``tdo``, ``tdo_en`` (launched on the falling edge)                  ``tck``                      20.0
``bsr_tdo``                                                         ``tck``       10.0
``bsr_tdi``, ``bsr_capture``, ``bsr_shift``, ``bsr_update``,        ``tck``                      10.0
``bsr_extest``
``scan_in``                                                         ``clk``       2.0
``scan_out``                                                        ``clk``                      1.0
==================================================================  ============  =============  ==============

The budgets hold in every mode. The sign-off applies the pixel, tracking,
ring and TAP budgets in func, mbist and tap from the top limits and in shift
and capture from the top configuration. The boundary-register, ``tdo_en``
and scan budgets apply in all five. The boundary cells lie nearer than the
tester, so their ports take 10 ns, and the straight path from ``tdi`` to
``bsr_tdi`` then keeps 40 - 20 - 10 - 1.2 = 8.8 ns even at the 25 MHz shift
rate. ``scan_en`` is held by case analysis in every mode and has no budget in
the constraints. Its change is timed on its own (Test hookup).

The thinnest margin at a port is the hold of ``pix_tdata`` at the fast
corner. The sign-off reads +0.041 ns at ``pix_tdata[4]`` in every mode with
the minimum input delay of 0 ns (``runs/release-1.0.rst``), and flat timing
read +0.029 ns (``runs/release-1.0.rst``). The chip's own hold
margin on the pixel inputs must therefore come from its side of the 0 ns
minimum.

Test hookup
===========

The block's IEEE 1149.1 TAP is the chip's TAP. It selects scan mode, runs
memory BIST and reads its result, and it reaches the chip's boundary register
through the ``bsr_`` ports. There is no ``test_mode`` pin. ``test_mode`` is
high only while SCAN_MODE is the current instruction.

=====================  ================================================================
port                   chip connection
=====================  ================================================================
``tck``, ``tms``,      TAP pads of the chip
``tdi``, ``trst_n``
``tdo``                TAP output pad, changing on the falling edge of ``tck``
``tdo_en``             output enable of the ``tdo`` pad, high in Shift-IR and Shift-DR
``bsr_``, six ports    the pad ring's boundary register (Boundary register)
``scan_en``            a tester pin, active high, acting only in test mode
``scan_in[15:0]``      tester pins, one a chain
``scan_out[15:0]``     tester pins, one a chain
=====================  ================================================================

The 16 chains hold 765 to 777 flip-flops each, with no inversion and no
compression (Meiningen-TRK test note, Chain plan). The instruction codes, the
scan sequences and the March C- procedure are in the test note.

At-speed capture
----------------

The chip must supply the following for scan (Meiningen-TRK test note, Shift
and capture timing).

- In shift, ``clk``, ``ring_clk`` and ``tck`` from one 25 MHz (40 ns) tester
  waveform, rising together.
- For an at-speed capture, a dead cycle of 40 ns with no clock pulse, then two
  ``clk`` pulses 8.5 ns apart (launch and capture), with ``ring_clk`` and
  ``tck`` held low. The chip's clock path to the ``clk`` pin must pass this
  pulse pair.
- ``scan_en`` changes only in a dead cycle, both after the last shift cycle
  and before the first shift cycle of the next pattern. Inside the block it
  reaches all 12,383 ``SCE`` pins 10.301 ns after its change at the pin (slow
  corner, flat timing of the shift mode), which leaves 30.078 ns of the dead
  cycle for the chip's path from the tester pin to ``scan_en``.
- ``tms`` low and ``trst_n`` high while the chains shift and capture.

Logic on ``ring_clk`` and ``tck`` is captured in captures of its own, at
40 ns and 50 ns. The scan enable figures are those of the test note, recorded
in ``runs/release-1.0.rst``.

Boundary register
=================

The boundary register belongs to the chip's pad ring and is reached through
the ``bsr_`` ports. The TAP passes ``tdi`` straight to ``bsr_tdi``, the input
of the first cell, and shifts ``bsr_tdo`` from the last cell out on ``tdo``.
The strobes are high only while SAMPLE (SAMPLE/PRELOAD) or EXTEST is the
current instruction.

=================  ===  ==============================================================
port               dir  use by the pad ring
=================  ===  ==============================================================
``bsr_tdi``        out  serial input of the first cell
``bsr_tdo``        in   serial output of the last cell
``bsr_capture``    out  high through Capture-DR, the cells capture on its last rising edge
``bsr_shift``      out  high through Shift-DR, the cells shift on each rising edge in it
``bsr_update``     out  high through Update-DR, the update stage loads on its falling edge
``bsr_extest``     out  EXTEST is current, the pads are driven from the update stage
=================  ===  ==============================================================

The strobes come from ``tck`` registers that change on the rising edge which
enters the state, so they are steady through the state's own rising edge.
``bsr_extest`` changes on the falling edge in Update-IR. The length and order
of the register and its BSDL description are set by the chip. The testbench
checks the hookup against a model of a few pad-ring cells.

IDCODE
======

The IDCODE register reads 32'h14D5_4001.

=====  ===============  ==========================================
bits   field            value
=====  ===============  ==========================================
31:28  version          4'h1
27:12  part number      16'h4D54, the block identifier of the ring
11:1   manufacturer     11'h000
0      fixed            1
=====  ===============  ==========================================

The manufacturer field is a placeholder. 11'h000 names no manufacturer, and
the field must carry the JEDEC identity code of the chip's maker (the number
of continuation codes in bits 11:8, the code without its parity bit in bits
7:1). The chip team must
give that code before the release build, because the block is delivered hard
and the value is in its netlist and layout.

The value is the ``IDCODE`` constant of the shared package
(``rtl/trk_pkg.sv``), which the testbench reads too. A new value means a new
synthesis, layout and sign-off of the top. The package is also a source of the
lane, so the lane is synthesized and signed off again as well, although no
lane logic uses the constant. The value in the interface document and the test
note changes with it.

Fill
====

Every standard-cell row of the block is filled completely, in the four lanes
and in the arm of the top, with the kit's plain fill cells alone. The arm
holds 314,660 of them. No decap cells are used, because they break the kit's
Metal1 spacing rule (M1.b). The chip's fill must therefore cover only the area
outside the block's outline.

The top's sign-off DRC runs the kit's extra rules on the filled layout. It
found 0 markers and took 4,047 s, most of it in the latch-up rule group, which
runs on one core (``runs/release-1.0.rst``). Metal density is not checked
(Known limits).

Hand-off views
==============

``make handoff`` writes the views of each level into
``build/handoff/<level>/`` (``lane`` and ``top``). The top is the block the
chip places. The lane's views are delivered for information, because the
top's views and checks are built on them.

- GDS, with the kit's cell and SRAM layouts merged, and the lanes' GDS merged
  into the top's.
- Abstract LEF, whose pins carry their antenna areas. The lane's abstract
  gives the gate and diffusion areas of its pins, which the top's antenna
  check reads. Its ``test_mode`` pin has no gate area, because the lane does
  not read it. Each lane carries a diode beside each of its signal pins,
  inside its outline, and beside each SRAM input pin and each cell that an
  SRAM output drives; the top carries one beside each cell that a lane
  output drives. An abstract gives a driver's diffusion at the pin, while
  inside the block only a higher metal may join it, so the chip's wires on
  the top's pins meet the same question: the layout antenna check
  (``scripts/antenna_gds.sh``) measures the top's GDS with the lanes and
  SRAMs drawn in and passes (``runs/antenna-gds.rst``). The layouts built
  with these diodes are signed off in whole runs (the 1.1 top open on its
  frozen tool item alone), and no release has yet been cut from them.
- Liberty views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
  (1.32 V, -40 C) corners.
- The final netlist, with fill cells left out.
- SPEF at each of the three corners.
- One SDC a mode and corner, self-contained, with the values of ``at_mean_arrival``
  written in and no file read from elsewhere.
- The sign-off summary of the level's whole run.
- A checksum manifest of every file above.

The hand-off is recorded in ``runs/handoff.rst``. ``make handoff`` checks
that every shape of the top's GDS lies within its outline, and that the same
check fails on the lane's own GDS, which reaches 0.63 um beyond the lane's
outline.

The Liberty views are abstract timing models of the extracted level, written
one corner a session from the functional constraints with the input drivers
removed. The top's views are written with the lane's view of the same corner
and with the top's parasitics scaled as the sign-off's corners scale them. At
the fast corner the SRAM libraries are characterized at -55 C rather than
-40 C. Because the views come from the functional constraints, they time the
block in func, mbist and tap only (Known limits).

Release 1.1
-----------

Release 1.1 changes the lane only (specification, Release 1.1). Its 19 observe
flip-flops a lane, their parity trees, clock leaf buffers and tie cells are
placed into the routed 1.0 lane by an ECO, and the top's layout is 1.0's as it
stands, with the ECO'd lanes' GDS merged. For the chip team:

- The lane's pins, their shapes and order, their antenna areas and the outline
  are those of 1.0. The ECO held the nets of the lane's ports, the SRAM read
  data and clock nets and the clock nets' neighbours, and routed clear of the
  top's wires over the lanes and of the free Metal4 and Metal5 tracks in the
  abstract's 10 um edge band, so the abstract's obstructions differ from
  1.0's only on Metal2 and Metal3 beside five macro pins at the lane's east
  and west edges, whose nets the ECO taps, and where the router moved a few
  neighbouring wires. The top's routing check passes with the new abstract.
- The lane's timing views change by a few picoseconds (``runs/eco-observe.rst``).
  The top's views are written again over them.
- The chains through the lanes grow (Meiningen-TRK test note, SRAM input
  observation), so a tester program of 1.0 needs its chain lengths and the
  new bits.
- ``make handoff`` writes the 1.1 views of both levels into
  ``build/handoff-1.1/`` by the same steps as the 1.0 views in
  ``build/handoff/``, from the 1.1 sign-off runs (``runs/eco-observe.rst``);
  ``make handoff-observe`` writes the 1.1 views alone.

Release 1.2: the 133 MHz grade
------------------------------

Release 1.2 is a second grade of the block, with ``clk`` at 7.5 ns
(specification, Release 1.2). It is a new implementation of release 1.1's
function at both levels, a drop-in for the chip:

- The top's pins (names, layers, shapes, places), its outline and supply
  taps, and the lane abstract's pins, layers and outline are release 1.1's
  (``make grade-dropin``). The antenna areas of 172 of the lane's pins and
  the abstract's obstructions differ, since the lane is routed afresh; the
  top's routing check passes on the grade's abstract.
- The timing views of both levels are written at 7.5 ns. The chip's
  constraints give ``clk`` 7.5 ns with 0.225 ns of setup uncertainty, and the
  external delays of release 1.0 (pixel stream 5.5 ns, tracking output
  3.8 ns, ring 16 ns, TAP 20 ns) stand, so the pixel bus keeps 2.0 ns to its
  port register.
- The chains keep their number, and each lane's chains hold their observe
  flip-flops where placement stitched them (Meiningen-TRK test note, SRAM
  input observation), so a tester program needs the grade's chain lengths and
  positions.
- Both channel resets run straight down their cleared Metal4 tracks, with
  94 fF and 95 fF of headroom to the router's noise warning (``ring_rst_n``
  had 14 fF in releases 1.0 and 1.1 as released).
- ``make handoff`` writes the grade's views into ``build/handoff-133/`` by
  the same steps as 1.0's and 1.1's, from the grade's sign-off runs;
  ``make handoff-133`` writes them alone.

Routing layers
==============

=====  ========================  ========================================  =================================
level  signals and clocks        supply                                    pins
=====  ========================  ========================================  =================================
lane   Metal2 to Metal5          Metal1 rails, Metal5 straps, TopMetal1    Metal2 to Metal5, east third of
                                 straps, which are the supply pins         the south edge (R0 copy)
top    Metal2 to TopMetal1       Metal1 rails in the arm, TopMetal2 grid   Metal3 and Metal5 west and east,
                                                                           Metal2 and Metal4 north and south,
                                                                           supply taps on TopMetal2
=====  ========================  ========================================  =================================

Metal1 holds the cells' pins and rails at both levels. Over the block, chip
wiring may use only the room that the abstract leaves on Metal1 to TopMetal1,
and none of TopMetal2.

Reset wires in the channel
==========================

The channel has no rows, so ``ring_rst_n`` and ``trst_n`` run about 1.1 mm
from their pins at the north and south ends of the channel to their first
cell in the arm, with no buffer on the way. A glitch on either wire is a reset
of the ring or of the TAP. The route stage clears the Metal4 track of each
reset pin with routing blockages that keep every other wire 2.4 um away, on
Metal4 and on the layers over and under it, makes the receiver in the arm a
kept ``sg13g2_buf_16`` fixed on the site in line with the pin, and routes both
resets before every other net (``runs/top-channel.rst``,
``runs/pixel-port.rst``).

- ``trst_n`` has its pin on Metal4 and runs alone down the cleared track.
- ``ring_rst_n`` has its pin on Metal2, steps up to Metal4 at the pin and
  runs alone down the cleared track.

The channel noise check (``make channel-noise``, among the own checks) lists
the 65 nets along the channel with the router's noise figure for each. On the
final layout the router warns of none of them. For the two resets the check
gives the headroom instead, the extra load at the pin at which the router
first warns (at 0.62 of the supply).

================  ========  ==========================  ========
net               total fF  largest aggressor, fF       headroom
================  ========  ==========================  ========
``trst_n``        84.9      -                           94 fF
``ring_rst_n``    84.6      -                           95 fF
================  ========  ==========================  ========

The headroom assumes the drive of the constraints, so the chip should drive
both pins from a buffer at least as strong as ``sg13g2_buf_4``, placed at the
pin. The chip's wire from that buffer adds to the load and must stay well
under the headroom, and switching wires should not run beside either reset on
the approach.

Known limits
============

- The Liberty views of both levels are written from the functional
  constraints alone, where ``scan_en`` and ``test_mode`` are held at 0.
  ``scan_en`` has no timing arc in any view, and the shift and capture modes
  cannot be timed from the views. Both modes are signed off inside the block
  and timed flat across both levels (``runs/release-1.0.rst``).
- ``scan_en`` is a constant in every mode of the sign-off, and its change is
  timed only by the flat timing of the shift mode against a 40 ns dead cycle
  (Meiningen-TRK test note, Shift and capture timing, recorded in
  ``runs/release-1.0.rst``).
- The shift mode has no setup check on ``tdo`` and ``tdo_en``. The TAP must
  stay in Run-Test/Idle while the chains shift.
- The IDCODE manufacturer field is 11'h000 until the chip gives its code.
- The ring node answers to address 4'h3 (``RING_NODE`` in the shared package),
  which no other node on the chip's ring may use.
- Power and drop are static, at the typical corner, from activity of a
  simulation without cell delays, so glitch power is left out, and with the
  taps as ideal sources (``runs/release-1.0.rst``). No dynamic drop analysis
  has been run.
- Metal density is not checked at either level. In release 1.0 the lane's
  DRC runs without the kit's extra rules, which the top's DRC runs; in
  release 1.1 both levels run them (``runs/eco-observe.rst``).
- The top's DRC and LVS treat the lanes as black boxes, which the lane's own
  run checks (``runs/release-1.0.rst``).
- The crossing check of the top takes the test-mode resets and ``trst_n`` on
  their written reasons without verifying them (``runs/release-1.0.rst``).
- The full-chip gate-level runs simulate the final netlists without timing
  (``make gate-sim``, ``runs/release-1.0.rst``). Timing is covered by the
  sign-off and flat timing.
- No ATPG has been run, so fault coverage is not measured. In release 1.0
  the logic that reaches only the SRAMs' functional ports is tested by nothing
  in production; release 1.1 observes those nets through parity flip-flops
  (Meiningen-TRK test note, Production test patterns).
