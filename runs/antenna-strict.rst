=====================
Strict antenna check
=====================

The sign-off command checks antennas from the router's view, where each lane
is an abstract without antenna areas on most pins. The kit's antenna deck
reads the merged GDS but clears a whole net as soon as any diode is on it,
even one joined only by a higher metal, and every driver's drain counts as a
diode. A gate charged by a long lower-metal route before the driver or diode
is reached therefore passes both. The top's route stage places an
``sg13g2_antennanp`` beside every lane input and beside every gate that a lane
drives for this reason (``flow/top/route.tcl``), but nothing measured the
result until now.

``scripts/antenna_strict.py`` derives a stricter deck from the kit's at run
time. A layer's share of the ratio counts until a diode is joined at that
layer, and the net-wide diode flag is dropped, so Ant.b's limit of 200 applies
to every net. A marker may stand only if its cumulative ratio is at most 220,
because the strict deck charges a layer's whole area to the gate even where a
diode on the same layer shares it. Any other marker fails the check.

Run
===

``make antenna-strict`` on the top's final GDS (lanes merged, the build of
commit 08bb698, whose design files are those of be2ecd2), eight threads:

::

    ANTENNA-STRICT trk_top: 0 markers in 561 s, 0 at or under a ratio of 220, 0 failing
    ANTENNA-STRICT PASS

The deck read 9.0 million gate-poly and 8.0 million Metal2 polygons, so the
lanes' contents were in the run, not only their abstracts.

``make antenna-strict-cases`` runs the two layouts of
``tests/cases/antenna_gds.py``. The good one passes. The bad one, whose diode
is joined only through Metal3, fails with six markers (Ant.b on Metal2 to
TopMetal2, worst ratio 12,322), while the kit's own deck gives it none.

Not checked
===========

The lane's GDS is not run alone, because the top's GDS contains all four
lanes. The Ant.d and Ant.f via rules follow the same derivation and also gave
no marker.
