#!/usr/bin/env python3
import argparse
import os

# Pin, direction, what its net joins inside, and the areas in um2 that the kit's
# LEFs give for them: buf_2 A 0.2132 and X 0.7068, buf_1 A 0.1807, inv_2 A 0.4836,
# nor2_1 A 0.2418, sdfrbpq_1 SCD 0.2262, the 256x48 SRAM's A_BIST_ADDR[0] 0.20085
# and the diode's A 2.0154 of diffusion.
PINS = [
    ("bist_addr[0]", "INPUT", [("sg13g2_buf_2", "A")], 0.2132, 0.0),
    ("bist_addr[1]", "INPUT", [("sg13g2_buf_2", "A"), ("RM_IHPSG13_1P_256x48_c2_bm_bist", "A_BIST_ADDR[0]")],
     0.41405, 0.0),
    ("scan_en", "INPUT", [("sg13g2_buf_1", "A"), ("sg13g2_inv_2", "A")], 0.6643, 0.0),
    ("pix_valid", "INPUT", [("sg13g2_buf_2", "A"), ("sg13g2_antennanp", "A")], 0.2132, 2.0154),
    ("res_valid", "OUTPUT", [("sg13g2_buf_2", "X"), ("sg13g2_nor2_1", "A"), ("sg13g2_sdfrbpq_1", "SCD")],
     0.468, 0.7068),
    ("test_mode", "INPUT", [], 0.0, 0.0),
]

# Each bad abstract differs from the good one in one pin.
LEF_CASES = ("good", "unannotated", "wrong_area", "garbled")


def pin_table(unknown):
    lines = []
    for name, direction, joins, _, _ in PINS:
        if not joins:
            lines.append(f"{name} {direction}")
        for master, pin in joins:
            if unknown and master == "sg13g2_inv_2":
                master = "sg13g2_inv_3"
            lines.append(f"{name} {direction} {master} {pin}")
    return "\n".join(lines) + "\n"


def abstract(case):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO trk_lane", "  FOREIGN trk_lane 0 0 ;", "  CLASS BLOCK ;", "  SIZE 40 BY 40 ;"]
    for index, (name, direction, _, gate, diff) in enumerate(PINS):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;"]
        if direction == "OUTPUT":
            lines += ["    ANTENNAPARTIALMETALAREA 1.147900 LAYER Metal2 ;",
                      "    ANTENNAPARTIALMETALSIDEAREA 5.341500 LAYER Metal2 ;"]
        if case == "wrong_area" and name == "pix_valid":
            diff = 0.0
        gate_line = f"    ANTENNAGATEAREA {gate:.6f} ;"
        if case == "garbled" and name == "bist_addr[1]":
            gate_line = f"    ANTENNAGATEAREA {gate:.6f} LAYER ;"
        if not (case == "unannotated" and name == "scan_en"):
            lines += [f"    ANTENNADIFFAREA {diff:.6f} ;", "    ANTENNAMODEL OXIDE1 ;", gate_line]
        if direction == "OUTPUT":
            lines += ["    ANTENNAMAXAREACAR 39.898571 LAYER Metal3 ;"]
        x = 10 + 2 * index
        lines += ["    PORT", "      LAYER Metal2 ;", f"        RECT  {x} 0 {x}.2 0.72 ;", "    END", f"  END {name}"]
    for supply, use, y in (("VDD", "POWER", 30), ("VSS", "GROUND", 34)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER TopMetal1 ;",
                  f"        RECT  2 {y} 38 {y + 2} ;", "    END", f"  END {supply}"]
    lines += ["  OBS", "    LAYER Metal1 ;", "      RECT  0 0 40 40 ;", "  END", "END trk_lane", "", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Pin tables and abstracts for the lane antenna check")
    parser.add_argument("--out", required=True, help="folder for the cases")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, unknown in (("pins", False), ("unknown_pins", True)):
        with open(os.path.join(args.out, f"{name}.txt"), "w") as table:
            table.write(pin_table(unknown))
    for case in LEF_CASES:
        with open(os.path.join(args.out, f"{case}.lef"), "w") as lef:
            lef.write(abstract(case))


if __name__ == "__main__":
    main()
