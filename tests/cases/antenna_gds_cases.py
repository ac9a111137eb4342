#!/usr/bin/env python3
"""Writes the layouts on which the layout antenna check is seen to judge.

Each layout holds one transistor gate of 0.5 um2 whose net carries a Metal3
plate of 150 um2, a ratio of 300 against the technology LEF's 200, and one
diffusion of 2 um2 on the same net:

- joined_high.gds: the diffusion joins the net through Metal4 alone, so the
  gate's net up to Metal3 has no diffusion. The check must fail it.
- joined_low.gds: the diffusion joins the gate's Metal1 as well, so every
  layer's net of the gate holds it. The check must pass it.
- no_diffusion.gds: the plate with no diffusion at all. The check must fail it.

Layers are the kit's drawing layers (layer, datatype).
"""
import argparse
import os

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def stack(cell, layout, x, y, top):
    """A contact and Metal1 pad at (x, y), with vias and pads up to top."""
    box(cell, layout, CONT, x, y, x + 0.16, y + 0.16)
    pads = [METAL1, METAL2, METAL3, METAL4]
    vias = [VIA1, VIA2, VIA3]
    for level, pad in enumerate(pads):
        box(cell, layout, pad, x - 0.2, y - 0.2, x + 0.36, y + 0.36)
        if pad == top:
            break
        box(cell, layout, vias[level], x - 0.02, y - 0.02, x + 0.18, y + 0.18)


def write(path, diffusion):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TOP")

    # Gate: GatPoly across Activ, 0.5 um by 1 um, and its contact on field poly
    box(cell, layout, ACTIV, 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, GATPOLY, 0.75, -0.3, 1.25, 2.6)
    stack(cell, layout, 0.92, 2.0, METAL3)
    # The Metal3 plate: 150 um by 1 um, so Metal3 alone gives a ratio of 300
    box(cell, layout, METAL3, 0.72, 1.8, 150.72, 2.8)

    if diffusion in ("high", "low"):
        # Diffusion of 2 um2 away from the plate, with its own stack to Metal4
        box(cell, layout, ACTIV, 20.0, 10.0, 22.0, 11.0)
        stack(cell, layout, 20.92, 10.42, METAL4)
        # Metal4 down to the plate, and a via onto it
        box(cell, layout, METAL4, 20.72, 2.0, 21.28, 10.78)
        box(cell, layout, VIA3, 20.9, 2.2, 21.1, 2.4)
    if diffusion == "low":
        # Metal1 from the gate's contact pad to the diffusion's
        box(cell, layout, METAL1, 0.72, 1.8, 1.28, 10.78)
        box(cell, layout, METAL1, 0.72, 10.22, 21.28, 10.78)

    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "joined_high.gds"), "high")
    write(os.path.join(args.out, "joined_low.gds"), "low")
    write(os.path.join(args.out, "no_diffusion.gds"), "none")
    print(f"antenna cases written to {args.out}")


if __name__ == "__main__":
    main()
