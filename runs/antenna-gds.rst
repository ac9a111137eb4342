==========================================
Layout antenna check and boundary diodes
==========================================

The sign-off's antenna item judges the routed wires with the router's
``check_antennas``, which knows the SRAMs and the lanes by their abstracts
alone, and its DRC runs the kit's rules with the antennas left out. This
record gives the layout antenna check that measures the final GDS with the
blocks drawn in, what it found on the layouts of d209776, the diodes that the
flow now places where a net crosses a hardened block's edge, and what was and
was not run on the layouts built with them.

All runs: 2026-12-28, one machine of fifteen cores, in the working tree's
``build/`` folder. Built at d209776, its 1.0 lane DEF and GDS, 1.0 top DEF
and GDS and the grade's lane and top DEF read the hashes of the sign-off
build of a141cec (``runs/pixel-port.rst``).

The check
=========

``scripts/antenna_gds.sh`` makes a copy of the kit's antenna deck in its
output folder at run time, with three changes that it checks in the copy:
the net-wide diode flag is set to none, each layer's ratio is evaluated with
the diffusion (drivers' drains and diodes) on the same net as far as the
layers up to that one reach, and a layer's ratio counts as 0 where that net
holds more than 0.16 um2 of diffusion. Every gate is then judged by the
no-diode limits (Ant.b, 200 for the cumulative metal, as the technology LEF's
``ANTENNACUMAREARATIO``). ``scripts/antenna_gds_report.py`` fails on any
marker, on a rule missing from the report, on an unknown category or value,
and on a deck log that stops before its last rule, and names each marked
gate's instance from the DEF files. ``make antenna-gds-cases`` (a CI step)
sees it pass a gate whose diffusion joins at Metal1 and fail one whose
diffusion joins through Metal4 alone and one with no diffusion, each with its
Metal3 marker at 301.3 (``tests/cases/README.rst``, Layout antenna cases).

On the layouts of d209776
=========================

============  ===========  ======  ================================================
layout        deck time    gates   marked
============  ===========  ======  ================================================
1.0 lane      318 s        0       -
1.1 lane      about 6 m    0       -
grade lane    about 6 m    0       -
1.0 top       608 s        0       -
1.1 top       about 11 m   0       -
grade top     about 11 m   2       both transistors of the SCD pin of
                                   ``u_lane2/res_frame[1]$_DFFE_PN0P_``, 397.5 on
                                   Metal3 (Metal3 alone 394.4)
============  ===========  ======  ================================================

The marked pin is on the net of the lane's ``res_frame[2]`` output (top net
``_00171_``): inside the lane the scan chain takes the output register's Q
into the next register's SCD, and the lane's driver joins the net only
through Metal4. In the top the route leaves the lane pin on 217 um of Metal2
and 423 um of Metal3 before it climbs to Metal4 towards its load
``_08353_``, so the lane's SCD gate, with the top's Metal2 and Metal3 and no
diffusion up to Metal3, reaches 397.5. The abstract gives the pin its
diffusion area on Metal2, so the router's check took the net as protected.

Boundary diodes
===============

``flow/diodes.tcl`` places one ``sg13g2_antennanp`` where a net crosses a
hardened block's edge, after the repair on global routes and before the
router's own antenna repair:

- in each lane: beside each of its 173 signal pins, inside the lane; beside
  each of the 1,354 SRAM input pins (a diode whose pin lies just above a
  capture strip joins that strip's group, since the strip takes no other
  cell); beside each of the 304 cell inputs that an SRAM output drives;
- in each top: beside each cell input that a lane output drives (327 in 1.0
  and 1.1, 326 in the grade).

An audit at the end of routing fails a diode that left its net or lies over
60 um from its target. The 1.1 ECO routed nine nets again over the router's
own limit on the new 1.0 lane; it now gives each reported gate pin a diode on
fill and routes its net once more (nine diodes).

============  ========================  ===========================  ======================
layout        diodes in the netlist     distance to target           router's antenna check
============  ========================  ===========================  ======================
1.0 lane      1,831                     pins median 0.0 um, SRAM     0 violations
                                        inputs median 10.5 um, at
                                        most 24.3 um
1.1 lane      1,840 (9 from the ECO)    as 1.0                       0 violations
grade lane    1,832 (1 from repair)     SRAM inputs median 10.5 um,  0 violations
                                        at most 21.6 um
1.0 top       328 (1 from repair)       median 1.4 um, at most       0 violations
                                        8.4 um
1.1 top       1.0's DEF byte for byte   -                            -
grade top     326                       median 1.4 um, at most       0 violations
                                        8.6 um
============  ========================  ===========================  ======================

Layout antenna check on the layouts built with them (bca8617's files): all
six pass, 0 markers (1.0 lane 337 s, grade lane 347 s, 1.1 lane 362 s, 1.0 top
667 s, grade top 682 s, 1.1 top 680 s, four threads each).

Final files (first 16 hex digits of sha256):

============  ==================  ==================
layout        final.def           final.gds
============  ==================  ==================
1.0 lane      8e98d3da7fff47c7    2a9136b9158a5a75
1.1 lane      44da3312c77a34ae    c32a7b47ef5a8b64
grade lane    ae8e2139e245cbb0    16a536afe29d1123
1.0 top       552da125e79b93aa    b6403cd46045b83c
1.1 top       552da125e79b93aa    1c17d4d6b95998ab
grade top     d8c7278e2d70e703    705e43f9d3fb19a9
============  ==================  ==================

Sign-off of these layouts
=========================

No whole sign-off run has been made of these layouts, and no own check other
than the layout antenna check has run on them. Sign-off ran its slack and
electrical items alone (``signoff run --only slack,electrical``) on five
configurations:

====================  ================  ==========  ==========  ==========================================
configuration         result            setup ns    hold ns     electrical
====================  ================  ==========  ==========  ==========================================
``trk_lane``          2 of 2 passed     +0.461      +0.070      passed
``trk_lane_observe``  electrical fails  +0.461      +0.093      slew at ``u_w2.u_macro/A_DIN[52]`` 0.758 ns,
                                                                limit 0.595 ns, in all four modes
``trk_lane_133``      2 of 2 passed     +0.415      +0.108      passed
``trk_top``           2 of 2 passed     +0.658      +0.075      passed
``trk_top_133``       2 of 2 passed     +0.118      +0.063      passed
====================  ================  ==========  ==========  ==========================================

The slew miss is on a net of the 1.1 ECO: ``rebuffer5251`` drives the SRAM
pin, the pin's boundary diode and, added by the ECO, the observe tree's XOR
input ``u_w2.u_observe._131_/B``; in the 1.0 lane the same net without the
tap passes. The ECO sizes no existing cell, so the fix is not made here; it
is a listed miss (``signoff/pending``). ``trk_top_observe`` was not run.
