===============================
Meiningen-TRK integration notes
===============================

Meiningen-TRK is handed to the chip as one hard block, ``trk_top``, in IHP
SG13G2. It holds the spine logic and four placements of the hardened
correlation lane ``trk_lane``, runs its core at 117.6 MHz (8.5 ns) and has
three clocks that are asynchronous to each other in normal operation. The
ports, ring registers and TAP instructions are defined in the interface
document (Meiningen-TRK interfaces), and the test procedures in the test note
(Meiningen-TRK test note). These notes cover what the chip team needs to place,
power, constrain and connect the block.

Views
=====

Both levels are built with make from the repository root. Results land under
``build/`` (set ``BUILD`` to move them), in ``build/lane`` for the lane and
``build/top`` for the top. ``make lane`` builds every lane view below but the
constraints, which are sources.

===================  =====  =========================  ================================================
view                 level  target                     file
===================  =====  =========================  ================================================
synthesized netlist  lane   ``synth-lane``             ``build/lane/synth.v``, copied to
                                                       ``build/synth/trk_lane.v`` by ``lane``
abstract (LEF)       lane   ``place-lane``, rewritten  ``build/lane/trk_lane.lef``
                            by ``finish-lane``
GDS                  lane   ``finish-lane``            ``build/lane/final.gds``
routed netlist       lane   ``finish-lane``            ``build/lane/final.v`` (fill cells left out)
DEF                  lane   ``finish-lane``            ``build/lane/final.def``
SPEF                 lane   ``finish-lane``            ``build/lane/final.spef``
Liberty, slow        lane   ``views-lane``             ``build/lane/trk_lane_slow.lib`` (1.08 V, 125 C)
Liberty, typical     lane   ``views-lane``             ``build/lane/trk_lane_typ.lib`` (1.20 V, 25 C)
Liberty, fast        lane   ``views-lane``             ``build/lane/trk_lane_fast.lib`` (1.32 V, -40 C)
SDC                  lane   none                       ``constraints/trk_lane_<mode>.sdc``
synthesized netlist  top    ``synth-top``              ``build/top/synth.v``
placed DEF           top    ``place-top``              ``build/top/place.def``
power taps           top    ``floorplan-top``          ``build/top/power_sources.toml``, copied to
                                                       ``flow/top/power_sources.toml`` by
                                                       ``top-sources``
GDS                  top    ``top``                    ``build/top/final.gds`` (lanes merged)
routed netlist       top    ``top``                    ``build/top/final.v`` (fill cells left out)
DEF                  top    ``top``                    ``build/top/final.def``
SPEF                 top    ``top``                    ``build/top/final.spef``
abstract (LEF)       top    ``views-top``              ``build/top/trk_top.lef``
Liberty, per corner  top    ``views-top``              ``build/top/trk_top_<corner>.lib`` (slow, typ,
                                                       fast)
SDC                  top    none                       ``constraints/trk_top_<mode>.sdc``
===================  =====  =========================  ================================================

The lane Liberty views are abstract timing models of the extracted lane,
written one corner a session from the functional lane constraints with the
input drivers removed. The edited copy lies beside each view as
``views_<corner>.sdc``. At the fast corner the SRAM libraries are characterized
at -55 C rather than -40 C. Synthesis of the top times the lanes with the slow
view, and placement of the top reads the slow and fast views.

The top's Liberty views are written the same way, one corner a session with
the lane's view of that corner, from the top's functional constraints and its
extracted parasitics scaled as the sign-off's corners scale them. ``make
handoff`` gathers every view of both levels in ``build/handoff``.

Outline and pins
================

The top is a square of 3543.84 um, twice the lane width of 1752.00 um plus a
channel of 39.84 um between the lane columns. The channel is 83 vertical
tracks of 0.48 um rather than a round 40 um, so that the pins of the mirrored
lanes stay on the routing tracks of the top. The lanes (1752.00 x 1096.20 um)
sit in the corners, flush with the outer die edges, and the east-west arm
between them is 3543.84 - 2 x 1096.20 = 1351.44 um tall. Standard-cell rows fill the arm
alone, from y = 1107.54 um to 2434.32 um, and the channel carries only ring,
TAP, scan and supply wires.

========  ==========  ===========  =================
instance  tile        orientation  origin (um)
========  ==========  ===========  =================
u_lane0   north-west  R0           (0, 2447.64)
u_lane1   north-east  MY           (1791.84, 2447.64)
u_lane2   south-west  MX           (0, 0)
u_lane3   south-east  R180         (1791.84, 0)
========  ==========  ===========  =================

The lanes are mirrored so that their pins lie on the arm next to the vertical
centre line of the die.

The top has 184 signal pins. The pixel port and the tracking output take the
ends of the arm, and the ring, TAP, boundary-register and scan pins stand at the
two ends of the channel.

=====  =============================================================  =====  ===============  =============================
edge   ports                                                          count  layers           range
=====  =============================================================  =====  ===============  =============================
west   ``clk``, ``rst_n``, ``pix_tdata[47:0]``, ``pix_tuser``,        53     Metal3, Metal5   y = 1107.54 to 2434.32 um
       ``pix_tvalid``, ``pix_tready``
east   ``trk_data[63:0]``, ``trk_valid``, ``trk_ready``               66     Metal3, Metal5   y = 1107.54 to 2434.32 um
north  ``ring_clk``, ``ring_rst_n``, ``ring_in_data[7:0]``,           20     Metal2, Metal4   x = 1754.00 to 1789.84 um
       ``ring_in_valid``, ``ring_out_data[7:0]``, ``ring_out_valid``
south  ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``,    45     Metal2, Metal4   x = 1754.00 to 1789.84 um
       the six ``bsr_`` ports, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
=====  =============================================================  =====  ===============  =============================

The pin placer sets the pins at least two tracks apart anywhere within these
ranges, so exact positions must be read from the top DEF of the build being
integrated. The supply pins are the taps described under Power.

The channel has no rows, so ``ring_rst_n`` and ``trst_n`` run about 1.1 mm
from their pins to the first cell in the arm with no buffer. With the
constraints' ``sg13g2_buf_4`` as driver, the router estimates that switching
neighbours could lift them to 0.76 and 0.69 of the supply
(runs/top-signoff.rst). No check of the sign-off fails on it, but a glitch
on either is a reset. The chip should drive both pins from a buffer of at
least that strength placed at the pin, keep switching wires from running
beside them on the approach, and judge the noise again with its own
neighbours.

Power
=====

The lane supply pins are its TopMetal1 straps, 10 um wide at a pitch of
75.6 um a net, running over the full lane height. Inside the lane, Metal1
rails and Metal5 straps reach them, and the SRAM array supply (``VDDARRAY!``)
is tied to ``VDD``.

The top grid is on TopMetal2 alone, as two interleaved combs.

- A 20 um strap is centred over every lane TopMetal1 pin of its net and runs
  the full height of the die. The two lanes of a column share their straps,
  which gives 46 straps a net.
- The ``VDD`` straps hang from a 30 um bar along the north edge, and the
  ``VSS`` straps rise from a 30 um bar along the south edge. Each strap stops
  10 um short of the other net's bar.
- In the arm, the Metal1 rails reach the straps through via stacks two cuts
  wide.
- TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side
  for more than 50 um (the kit's TM2.bR). The grid stage checks every pair of
  neighbouring straps.

The block is fed through five taps a rail. Each tap is a 30 x 30 um TopMetal2
pin on its bar, centred on the middle of one fifth of the die width. The drop
analysis feeds the grid at exactly these ten points, so every tap must be
connected.

===  ========  ===========  ===========
tap  x (um)    ``VDD`` y    ``VSS`` y
===  ========  ===========  ===========
1    354.0     3528.84      15.0
2    1063.0    3528.84      15.0
3    1772.0    3528.84      15.0
4    2481.0    3528.84      15.0
5    3189.0    3528.84      15.0
===  ========  ===========  ===========

The static drop limit is 2% at 1.25 times the power of at-speed memory BIST on
every macro. Because the drop scales with current, this is 1.6% at the BIST
power itself, shared as 0.8% in the lane and 0.8% at the top. The sign-off
takes its power from the BIST window of the testbench. The figures in the
specification (Meiningen-TRK specification, Static IR drop), about 0.2 W for
the block and about 5.5 mV (0.46%) along a strap, are estimates from the
planned power. The whole sign-off runs read 0.270% in the lane and 0.306% at
the top, fed at the ten taps above.

Clocks and resets
=================

=============  =====  ===================  ==================
clock          pin    period               in shift mode
=============  =====  ===================  ==================
``clk``        west   8.5 ns (117.6 MHz)   40 ns
``ring_clk``   north  40 ns (25 MHz)       40 ns
``tck``        south  50 ns (20 MHz)       40 ns
=============  =====  ===================  ==================

The three clocks are asynchronous to each other in every mode but scan shift,
where the tester drives all three with one 25 MHz waveform. Every path between
them ends in a two-stage synchronizer, or in data that a toggle handshake or a
synchronized flag holds still. The clock trees of the top are not built yet.
The plan brings ``clk`` from its west pin in one trunk to the spine centre,
balanced to the insertion delay of the lanes, and gives ``ring_clk`` and
``tck`` small trees in the arm (Meiningen-TRK specification, Floorplan and
clocking).

The three resets are active low and asserted asynchronously. Each must be held
low for at least 200 ns. Each can be applied alone, since the settings and
status handshakes carry the current values across again after any reset.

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
derates of 0.95 and 1.05 on cells and nets. Each file takes ``at_mean_arrival`` from
a Tcl file outside the repository (``sdc.tcl`` of the sign-off tool), and the
mbist and tap files read the func file by a path relative to the repository
root. Another timer needs both.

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
tester, so their ports take 10 ns, and the straight path from ``tdi`` to ``bsr_tdi`` then
keeps 40 - 20 - 10 - 1.2 = 8.8 ns even at the 25 MHz shift rate. ``scan_en``
is held by case analysis in every mode and has no budget.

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
11:1   manufacturer     11'h000, to be set by the chip
0      fixed            1
=====  ===============  ==========================================

The manufacturer field must carry the JEDEC identity code of the chip. It is
the ``IDCODE`` constant of the shared package (``rtl/trk_pkg.sv``), so setting
it needs a new synthesis of the top, but not of the lane.

Routing layers
==============

=====  ========================  ========================================  =================================
level  signals and clocks        supply                                    pins
=====  ========================  ========================================  =================================
lane   Metal2 to Metal5          Metal1 rails, Metal5 straps, TopMetal1    Metal2 to Metal5, east third of
                                 straps, which are the supply pins         the south edge (R0 copy)
top    Metal2 to TopMetal1       Metal1 rails in the arm, TopMetal2 grid   Metal3 and Metal5 west and east,
                                                                           Metal2 and Metal4 north and south
=====  ========================  ========================================  =================================

Metal1 holds the cells' pins and rails at both levels. TopMetal2 over the
block is taken by the grid, so chip wiring over the block should stay off it.

Known limits
============

- The top is not yet routed. It has no clock trees, GDS, abstract, Liberty
  view, routed netlist or SPEF, and no target builds them. Pin positions will
  move when the top is placed again.
- The lane timing views are written from its functional constraints alone,
  where ``scan_en`` and ``test_mode`` are held at 0. ``scan_en`` has no timing
  arc in any of the three views, so the top cannot time the shift enable of
  the lanes through them.
- ``scan_en`` is a constant in every mode, so its change between shift and
  capture is never timed. Test patterns must give it time to settle before a
  capture edge.
- The shift mode has no setup check on ``tdo`` and ``tdo_en``. The TAP must
  stay in Run-Test/Idle while the chains shift.
- The IDCODE manufacturer field is 11'h000 until the chip sets it.
- The ring node answers to address 4'h3 (``RING_NODE`` in the shared package).
- The power and drop figures are estimates. No drop analysis of the routed
  top has been run.
- No gate-level simulation of the final netlists exists yet.
