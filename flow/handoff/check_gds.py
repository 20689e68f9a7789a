"""Reads a hand-off GDS and holds it to its level: the top cell's name and outline, the blocks
placed in it with their layouts merged, and which cells may be left without a layout."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, help="width and height in um")
    parser.add_argument("--blocks", nargs="*", default=[], help="NAME:COUNT of hardened blocks placed in the top")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"top cells {tops}, expected {args.top}")
        top = layout.cell(args.top) if layout.has_cell(args.top) else layout.top_cell()
    else:
        top = layout.top_cell()

    box = top.dbbox()
    width, height = args.die
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        faults.append(f"outline {box} reaches outside the die of {width} x {height} um")

    counts = {}
    for instance in top.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    for block in args.blocks:
        name, count = block.split(":")
        if counts.get(name, 0) != int(count):
            faults.append(f"{counts.get(name, 0)} instances of {name}, expected {count}")
        elif layout.cell(name).is_empty() and not layout.cell(name).child_instances():
            faults.append(f"{name} has no layout")

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.child_instances() == 0:
            empty.append(cell.name)
    unexpected = [name for name in empty if not (args.allow_empty and re.fullmatch(args.allow_empty, name))]
    if unexpected:
        faults.append(f"no layout for {' '.join(sorted(unexpected)[:10])}")

    with open(args.summary, "w") as handle:
        placed = ", ".join(f"{counts.get(block.split(':')[0], 0)} {block.split(':')[0]}" for block in args.blocks)
        handle.write(f"{args.top} GDS: outline {box.width():.3f} x {box.height():.3f} um at "
                     f"({box.left:.3f}, {box.bottom:.3f}), {len(list(top.called_cells()))} cells"
                     f"{', ' + placed if placed else ''}, without layout: {' '.join(sorted(empty)) or 'none'}\n")
        for fault in faults:
            handle.write(f"FAIL {args.top} GDS: {fault}\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
