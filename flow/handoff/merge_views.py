"""Keeps one timing view for each group of modes whose views agree, named after the modes it
serves. Views agree when they are equal but for the library's name."""

import argparse
import os
import re
import sys

LIBRARY = re.compile(r"^library \(\S+\) \{$", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--views", required=True, help="folder of the views, LEVEL_MODE_CORNER.lib")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in os.listdir(args.out):
        if name.startswith(args.level + "_") and name.endswith(".lib"):
            os.remove(os.path.join(args.out, name))

    groups_by_corner = {}
    for corner in args.corners:
        groups = []
        for mode in args.modes:
            with open(os.path.join(args.views, f"{args.level}_{mode}_{corner}.lib")) as handle:
                text = handle.read()
            if len(LIBRARY.findall(text)) != 1:
                print(f"merge_views: {args.level} {mode} {corner} has no single library line", file=sys.stderr)
                return 1
            body = LIBRARY.sub("", text, count=1)
            for group in groups:
                if group["body"] == body:
                    group["modes"].append(mode)
                    break
            else:
                groups.append({"modes": [mode], "body": body, "text": text})

        for group in groups:
            name = f"{args.level}_{'_'.join(group['modes'])}_{corner}"
            text = LIBRARY.sub(f"library ({name}) {{", group["text"], count=1)
            with open(os.path.join(args.out, name + ".lib"), "w") as handle:
                handle.write(text)
        groups_by_corner[corner] = [group["modes"] for group in groups]

    # Every corner must split the modes alike, or the chip would need other files at each corner
    splits = {str(groups) for groups in groups_by_corner.values()}
    if len(splits) != 1:
        print(f"merge_views: {args.level} splits its modes differently by corner: {groups_by_corner}", file=sys.stderr)
        return 1
    served = ", ".join("+".join(modes) for modes in groups_by_corner[args.corners[0]])
    print(f"merge_views: {args.level}, one view at each corner for {served}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
