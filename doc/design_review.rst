=============
Design review
=============

The plan was reviewed against the customer's requirements before design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second round took six more cases from
the plan and the requirements. Every finding below is fixed in the
specification (Meiningen-TRK specification) or the interface document
(Meiningen-TRK interfaces), and the last column names the testbench run
(``+test=...``), model test or flow check that covers it.

First round
===========

== ====================================================== ======== ============================================================ ==========================================
#  failing case                                           severity fix                                                          covered by
== ====================================================== ======== ============================================================ ==========================================
1  The last inverse pass gives two values a cycle, so a   high     A register stage keeps the larger of each pair with its      ``+test=corners`` (peaks at even and odd
   one-a-cycle peak search sees half the surface, and              index, then the single-cycle 24-bit compare and select takes columns and rows, a tie); model test of
   slowing the pass breaks 13,000 cycles.                          one candidate a cycle. Ties keep the lower index.            the tie rule
2  Lane chains of L/3 flops against top chains of T/4     high     Chain 12 + i threads a segment of (4L - 3T)/16 flops of      own chain-balance check; shift simulation
   run 13 to 16% over the mean at the planned sizes.               lane i, so all 16 chains come to (4L + T)/16.
3  30 cycles at 23 pass boundaries and a 40-cycle fit     medium   The fit runs beside the template update with its own         ``+test=workload`` (``FIGURE
   exceed the 712 spare cycles of a frame.                         divider, and a pass boundary takes at most 16 cycles.        frame_cycles``, goal 13,000)
4  With ``trk_ready`` low for two frame intervals, lane   medium   Lane results leave under valid/ready, a lane starts no new   ``+test=backpressure``
   results overwrite the single output register.                   frame before its result is taken, and back-pressure reaches
                                                                   the tile buffers and ``pix_tready``.
5  Shifting a 0 through a reset synchronizer clears the   high     The TAP controller, IR, mode decode and ``tdo`` flop stay    shift simulation (``test_mode`` high, no
   core, or the TAP, in the middle of a scan shift.                off the chains; in test mode the core and ring resets come   internal reset)
                                                                   from their pins and scanned TCK-domain resets are held off.
6  ``T`` is unknown after reset and all zero after BIST,  medium   A template-valid flag, cleared by reset and BIST; while it   ``+test=workload`` and ``+test=mbist``
   so outputs are unknown or divisors are zero.                    is clear F stands in for T, the update loads T and the lane  (first frame after reset and after BIST),
                                                                   reports zeros. Zero or wrong-signed denominators give a      ``+test=corners`` (all-zero and flat
                                                                   sub-pixel term of 0; a zero peak sum gives zeros.            frames); four-state reset simulation
7  A 700-beat frame fills two lanes only, after which     medium   Frames are numbered and exactly 1024 beats; partial frames   ``+test=framing``
   the centroid mixes frames or the stream deadlocks.              are discarded and counted.
8  The plan put the top grid on TopMetal1, where the      high     A TopMetal2-only grid of two interleaved combs over every    sign-off grid and ir; own TM2.bR check;
   top's grid belongs on TopMetal2.                                lane TopMetal1 pin, fed by five taps a rail.                 own layer check
9  ``tdo`` launched on the falling edge of a 40 ns        medium   In shift mode the TAP stays in Run-Test/Idle with ``tdo_en`` shift constraints; shift simulation
   ``tck`` misses a 20 ns output budget in shift mode.             low, and the shift constraints remove the ``tdo`` check      assertion on ``tdo_en``
                                                                   with that reason.
10 Mirrored south-row SRAMs put their pins away from the  medium   All five macros in R0 with their pin edges toward the        own floorplan check (macro orientation
   spine.                                                          lane's spine edge.                                           and pin sides)
== ====================================================== ======== ============================================================ ==========================================

Second round
============

== ====================================================== ======== ============================================================ ==========================================
#  failing case                                           severity fix                                                          covered by
== ====================================================== ======== ============================================================ ==========================================
11 A frame cut after beat 600 has already started lanes   high     The spine commits a frame on its 1024th beat and every lane  ``+test=framing``
   0 and 1 (their last words are beats 503 and 511), so            starts only on the commit. A frame's first beat needs all
   the centroid waits forever for four results of one              four tile buffers free, after which the whole frame is
   frame, and starting only after beat 1023 deadlocks on           accepted.
   ``pix_tready``.
12 Multiplying F by the ramp at index +(u sx + v sy)      high     The ramp index is -(u sx + v sy) mod 32 for the forward      model test against an independently
   doubles the shift instead of removing it, so every              table.                                                       shifted image; ``+test=workload``
   moving frame smears the template.
13 With fixed 16-bit scaling a 3-pixel spot gives a       medium   The product is normalized by a block exponent from the       model test of quarter-pixel steps of a dim spot;
   correlation peak of 54 LSB, and the fit moves in                largest F and T components, the inverse transform uses a     ``+test=workload``
   steps of about 1/6 pixel.                                       block exponent a pass, and the lane peak is restored to one
                                                                   common scale.
14 BIST started 300 beats into a frame leaves March data  medium   BIST discards a partial frame and counts it, and beats are   ``+test=framing`` (BIST in mid-frame)
   in the tile buffers, which then become the template.            dropped until the next ``pix_tuser``.
15 A template bin 31 below the frame's never moves at     medium   A dither from an LFSR and the point's index is added before  model test (T = 100, Fa = 131, k = 5)
   k = 5, because the update shift truncates.                      the shift, so the mean update equals the formula.
16 A core reset alone leaves the lanes on default         medium   Settings and status cross in handshakes that run             ``+test=reset_core``,
   settings while the ring reads back programmed ones.             continuously, so each side receives the other's current      ``+test=reset_ring``
                                                                   values after any reset, and ``pix_tready`` waits for them.
== ====================================================== ======== ============================================================ ==========================================

Model runs
==========

Runs of the reference model on a dim spot over a bright background gave one
further finding.

== ====================================================== ======== ============================================================ ==========================================
#  failing case                                           severity fix                                                          covered by
== ====================================================== ======== ============================================================ ==========================================
17 A sigma-2 spot of 1000 counts on a 1000-count          high     The rounded tile mean is subtracted from every pixel before  ``test_spot_on_background``,
   background reads 0 for moves of 0.25, 0.5 and 1 pixel           the forward FFT, so the surface and the lane peak measure    ``test_zero_and_flat_tiles`` and
   on either axis, and 2.70 for 2 pixels along x, because          contrast about the mean. Contrast alone gives peaks about    ``test_lane_peak_scale``; the ``corners``,
   the DC term sets the block exponents and the rounding           100 times lower (the spot's lane peak fell from 258 to 2),   ``blend`` and ``exponents`` cases, once
   removes the spot. On a 200-count background a                   so the lane peak's scale moves from E - 18 to E - 12.        regenerated from the model
   quarter-pixel move reads 55/256 pixel along x and
   32/256 along y.
== ====================================================== ======== ============================================================ ==========================================

Release 1.1
===========

The plan for observing the SRAMs' functional inputs (specification, Release
1.1) was reviewed in one round before the ECO. Its counts were recomputed (76
and 59 pins a macro, 363 a lane, 19 groups, at least 344 XOR cells and 19
flip-flops within the 600-cell goal) and five cases were worked through. The
rows keep the numbers of that review.

== ====================================================== ======== ============================================================ ==========================================
#  failing case                                           severity fix                                                          covered by
== ====================================================== ======== ============================================================ ==========================================
11 One clock gate for the 19 observe flip-flops would     high     No gate. Each observe flip-flop joins a nearby ungated leaf  lane ECO sign-off (electrical, clocks,
   drive 19 pins across the 1752 um lane, against the              with room under the fanout limit, or a new leaf buffer on a  slack in every mode); ``make
   fanout limit of 8 and with 0.5 to 0.7 pF of wire,               tree net, within 0.1 ns of its neighbours, and shift hold is observe-clock``
   and its late branch would eat the chain flip-flops'             checked before routing.
   shift hold.
12 The taps sit among the address and enable pins round   medium   The ECO's routing is incremental and holds the SRAM clock    ``make observe-clock`` (leads before and
   each macro's ``A_CLK``, so rerouting can move an                and read data nets, the clock nets' neighbours and a free    after); ``make observe-held``; lane ECO
   SRAM clock lead by up to 0.07 ns and take ``u_w0``              track beside each clock wire, and every lead is measured     sign-off hold at the fast corner; ``make
   (0.549 ns) under the 0.5 ns floor.                              again on extracted wires against its 0.5 to 0.7 ns window.   observe-rerun`` (the sizing again)
13 A bench case cannot check the observe parity: in RTL   medium   The parity is checked at gate level on the chip's netlists,  ``make observe-capture-sim`` and
   the flip-flops reach no port, and the chains exist              by loading the chains, pulsing one capture and shifting out, ``make observe-force-sim``, each with its
   only after layout.                                              and by forcing each macro-pin net in turn.                   failing netlist
14 Equivalence with ``test_mode`` low fails for the       low      ``scan_en`` is held low, ``scan_out`` is left out and        ``make observe-equivalence``, with its
   wrong reason: inside the lane ``scan_en`` alone                 ``test_mode`` stays free.                                    two failing netlists
   selects the chains, and the ECO'd chains are longer.
15 "No start cell moved" would fail at once, since the    low      The frozen check of the lane's sign-off passes over fill     lane ECO sign-off, frozen
   fill cells removed under the new cells are start                cells, so the removed fill needs no exception; a run that
   cells.                                                          named it under ``except`` failed for matching no change.
                                                                   The ECO lists them in ``eco_removed_fill.txt``.
== ====================================================== ======== ============================================================ ==========================================
