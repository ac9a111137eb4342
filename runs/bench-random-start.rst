==============================
Testbench from a random start
==============================

Every testbench run passed from the simulators' normal start, but the
workload run failed from a random two-state start (seed 1 in the four-state
simulator's two-state mode, seeds 2 and 4 in Verilator): result 1 was
``002bf0000a0000d1`` where the model gives ``0004b000190000d9``. The
sign-off's gate simulation starts every run from three random states and from
all ones, so this had to be fixed before any netlist run.

Cause
=====

Randomizing one module at a time placed the fault in the complex multiplier.
Its three-bit valid delay line has an asynchronous reset, but it is clocked by
the lane's gated datapath clock, which was enabled only while a frame runs.
When the core reset synchronizer started at 0, the lanes' ``rst_n`` was low
from time zero and never fell, and the gated clock had no edge during reset,
so the delay line kept its power-up value ``111``. On the first clock edge of
frame 0 the multiplier delivered three products before any operand, every
later point of the frame moved by three places, and the template written at
the end of the frame was wrong. Result 0 still matched, because a lane with no
valid template reports zeros; result 1 was the first to use the template.

Fix
===

The datapath clock gate is also open while ``rst_n`` is low, so every register
with a reset on that clock sees edges during reset whatever its start state.
No reset was added to the datapath registers.

==========================================  ===============  ==========
start                                       before           after
==========================================  ===============  ==========
normal start, both simulators               11 of 11 pass    11 of 11
Verilator seeds 1 and 3, all ones           11 of 11 pass    11 of 11
Verilator seeds 2 and 4                     3 of 11 pass     11 of 11
four-state simulator, seeds 1 to 4 and 1s   workload fails   55 of 55
==========================================  ===============  ==========

The frame interval stayed at 12,579 cycles. Gate-level runs from random starts
have not been made yet.
