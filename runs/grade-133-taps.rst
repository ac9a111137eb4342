=========================================
Release 1.2.1: observe taps from the pins
=========================================

Release 1.2.1 is the 133 MHz grade of release 1.2 with every SRAM functional
input pin of the lane observed after its last buffer. The RTL, constraints,
outline, pins and limits are 1.2's. Only the lane's route stage changed: its
tap step now finds each parity tree from its flip-flop and pairs the tree's
inputs with the pins by their source, and its check reads the result from
the pins. The record also traces the lane's rise in static drop from 1.1 to
the grade, and the top's stages now name the lane's views among their inputs
from the first build.

Why 19 pins were missed in 1.2
===============================

In 1.2 the forced-net simulation (``make grade-observe-force-sim``) saw 344
of the 363 pin nets at their flip-flops, and three forces moved a flip-flop
of another SRAM. The lane's placement, clock tree and final databases of
the 1.2 release run were read along each of those pins' driver chains and
the tree inputs of the pin's group.

The four 512x64 banks take the same write data, so each ``bank_din`` bit
feeds four macro pins and four parity trees. Placement's design repair
builds one buffer and inverter tree for each bit, and hangs the four pins
and the four tree inputs on whichever branch suits it. The trees' own
inverters, and in two bits another SRAM's tree inverter, became part of
those branches. The 1.2 tap step paired a tree input with a pin when a walk
up from each, through buffers and pairs of inverters, ended on the same
net. Each miss is one of the following.

==============================================  ==========================================  ==============================
pins                                            structure on the 1.2 lane                   made by
==============================================  ==========================================  ==============================
``u_w1`` ``A_DIN[1]``, ``[2]``, ``[3]``,        a delay cell (``dlygate4sd2_1``,            hold repair, clock tree stage
``[6]``, ``[8]``, ``[10]``, ``[12]``            ``dlygate4sd3_1``) drives the pin; the
                                                walk knew only ``dlygate_`` names and
                                                stopped, so the tree input stayed on
                                                the branch of ``u_w0``'s or ``u_t``'s pin
``u_w1`` ``A_DIN[32]``, ``[35]``;               the tree reads the net between the two      design repair, placement
``u_t`` ``A_DIN[41]``, ``[43]``, ``[46]``;      inverters of a pair, or past a single
``u_w2`` ``A_DIN[0]``                           inverter, or the pin's chain has a buffer
                                                between two inverters; the walk passed
                                                inverters only in adjacent pairs, so no
                                                pair was found and the input was skipped
``u_w0`` ``A_DIN[23]``, ``[37]``;               a tree inverter of the observe module       design repair, placement;
``u_t`` ``A_DIN[37]``;                          drives the pin's chain, or the tree reads   setup repair of the clock tree
``u_w2`` ``A_DIN[28]``, ``[33]``                the bit through another SRAM's tree         stage (``remap*``)
                                                inverter or a gate that setup repair
                                                rebuilt; the step tapped the inverter,
                                                which no longer fed the tree
``u_t`` ``A_DIN[0]``                            its own tree is tapped, but ``u_w2``'s      design repair, placement
                                                pin chain hangs off its pin's net, and
                                                ``u_w2``'s tree was not moved
==============================================  ==========================================  ==============================

The three stray flip-flops are one case. Repair chained ``u_w1``'s pin
nets of ``A_DIN[51]``, ``[57]`` and ``[58]`` behind ``u_w0``'s, and
``u_w0``'s tree reads those bits on ``u_w1``'s pin nets. The 1.2 step took an
input behind its own pin as observed already, so a force on ``u_w1``'s pin
also flipped ``u_w0.u_observe.parity_held[3]``, and ``u_w0``'s own pins of
those bits were seen only through ``u_w1``'s. The route stage's own check
walked the same way, skipped every input it could not pair, and passed.

The fix
=======

``flow/lane/observe_taps.tcl`` holds the new step, which the route stage
runs before global routing:

- Each of the 19 parity flip-flops is traced back from its D input through
  the observe module's XOR cells, passing buffers, inverters and delay cells
  of any name. An XOR input whose chain ends on any other driver is a tree
  input, with that driver's net as its source.
- The pins of the flip-flop's group come from the RTL's edge order (the
  observe patch), each with its own source. Each tree input is paired with
  the one pin of its group that has the same source. A source that no pin or
  two pins share, and a pin that no input or two inputs take, stop the stage.
- Each input moves to a tap of its own pin, a ``buf_2`` beside the pin's
  driver, fed from the net at the pin. Where the input took the inverted
  signal the tap is an ``inv_2``, so the trees keep their function (9 of the
  363 taps). Repeaters left without a load are removed (one, a tree inverter).
  The pins' nets and the taps are then kept from later repairs.

On the 1.2 clock tree database the step paired all 363 pins at once. Every
pin now has a tap, where 1.2 gave 262 of them one, so the trees' wires stay
off the pins' nets, which is what kept the pins within slew in 1.2.

The route stage's check (``check_observe_taps``, also ``make
grade-observe-taps-check`` on a finished lane) is judged from the pins. For
every ``A_ADDR``, ``A_DIN``, ``A_MEN``, ``A_WEN`` and ``A_REN`` pin of the
five macros it searches forward from the net at the pin, through every cell
but flip-flops, latches and SRAMs, stopping at another pin's net. The net
must reach its group's flip-flop through a tap that it drives, and reach no
other parity flip-flop. ``make grade-observe-taps-check-bad`` moves the tree
input behind ``u_w1`` ``A_DIN[1]``'s tap ahead of the pin's delay cell, and
the check fails on that pin alone.

=============================  =================  ==========  ==========  ======
lane                           check from pins    unobserved  untapped    stray
=============================  =================  ==========  ==========  ======
1.2 release run (62bf2bd)      fails              21          80          3
bypassed tap (bad case)        fails              1           0           0
rebuilt grade (aa54c5a)        passes             0           0           0
=============================  =================  ==========  ==========  ======

On 1.2 the check counts 21 unobserved pins where the simulation missed 19:
it counts ``u_w0``'s three pins behind the strays, which the simulation sees
through ``u_w1``'s pins, and it leaves out ``u_t`` ``A_DIN[0]``, whose own
tree is tapped. The 80 untapped pins (35 of ``u_w1``, 29 of ``u_p``, 16 of
``u_t``) are those whose tree took the pin's net itself in 1.2, without a
tap.

==============================  ===================  ======================
figure                          1.2 release run      rebuilt grade lane
==============================  ===================  ======================
forced-net simulation           344 of 363, 3 stray  363 of 363, 0 stray
capture simulation              76 of 76             76 of 76
taps at the macro pins          262                  363 (9 inverting)
lane setup, flow, slow          +0.398 ns            +0.310 ns
lane hold, flow, fast           +0.111 ns            +0.109 ns
SRAM leads, slow                0.636 to 0.716 ns    0.655 to 0.709 ns
lane cell area                  390,678 um2          390,807 um2
top setup and hold, flow        +0.350, +0.078 ns    +0.346, +0.073 ns
==============================  ===================  ======================

The rebuilt figures are the flow's own reports of the lane and top built on
aa54c5a (``build/g133/lane/final.rpt``, ``build/g133/top/final.rpt``); the
release run below gives the sign-off's.

Static drop of the lane, 1.1 against the grade
==============================================

The lane's static drop rose from 0.274% in 1.1 to 0.436% in the grade, while
its power rose from 43.4 to 49.3 mW. Both release runs' IR reports
(``ir/VSS.voltage.csv`` and ``ir/VSS.current.csv``, the same for VDD) were
read, and the supply shapes of the three final DEFs compared.

Each row's Metal1 rail reaches a TopMetal1 strap of its net through one via
stack at each crossing, two cuts wide, about 42 ohm with the sign-off's cut
resistances. The Metal5 straps meet no rail, so each rail is a branch of its
own and the drop at a cell is close to 42 ohm times the current of the
busiest stack on its rail. In every stack node read, drop over stack
current came to 42.0 ohm.

The grid is the same in 1.0, 1.1 and the grade, shape for shape (16,484 VDD
and 16,493 VSS shapes), and every crossing of a rail and a strap of its net
has its stack. The grade's placement put much more current on two rails. On
VSS the bottom rail of the channel between ``u_w2`` and ``u_t`` (y = 536.76
um, just below the channel's partial placement blockage, packed to about
95%) carries 237 uA against 125 uA in 1.1, 58 repair buffers instead of 33.
Its stack at x = 921.2 um carries 119.8 uA, where 1.1's busiest carried 76.6
uA, and gives 5.03 of the 5.23 mV worst drop (``load_slew8585``). On VDD the
rail just above ``u_p`` carries 284 uA against 42 uA, with two ``buf_16``
clock buffers and 43 repair buffers on it. Away from those two rails the
grade's worst drop is 3.19 mV on VSS and 2.28 mV on VDD, close to 1.1's 3.29
and 1.94 mV.

So the rise is the grade's placement loading single rails, not a fault of
the grid, and the grid stays as it is. The figure remains within the 0.8%
limit. Wider stacks at the channel's crossings and the rail above ``u_p``
would lower it; that has not been run.

::

    trk_lane_observe  ir/VSS.log  Worstcase IR drop: 3.29e-03 V  Percentage drop: 0.27 %
    trk_lane_133      ir/VSS.log  Worstcase IR drop: 5.23e-03 V  Percentage drop: 0.44 %
    trk_lane_observe  ir/VSS.current.csv  Metal1,921.0650,740.8800,Metal2,921.2000,740.8800,7.657e-05
    trk_lane_133      ir/VSS.current.csv  Metal1,920.9950,536.7600,Metal2,921.2000,536.7600,1.198e-04

The analysis was not rerun with another grid, and the top's drop, dynamic
drop and current density were not looked at.

The top's rerun after a clean build
===================================

The top's stages and synthesis listed the lane's views by a wildcard that
make expands when it starts, so in a clean clone their input stamps lacked
the views and the next make ran the top's stages again. They now name the
views' paths, and the top's synthesis also waits for the lane's abstract,
which it reads. Rebuilt on the new stamps, the 1.0 lane and top gave the
release hashes again (lane ``final.def`` 9eff3fa928c28d4c, top ``final.def``
6800933060494300).
