#!/usr/bin/env python3
import pya as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0), "RecogDiode": (99, 31)}


def main(kind, out):
    if kind not in ("good", "bad"):
        raise ValueError(f"kind must be good or bad, not {kind}")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ANT")
    layer = {name: layout.layer(*ld) for name, ld in LAYERS.items()}

    def box(name, x1, y1, x2, y2):
        top.shapes(layer[name]).insert(db.DBox(x1, y1, x2, y2))

    # Transistor: Activ strip crossed by a poly finger that runs out onto field.
    box("Activ", 0.0, 0.0, 1.0, 1.0)
    box("GatPoly", 0.435, -0.3, 0.565, 2.0)
    box("GatPoly", 0.3, 1.5, 0.7, 2.0)
    box("Cont", 0.41, 1.66, 0.57, 1.82)
    box("Metal1", 0.3, 1.55, 0.7, 1.95)
    # Metal1 runs east to the via onto the plate.
    box("Metal1", 0.3, 1.55, 5.0, 1.95)
    box("Via1", 4.6, 1.66, 4.79, 1.85)
    box("Metal2", 4.5, 1.0, 44.5, 41.0)
    # Diode: n-diffusion 1 x 1 um under the diode marker.
    box("Activ", 10.0, -5.0, 11.0, -4.0)
    box("RecogDiode", 9.9, -5.1, 11.1, -3.9)
    box("Cont", 10.42, -4.58, 10.58, -4.42)
    box("Metal1", 10.3, -4.7, 10.7, -4.3)
    if kind == "good":
        # Metal1 straight from the gate's Metal1 to the diode.
        box("Metal1", 4.8, -4.7, 5.2, 1.95)
        box("Metal1", 4.8, -4.7, 10.7, -4.3)
    else:
        # Metal1 to Via1, a Metal2 stub, Via2, and Metal3 over to the plate.
        box("Metal1", 10.3, -4.7, 12.0, -4.3)
        box("Via1", 11.6, -4.59, 11.79, -4.4)
        box("Metal2", 11.5, -4.7, 11.9, -4.3)
        box("Via2", 11.6, -4.59, 11.79, -4.4)
        box("Metal3", 11.5, -4.7, 11.9, 10.0)
        box("Via2", 11.6, 9.5, 11.79, 9.69)
    layout.write(out)


main(kind, out)
