=====================================
Pixel port: beats framed as taken
=====================================

The pixel port framed each beat one cycle after it transferred, under the
conditions of that later cycle. This record gives the cause, the testbench
runs before and after the repair, the rebuilt layouts and their sign-off.
The interface note (Pixel stream; TAP, MBIST_RUN) and the specification
(Normal operation; Errors and special cases) state the port's behaviour.

Cause
=====

Read in ``rtl/trk_pixel_port.sv`` as it stood at e6004bd, the port of
releases 1.0 to 1.2:

- ``pix_tready`` was a register whose next value came from the framing's
  state, and each beat reached the framing from the port register one cycle
  after it transferred. The framing therefore decided on up to two beats
  that the port had already taken.
- The last-beat rule saw a frame's 1024th beat only in the cycle after it
  transferred, so the port stayed open for one more edge and took a beat
  there (a stray beat, or the next frame's first beat, which then waited).
- The framing started a frame only while its start conditions (settings,
  ``TRACK_ENABLE``, no BIST request, tile buffers free) held for the beat at
  its head. A first beat taken just before one of them fell waited in the
  skid buffer with ``pix_tready`` low until they held again: a frame stalled
  after its first beat, without bound under back-pressure, and with
  ``TRACK_ENABLE`` cleared a taken first beat held the port until it was set
  again.
- At a BIST request the framing discarded the frame in the first cycle of
  the request, while beats taken before ``pix_tready`` fell were still in
  the port register and the skid buffer. A frame whose last beats were taken
  then was lost with one error, and a frame whose first beats were taken was
  completed after BIST from those beats.

Testbench before the repair
===========================

The testbench's pixel port checks (``tb/trk_tb.sv``, ``tb/trk_tb_pixel.sv``,
commit e6004bd): ``pix_tready`` low for at most two cycles before a frame's
third beat and high from then to its 1024th; ``pix_tready`` low in the cycle
after a 1024th beat; in ``+test=framing`` a frame that cuts a
``TRACK_ENABLE``-cleared frame goes in whole, and a first beat is offered in
each cycle around the fall of ``pix_tready`` after ``TRACK_ENABLE`` is written
clear; in ``+test=mbist`` MBIST_RUN meets a frame's last four beats and its
first eight at 13 offsets each, and FRAME_ERRORS is judged against the beats
taken.

``tools/bench.sh`` at 8.5 ns with e6004bd's testbench on the port before the
repair: 4 of 28 runs passed. ``+test=tap`` and ``+test=reset_tap`` passed in
both simulators; the other ten runs, and the four runs from random starts,
failed in both, each first with "pix_tready 1 in the cycle after the last
beat of frame 1".

The repair
==========

Commit 1aae3ae. Every beat taken is framed in the next cycle, from the port
register, under the decisions made when it was taken; the skid buffer and the
held start are gone.

- A beat with ``pix_tuser`` starts a frame: ``pix_tready`` was high for it,
  so either the start was allowed when it was taken or a frame was in
  progress, which it cuts.
- ``pix_tready``'s next value counts the beat on the pins: it falls at the
  edge that takes a frame's 1024th beat (the framing, with the port
  register's beat counted, has taken 1023), and a first beat taken at that
  edge keeps it open for its frame. Between frames it rises only while a
  start is allowed, and not in the cycle in which the framing takes a last
  beat.
- A BIST request discards the frame in progress only once ``pix_tready`` is
  low and the port register holds no taken beat, so a frame whose 1024 beats
  were all taken is committed and answered before BIST runs.
- The port counts as idle for BIST only with no beat in the port register.
- A BIST request still closes the port at the same edge: ``pix_tready``'s
  next value holds the request as before, so the last clk edge at which the
  port takes beats after MBIST_RUN (interface note, TAP) is unchanged. Once
  a frame's first beat is taken, ``pix_tready`` stays high to its 1024th beat
  unless BIST is requested, within the interface note's bound of two low
  cycles.

``pix_tvalid`` and ``pix_tuser`` now pass three gates to ``pix_tready``'s
flip-flop. In the 133 MHz top's final stage that path had +0.200 ns at the
slow corner with the 5.5 ns input budget, next to +0.186 ns on the data pins'
path to the port register.

Testbench after the repair
==========================

``tools/bench.sh`` at 1aae3ae: 28 of 28 runs pass at 8.5 ns
(``designs/trk_top.json``) and at 7.5 ns (``designs/trk_top_133.json``), in
both simulators and from the random starts. ``+test=mbist`` printed "BIST
race: 3 whole, 16 partial and 7 unstarted frames" at both periods.

``signoff run signoff/trk_top.toml --only design,bench,coverage,mutants`` on
the same tree: all four passed. The mutants that survived are those listed in
the test note (top 2, 17, 27 and 92; 92 is ``frame_number[7]`` of the port,
which no port of the block shows).

Layouts
=======

The lanes do not hold the port, and all three rebuilt lane layouts are
byte for byte those of the 1.2.1 candidate (final DEF and GDS: 1.0
9eff3fa928c28d4c and c1eb8b9600063b88, 1.1 1717a30cf0c03f26 and
c3c60ee56ca45cce, grade 22bfea6313258fdc and dc9df586dde753b3; the first 16
hex digits of SHA-256). The 1.1 lane's ECO reads the 1.0 top's wires over the
lanes, which changed, and came out the same. The three tops were laid out
afresh.

- First build (clean clone of 1aae3ae): the 1.0 top's
  route stage stopped with one Metal2 spacing violation left after the
  router's rounds, at ``res_valid`` of ``u_lane1``. The router met the pin
  sideways, 0.12 um inside the lane's outline, beside the obstruction that
  holds the pin's own wire in the lane's abstract from 0.32 um inside. In
  the 1.2 top the same pin was entered straight from below. Fix, commit
  7378fd5: Metal2 is blocked along each lane's pin edge from 0.06 to 1 um
  inside its outline, but for each pin's column and 0.25 um beside it, until
  routing ends; every pin is then entered straight. A test route of the 1.0
  top from the same clock-tree database closed with 0 violations.
- Second build (7378fd5): all five databases built. The grade's own check of
  the top's pin places then failed: the 1.0 top's pin placer had moved 177
  of its 184 signal pins with the new netlist, so the 1.0 and 1.1 tops were
  no longer drop-ins for the chip. Fix, commit b74b9b5: every top takes its
  pins from ``flow/top/pin_places.txt``, release 1.0's, as the grade's top
  already did. The 1.0 top's pins then equal the file, and the grade's top,
  whose inputs did not change, built byte for byte as before.

Sign-off
========

One clone, ``/var/cache`` on the machine of 2026-12-27 (fifteen cores,
47 GB), empty home folder. Times are UTC.

- 17:43: ``make signoff SIGNOFF_RECORD="trk_top trk_top_observe
  trk_top_133"`` at b74b9b5. Its builds found every stage's inputs unchanged.
  ``trk_lane`` ran 17:43 to 17:55, ``trk_lane_observe`` 17:43 to 18:47 and
  ``trk_lane_133`` from when the 1.1 lane's DRC peak had passed to 19:10.
- 18:10: the own checks of the same build in a second clone (all but flat
  timing, which needs the sign-off runs) failed on one: the channel noise
  check found ``trst_n`` over the router's noise warning. Legalization had
  moved its receiver 5.8 um aside, and the router had left the cleared Metal4
  track near the pin for one beside ``scan_in[6]`` (52.9 fF of coupling).
  Fix, commit a141cec: every top routes the channel resets first from
  receivers fixed in line with their pins, as the grade's top did. In the
  second clone the 1.0 top then passed the check (``trst_n`` 94 fF of
  headroom, ``ring_rst_n`` 95 fF), and the 1.1 lane's ECO, which reads the
  1.0 top's wires over the lanes, built byte for byte as before.
- 18:43: the waiting part of ``make signoff`` was ended, with the lanes' runs
  left running, since its tops would have judged the 1.0 top before the fix.
  The clone was brought to a141cec and ``make top`` rebuilt the 1.0 top
  (final DEF 4767aa660e20e61e, GDS 5fa0182a1f543866, as in the second clone).
- 18:44 to 20:09: ``trk_top`` by its own target, ``--record``.
- 19:10: ``make observe`` rebuilt the 1.1 lane byte for byte and the 1.1 top
  (DEF equal to 1.0's, GDS 9626cbe03c724c04); the grade's top, whose inputs
  did not change, stayed as built (a32aec8a58958d9b, bda302e2945e49c6).
  ``trk_top_133`` ran 19:10 to 20:28 and ``trk_top_observe`` 19:12 to 20:35,
  each by its own target with ``--record`` and the 16 GB wait of ``make
  signoff``.

=====================  ============================  ======  ============  =========  =====  ======  ========
configuration          result                        passed  setup ns      hold ns    DRC s  LVS s   drop
=====================  ============================  ======  ============  =========  =====  ======  ========
``trk_lane``           SIGNOFF PASS                  30      +0.474        +0.071     625    577     0.272%
``trk_lane_observe``   SIGNOFF PASS                  31      +0.474        +0.088     3,767  600     0.274%
``trk_lane_133``       SIGNOFF PASS                  30      +0.335        +0.107     3,938  372     0.413%
``trk_top``            SIGNOFF PASS                  30      +0.680        +0.066     4,988  722     0.286%
``trk_top_observe``    SIGNOFF OPEN (frozen, tool)   30      +0.680        +0.066     4,677  814     0.287%
``trk_top_133``        SIGNOFF PASS                  30      +0.112        +0.073     4,409  785     0.365%
=====================  ============================  ======  ============  =========  =====  ======  ========

Setup is the worst of func, capture, mbist and tap at the slow corner (shift:
lane +16.144, +16.146 and +16.118 ns; tops +4.030, +4.031 and +3.578 ns), hold
the worst of every mode at the fast corner. DRC ran the kit's extra rules in
every configuration but ``trk_lane``, whose configuration runs the main deck
alone; every run found 0 markers, and LVS was clean. ``trk_top_observe`` is
open on its frozen check alone, a tool item (``signoff/pending``): sign-off
answered "frozen.start is the final layout itself" again.

The three tops' runs each took the lanes as checked ("black boxes, not
checked inside: trk_lane (passed in ...)"). They ran side by side from 19:12
to 20:09 while ``.ci/run`` ran on three more cores; available memory,
sampled each minute, fell to 12 GB at 19:22 and was 13 to 35 GB otherwise.

Top figures against the 1.2.1 candidate's run (``runs/grade-133-taps.rst``)
and the 1.1 release run: synthesized cells of the top's own 5,640 at 8.5 ns
(6,169 in 1.1) and 5,665 at 7.5 ns (6,178), placed 8,111 and 8,191, cell
area 150,965 and 151,707 um2; power in the BIST window 179.7 mW (180.4) and
205.1 mW (205.7). The grade top's setup margin fell from +0.323 to
+0.112 ns: its worst path is ``pix_tdata[4]`` to ``port_beat[4]``, whose
input buffer became a delay cell in hold repair and drives 111 fF to the
port register, which placement put further from the west pins. It is within
the pixel bus's budget and above the limit, so it was not traced further.

The records of ``runs/signoff.csv`` for the three tops were written by these
runs (``--record``) and committed in b11e994; the lanes' runs compared their
figures with the file and held.

Own checks
==========

In the same clone after the runs, by their targets, as ``make signoff`` runs
them: ``make own-checks FLAT_LANE_RUN=build/signoff/trk_lane
FLAT_TOP_RUN=build/signoff/trk_top`` (from 20:12), ``make grade-own-checks``
(from 20:29) and ``make observe-checks`` (from 20:41). All three exited 0,
each failing case failing as it should.

==================================  =====================  =====================  =====================
figure                              1.0                    1.1                    grade
==================================  =====================  =====================  =====================
flat timing, five modes             setup +0.474 ns,       setup +0.474 ns,       setup +0.324 ns,
                                    hold +0.066 ns         hold +0.066 ns         hold +0.039 ns
scan enable tree, 40 ns cycle       10.510 ns,             10.510 ns,             11.645 ns,
                                    +30.076 ns             +30.076 ns             +28.886 ns
chains (longest over the mean)      740 to 777 (+1.25%)    740 to 792 (+2.57%)    740 to 783 (+1.41%)
capture simulation                  -                      76 of 76               76 of 76
forced-net simulation               -                      363 of 363             363 of 363, 0 stray
channel resets' noise headroom      94 fF, 95 fF           as 1.0                 94 fF, 95 fF
gate-level runs, final netlists     12 of 12               12 of 12               12 of 12
==================================  =====================  =====================  =====================

The 1.1 checks also proved the ECO'd lane equal to the 1.0 lane at its ports
and SRAM pins, found the observe flip-flops' clocks within 0.052 ns of their
neighbours and every SRAM lead in its window, the 1.1 top's DEF, netlist and
SPEF equal to 1.0's, and the 304 ``A_DOUT`` and 22 SRAM clock nets wired as
in 1.0. The grade's checks also passed the taps judged from the pins (0
unobserved, 0 untapped, 0 stray), the port budgets, the SRAM lead window and
the drop-in check against 1.1 (outline, 184 signal and 2 supply pins equal).
The grade's forced-net simulation passing within the checks of a whole
sign-off closes the miss of release 1.2, whose row leaves
``signoff/pending``.

Clean clone
===========

``make lane top observe grade-lane grade-top`` in a clean clone of b11e994,
whose design and flow files are a141cec's (later commits change records and
documents), from 20:57 to 21:13 on seven cores, built the final DEF and GDS of
all six layouts byte for byte as the sign-off runs judged them (first 16 hex
digits of SHA-256):

==============  ================  ================
layout          DEF               GDS
==============  ================  ================
1.0 lane        9eff3fa928c28d4c  c1eb8b9600063b88
1.0 top         4767aa660e20e61e  5fa0182a1f543866
1.1 lane        1717a30cf0c03f26  c3c60ee56ca45cce
1.1 top         4767aa660e20e61e  9626cbe03c724c04
grade lane      22bfea6313258fdc  dc9df586dde753b3
grade top       a32aec8a58958d9b  bda302e2945e49c6
==============  ================  ================

``.ci/run`` passed on a clean clone of 2755948 (a141cec's design and flow
files, and the layout pictures) with an empty home folder, 21 of 21 in
1,809 s on three cores, beside the sign-off runs, and on a clean clone of
1127578, whose later commits change documents only, 21 of 21 in 1,861 s on
twelve cores.

Hand-off
========

``make handoff`` in the same clone at b11e994 (from 20:57): ``views-top``,
then the views of 1.0, 1.1 and the grade. For 1.0 and 1.1 every figure read
back from the hand-off views equalled the sign-off's (8 of the lane, 10 of
the top, 0 ps), and the manifests name b11e994 with a clean tree. For the
grade the top's 10 figures read back equal, but the lane's shift setup read
16.094 ns against the sign-off's 16.118 ns, 24.5 ps off against a tolerance
of 10 ps, so ``handoff-133`` stopped before its manifests.

The worst shift path is ``g_chain[2].u_lockup.u_cell`` to ``scan_out[2]``,
whose output budget counts from the reference register of the clock's mean
arrival. The sign-off run's slow session took ``u_butterfly.blend_real[17]``
(clock pin at 1.639 ns), the hand-off session ``u_bist.mem_bist_addr[5]``
(1.614 ns); over all 2,745 register clock pins of the hand-off read the mean
of the late arrivals is 1.624 ns. Both sessions load one corner and call the
same helper, so they rank the registers on different arrivals; which input
differs (netlist and parasitics against DEF and parasitics) was not traced.
The grade's lane is 1.2.1's candidate's byte for byte, whose hand-off had not
run before, and release 1.2's lane read back within 0.4 ps. The miss stands
in ``signoff/pending``.
