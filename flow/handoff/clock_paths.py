"""Lists the clock tree delay of each clock pin in the hand-off timing views, by mode and corner,
and fails where the corners are out of order. A view written with a slower corner's libraries
still loaded shows the slow delays at the fast corner, and this is where it shows."""

import argparse
import os
import re
import sys

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$(.*?)^    \}$', re.S | re.M)
TREE = re.compile(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^",]+)')


def tree_delays(path):
    """{pin: (min, max)} at the first point of each clock pin's table, in ps"""
    with open(path) as handle:
        text = handle.read()
    delays = {}
    for name, body in PIN.findall(text):
        found = dict((side, float(value)) for side, value in TREE.findall(body))
        if "max" in found:
            delays[name] = (found.get("min"), found["max"])
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the merged views, LEVEL_MODES_CORNER.lib")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    for level in args.levels:
        by_modes = {}
        for name in sorted(os.listdir(args.views)):
            match = re.fullmatch(rf"{level}_(.+)_([a-z]+)\.lib", name)
            if match and match.group(2) in args.corners:
                by_modes.setdefault(match.group(1), {})[match.group(2)] = tree_delays(os.path.join(args.views, name))
        if not by_modes:
            faults.append(f"no views of {level}")
        for modes, corners in by_modes.items():
            if sorted(corners) != sorted(args.corners):
                faults.append(f"{level} {modes} has views at {sorted(corners)} only")
                continue
            clocks = sorted(corners[args.corners[0]])
            if not clocks:
                faults.append(f"{level} {modes} has no clock tree arcs")
            for clock in clocks:
                figures = []
                latest = []
                for corner in args.corners:
                    if clock not in corners[corner]:
                        faults.append(f"{level} {modes} {clock} has no clock tree arc at {corner}")
                        break
                    early, late = corners[corner][clock]
                    figures.append(f"{corner} {early:6.1f} to {late:6.1f}")
                    latest.append(late)
                else:
                    lines.append(f"{level:18s} {modes:9s} {clock:9s} " + "   ".join(figures))
                    if any(slower <= faster for slower, faster in zip(latest, latest[1:])):
                        faults.append(f"{level} {modes} {clock}: latest tree delay {latest} is not slowest first")

    with open(args.summary, "w") as handle:
        handle.write("Clock tree delay inside each view, earliest to latest register, in ps, at zero input slew\n")
        handle.write("\n".join(lines) + "\n")
        for fault in faults:
            handle.write(f"FAIL clock tree delays: {fault}\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
