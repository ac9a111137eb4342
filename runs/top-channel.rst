================================
Top channel resets and full fill
================================

The top's ring reset ``ring_rst_n`` enters at the north end of the
channel between the lane columns and the TAP reset ``trst_n`` at its south
end. Each runs about 1.1 mm down the channel to the arm, where no cell can
stand, so the only driver of the wire is the ``sg13g2_buf_4`` that the
constraints give every input. The router's repair warned that switching
neighbours could flip both: 0.77 of the supply for ``ring_rst_n`` at
placement and at the clock tree, 0.76 for ``trst_n`` at the clock tree, and
0.69 for ``trst_n`` on the extracted wires of the route stage. A glitch on
either resets the ring registers or the TAP.

The same build left most of the arm's rows without fill, because the route
stage took fill out of every stretch where both rows of a well pair were empty
for 20 um.

Cause
=====

We read the couplings of the routed top (``final.spef`` of the build before
this change) with the router and looked at the wires beside each reset.

==============  ========  ==========  =====================================================
net             total fF  coupled fF  aggressors
==============  ========  ==========  =====================================================
``trst_n``      133.7     102.4       ``tdi`` 51.1 and ``scan_out[7]`` 51.1, both on Metal4
                                      two tracks away on either side, the whole run long
``ring_rst_n``  96.2      32.5        ``ring_in_valid`` 32.5, Metal4, three tracks west
==============  ========  ==========  =====================================================

No wire on Metal2 below or TopMetal1 above coupled more than 0.2 fF to either.
The coupling is all on the same layer, but it is not what sets the figure.
Each experiment below changed one thing on ``trst_n`` of that build and read
the router's figure again in a fresh session, the SPEF edits by a copy of the
file and the others in the layout.

========================================================  =========  ===========
change                                                    total fF   figure
========================================================  =========  ===========
none                                                      133.7      0.69
every coupling written as a grounded capacitance          133.7      0.69
couplings removed                                         31.3       no warning
couplings x 0.43 / x 0.44                                 75 / 76    none / 0.62
couplings x 0.5 / x 2                                     83 / 236   0.63 / 0.75
grounded part x 2 / x 4                                   165 / 228  0.72 / 0.75
VSS wires on both free tracks beside it, extracted again  240.0      0.76
driving cell ``sg13g2_buf_1`` / ``sg13g2_buf_16``         133.7      0.79 / none
receiver ``sg13g2_buf_8`` / ``sg13g2_buf_16``             133.7      0.67 / 0.64
other wires kept 2.4 um away, Metal4                      93.2       0.64
other wires kept 2.4 um away, TopMetal1                   132.5      0.68
========================================================  =========  ===========

The figure follows the net's whole capacitance, whether it goes to a
neighbour or to a supply, and the strength of the driving cell and of the
receiver. The supply wires took the coupling to 1.2 fF but nearly doubled the
capacitance, so shields make the figure worse. Wider spacing only trades
coupling for the wire's own capacitance to the substrate, which is why three
times the spacing and wider wires moved the figures by 0.01 to 0.03. At
placement there are no wires yet, and the figure is estimated from the length
of the run and the layers' average values, hence 0.77.

The warning starts at 0.62 of the supply: ``trst_n`` with its couplings
scaled by 0.44 was warned of at 0.62, and by 0.43 not at all, and every load
search of the check below first warned at 0.62. A 1.1 mm run driven by
``sg13g2_buf_4`` into a ``sg13g2_buf_4`` therefore needs under about 76 fF,
and alone on Metal4 it still has 93 fF. A stronger receiver is needed as well
as clear tracks.

Fix
===

The route stage (``flow/top/route.tcl``, Global route) now does three things
for each reset before the global route:

- The receiver in the arm, the first cell after the pin, becomes a kept
  ``sg13g2_buf_16``, placed in the nearest row with its input in line with
  the pin.
- Routing blockages 5 um wide, centred on the pin's Metal4 track, leave that
  one track free from 0.5 um past the pin to the arm. They cover Metal2,
  Metal4 and TopMetal1 from 0.5 um and Metal3 and Metal5 from 3 um, so that
  the pins next to the reset can still step aside near the die edge. The reset
  runs straight down its track with no other wire within 2.4 um on its own
  layer, over or under it.
- The blockages are removed after the last detailed route, so that they do
  not reach the DEF.

No repeater was needed in the channel. Both resets now run 1,096 um on
Metal4 with 84.9 fF (``trst_n``) and 84.7 fF (``ring_rst_n``), almost all of
it to the substrate, and the router warns of neither on the extracted wires.
With either net's extracted capacitance scaled by 1.3 it stays quiet, and by
1.4 it warns at 0.62. The load at the pin that first brings a warning is
95 fF for ``trst_n`` and 94 fF for ``ring_rst_n``.
Its estimates before routing still warn (0.77 at placement, 0.77 and 0.76 at
the clock tree, 0.67 on the global routes), since they do not see the
blockages; those stages were not changed.

Channel noise check
===================

``make channel-noise`` (``tools/README.rst``, Channel noise check) lists every
net with at least 100 um of wire in the channel, or over the 20 um of each
lane beside it, with its capacitance, its largest aggressor and the router's
figure. A net whose figure is under the threshold gets its headroom instead:
the least load on its port at which the router first warns of it. The router
judges only nets ahead of set or reset pins and into blocks, so every other
net in the channel stays quiet up to the 400 fF that the check tries, and has
no figure ("none" below). ``make channel-noise-bad`` fails the check on the
routed top with both resets' capacitance doubled (both warned of at 0.68) and
on a file that is no SPEF. On the build before this change the check fails::

    CHECK FAILED: channel noise: 2 of 65 nets in the channel may flip (ring_rst_n, trst_n)

and on this one it passes::

    CHECK channel_noise: pass, 65 nets in the channel, none that the router warns of

Every net in the channel, before and after, from the check's reports. The
capacitance is the net's whole extracted capacitance, and a figure "below"
gives the headroom, the load at the pin at which the router first warns.

====================  =========  =====================  =============  ========  =====================  =============
net                   before fF  largest aggressor, fF  before figure  after fF  largest aggressor, fF  after figure 
====================  =========  =====================  =============  ========  =====================  =============
``bsr_capture``       114.5      bsr_tdi 52.1           none           96.4      scan_in[8] 21.1        none
``bsr_extest``        95.4       scan_en_buffered 0.5   none           94.7      bsr_update 0.5         none
``bsr_shift``         118.8      tdo_en 43.2            none           120.8     scan_out[8] 50.0       none
``bsr_tdi``           109.6      bsr_capture 52.1       none           109.2     scan_in[8] 37.0        none
``bsr_tdo``           236.1      scan_out[6] 97.4       none           170.8     scan_in[7] 105.5       none
``bsr_update``        93.4       bsr_capture 19.5       none           207.4     scan_in[4] 79.3        none
``ring_clk``          100.9      ring_in_data[4] 32.4   none           133.0     ring_in_data[4] 52.2   none
``ring_in_data[0]``   159.6      ring_in_data[1] 101.8  none           90.4      ring_in_data[1] 21.7   none
``ring_in_data[1]``   169.9      ring_in_data[0] 101.8  none           114.7     ring_in_data[3] 52.1   none
``ring_in_data[2]``   89.7       ring_in_data[7] 21.8   none           93.0      -                      none
``ring_in_data[3]``   120.0      ring_in_data[4] 52.2   none           182.7     ring_in_data[4] 98.3   none
``ring_in_data[4]``   119.8      ring_in_data[3] 52.2   none           186.3     ring_in_data[3] 98.3   none
``ring_in_data[5]``   92.6       ring_clk 21.7          none           112.3     ring_in_data[6] 53.5   none
``ring_in_data[6]``   92.8       ring_in_data[5] 0.1    none           137.7     ring_in_data[5] 53.5   none
``ring_in_data[7]``   94.5       ring_in_data[2] 21.8   none           101.7     net1808 0.3            none
``ring_in_valid``     100.4      ring_rst_n 32.5        none           85.5      net1738 0.5            none
``ring_out_data[0]``  91.2       -                      none           96.0      ring_out_data[1] 32.4  none
``ring_out_data[1]``  108.8      ring_out_data[3] 52.2  none           120.0     ring_out_data[2] 52.2  none
``ring_out_data[2]``  91.3       -                      none           109.4     ring_out_data[1] 52.2  none
``ring_out_data[3]``  109.1      ring_out_data[1] 52.2  none           91.6      -                      none
``ring_out_data[4]``  91.6       -                      none           91.6      -                      none
``ring_out_data[5]``  94.5       ring_out_valid 21.8    none           94.4      ring_out_valid 21.8    none
``ring_out_data[6]``  89.5       ring_out_data[5] 21.7  none           89.4      ring_out_data[5] 21.8  none
``ring_out_data[7]``  85.3       net1738 0.5            none           85.1      net1675 0.2            none
``ring_out_valid``    89.7       ring_out_data[5] 21.8  none           89.6      ring_out_data[5] 21.8  none
``ring_rst_n``        96.2       ring_in_valid 32.5     0.63           84.7      -                      below (94 fF)
``scan_en``           175.8      tdo 105.5              none           115.8     tdo_en 52.0            none
``scan_in[0]``        157.1      scan_in[12] 49.2       none           159.3     scan_out[7] 16.2       none
``scan_in[1]``        178.7      scan_in[6] 42.9        none           189.6     scan_in[12] 104.8      none
``scan_in[2]``        136.2      scan_in[7] 48.5        none           104.8     bsr_tdo 21.6           none
``scan_in[3]``        290.6      scan_in[5] 109.9       none           291.6     scan_in[5] 109.5       none
``scan_in[4]``        203.1      scan_in[11] 90.4       none           202.6     bsr_update 79.3        none
``scan_in[5]``        179.3      scan_in[3] 109.9       none           192.7     scan_in[3] 109.5       none
``scan_in[6]``        207.2      scan_in[8] 59.6        none           138.1     scan_out[7] 52.8       none
``scan_in[7]``        135.8      scan_in[2] 48.5        none           198.4     bsr_tdo 105.5          none
``scan_in[8]``        181.9      scan_in[6] 59.6        none           139.1     bsr_tdi 37.0           none
``scan_in[9]``        229.8      scan_out[13] 96.8      none           139.5     scan_in[5] 46.6        none
``scan_in[10]``       143.0      scan_in[15] 47.1       none           120.3     scan_out[11] 47.3      none
``scan_in[11]``       176.6      scan_in[4] 90.4        none           108.8     scan_in[10] 27.5       none
``scan_in[12]``       144.5      scan_in[0] 49.2        none           270.6     tms 107.4              none
``scan_in[13]``       120.9      tdo 43.7               none           188.4     scan_in[3] 105.9       none
``scan_in[14]``       137.1      scan_out[12] 21.6      none           126.4     scan_out[6] 46.5       none
``scan_in[15]``       141.3      scan_out[11] 50.7      none           158.9     bsr_update 78.4        none
``scan_out[0]``       125.8      tms 22.8               none           112.9     scan_in[7] 51.2        none
``scan_out[1]``       128.9      scan_out[6] 49.2       none           141.4     scan_out[14] 25.6      none
``scan_out[2]``       160.7      tdo_en 91.8            none           115.9     tdo_en 52.0            none
``scan_out[3]``       182.8      scan_in[9] 87.2        none           191.1     scan_out[13] 107.1     none
``scan_out[4]``       135.5      scan_out[3] 46.7       none           122.0     scan_out[9] 52.2       none
``scan_out[5]``       114.8      scan_out[4] 46.1       none           103.8     tck 31.6               none
``scan_out[6]``       184.1      bsr_tdo 97.4           none           139.0     tms 46.7               none
``scan_out[7]``       182.8      bsr_tdo 97.3           none           148.7     scan_in[6] 52.8        none
``scan_out[8]``       101.3      scan_in[8] 22.2        none           115.8     bsr_shift 50.0         none
``scan_out[9]``       105.5      scan_out[5] 11.2       none           186.5     scan_out[13] 104.8     none
``scan_out[10]``      131.9      scan_out[3] 4.5        none           134.5     net1697 1.3            none
``scan_out[11]``      187.8      scan_in[3] 104.9       none           132.4     scan_in[10] 47.3       none
``scan_out[12]``      159.2      scan_in[1] 37.3        none           167.8     tdi 104.1              none
``scan_out[13]``      174.0      scan_in[9] 96.8        none           244.5     scan_out[3] 107.1      none
``scan_out[14]``      109.2      scan_in[7] 12.3        none           108.8     scan_out[1] 25.6       none
``scan_out[15]``      103.4      scan_out[13] 5.3       none           96.0      scan_in[15] 8.0        none
``tck``               129.0      tdi 51.8               none           109.0     scan_out[4] 32.2       none
``tdi``               134.0      tck 51.8               none           164.0     scan_out[12] 104.1     none
``tdo``               191.9      scan_en 105.5          none           97.5      bsr_update 0.9         none
``tdo_en``            188.9      scan_out[2] 91.8       none           136.8     scan_en 52.0           none
``tms``               151.1      scan_in[6] 55.4        none           193.6     scan_in[12] 107.4      none
``trst_n``            133.7      tdi 51.1               0.69           84.9      net2401 0.2            below (95 fF)
====================  =========  =====================  =============  ========  =====================  =============

Full fill
=========

The FILL section of the route stage now fills every row with
``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1`` and no decap cells, and the
code that opened the empty stretches is gone.

=============================  ===================  =================
figure                         before               after
=============================  ===================  =================
fill cells                     10,842               315,238
rows with empty sites          351 of 351           0 of 351
empty row length               1,165,065 um         0
router check                   0 violations         0 violations
floorplan check                pass                 pass
=============================  ===================  =================

On the final layout
===================

The lanes were then moved 0.48 um in from the die's east and west edges and
0.84 um in from its north and south edges, which narrowed the channel to
38.88 um (runs/release-1.0.rst), and the top was routed again with the
resets' blockages and receivers as above. ``make channel-noise`` on that
layout::

    CHECK channel_noise: pass, 65 nets in the channel, none that the router warns of

==============  ========  =====================  ======================
net             total fF  largest aggressor, fF  headroom to the warning
==============  ========  =====================  ======================
``trst_n``      84.8      none                   94 fF
``ring_rst_n``  110.2     ring_in_data[6] 52.2   14 fF
==============  ========  =====================  ======================

``trst_n`` runs straight down its track. ``ring_rst_n``'s pin is on Metal2,
and the router steps from it 3.4 um east on Metal3 at the die edge, inside
the 3 um that the blockages leave open for the neighbouring pins, and then
runs on the Metal4 track two tracks from ``ring_in_data[6]``. Its figure stays
under the warning, with 14 fF of headroom where ``trst_n`` has 94 fF. A Metal4
pin for ``ring_rst_n``, or blockages that reach its pin, would keep it in its
track; neither was tried on the final layout.

The whole sign-off runs of this layout passed every check but the record of
figures, which the changes had moved and which were then recorded
(runs/release-1.0.rst). The top's DRC, with the kit's extra rules, found no
marker in 4,047 s, most of it in the latch-up rule group on one core.

Not checked
===========

- The figure of nets that the router does not judge is not known. Their
  glitches are sampled by registers and timed, or are clocks (``ring_clk``,
  ``tck``), whose noise the router does not report.
- ``scan_out[14]``, whose pin stood beside ``trst_n``, ran on TopMetal1 and
  Metal4 over the east edge of ``u_lane2`` in the layout before the lanes
  were moved, where the lane's abstract leaves room. The router's check and
  the sign-off's DRC and LVS pass on the final layout.
- The estimates of the router before detailed routing still warn of both
  resets, since they do not see the blockages. Only the figure on extracted
  wires is judged.
