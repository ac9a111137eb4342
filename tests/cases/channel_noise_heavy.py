import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a SPEF file with the capacitance of some nets scaled.")
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--factor", type=float, default=2.0)
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = source.read().split("\n")

    # Names go by their index in the name map.
    indices = {}
    for line in lines:
        if line.startswith("*D_NET"):
            break
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if match and match.group(2) in args.nets:
            indices["*" + match.group(1)] = match.group(2)
    indices.update({name: name for name in args.nets})

    scaled = set()
    inside = False
    section = None
    out = []
    for line in lines:
        if line.startswith("*D_NET "):
            fields = line.split()
            inside = fields[1] in indices
            section = None
            if inside:
                scaled.add(indices[fields[1]])
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:g}"
        elif inside and line.startswith("*CAP"):
            section = "cap"
        elif inside and line.startswith("*"):
            section = None
        elif inside and section == "cap" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            line = " ".join(fields)
        out.append(line)

    missing = set(args.nets) - scaled
    if missing:
        sys.exit(f"no parasitics for {', '.join(sorted(missing))} in {args.spef}")
    with open(args.out, "w") as target:
        target.write("\n".join(out))
    print(f"scaled {', '.join(sorted(scaled))} by {args.factor:g} into {args.out}")


if __name__ == "__main__":
    main()
