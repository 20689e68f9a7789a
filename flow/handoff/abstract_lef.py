"""Turns the router's abstract of the top into the chip's: the supply mesh layers are left free
of obstructions, and the block's own straps on them become shapes of its power pins."""

import argparse
import re
import sys


def read_straps(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    units = int(lines[0].split()[1])
    straps = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        net, *box = line.split()
        straps.setdefault(net, []).append([int(value) / units for value in box])
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--straps", required=True, help="supply straps on the strap layer, from the routed database")
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--free-layers", nargs="+", required=True, help="layers that carry no obstruction")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = read_straps(args.straps)
    if sorted(straps) != ["VDD", "VSS"]:
        print(f"abstract_lef: straps found for {sorted(straps)}, expected VDD and VSS", file=sys.stderr)
        return 1

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    out = []
    pin = None
    in_port = False
    in_obs = False
    skipping = False
    dropped = []
    added = {}
    for line in lines:
        words = line.split()

        # Obstructions: drop the free layers' blocks
        if words == ["OBS"]:
            in_obs = True
        elif in_obs and words == ["END"]:
            in_obs = False
            skipping = False
        elif in_obs and words[:1] == ["LAYER"]:
            skipping = words[1] in args.free_layers
            if skipping:
                dropped.append(words[1])
        if in_obs and skipping:
            continue

        # Power pins: the straps join the port's shapes
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words == ["END", pin]:
            pin = None
        elif pin in straps and words == ["PORT"]:
            in_port = True
        elif in_port and words == ["END"]:
            out.append(f"      LAYER {args.strap_layer} ;")
            for box in straps[pin]:
                out.append("        RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
            added[pin] = len(straps[pin])
            in_port = False
        out.append(line)

    if sorted(added) != ["VDD", "VSS"]:
        print(f"abstract_lef: power pins given straps: {sorted(added)}, expected VDD and VSS", file=sys.stderr)
        return 1

    # Whatever is left on a free layer must belong to a power pin
    text = "\n".join(out)
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if name not in straps and layers & set(args.free_layers):
            print(f"abstract_lef: signal pin {name} on {sorted(layers)}", file=sys.stderr)
            return 1

    note = (f"# Obstructions on {' '.join(args.free_layers)} left out, and the supply straps on "
            f"{args.strap_layer} added to the power pins, for the chip's supply mesh")
    first, rest = text.split("\n", 1)
    with open(args.out, "w") as handle:
        handle.write(first + "\n" + note + "\n" + rest)
    print(f"abstract_lef: {args.out}, obstructions dropped on {' '.join(dropped) or 'no layer'}, "
          f"straps added on {args.strap_layer}: VDD {added['VDD']}, VSS {added['VSS']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
