#!/usr/bin/env python3
"""Replays the bursts that a bench run printed with +export through the reference model."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import deframer  # noqa: E402

GOOD, ERROR, ABSENT = 1, 2, 4
ORPHAN, REFUSED, DROPPED = 6, 5, 8
COUNTERS = ["bursts", "bursts_lost", "cw_corrected", "cw_uncorrectable", "cw_dropped", "hec_errors",
            "bip_errors", None, None, "loss_count", "portid_dropped"]


def read(path):
    model = deframer.Deframer()
    delivered, expected, ranges, bursts = {}, {}, {}, 0
    for line in open(path):
        token = line.split()
        if len(token) < 2 or token[0] != "export":
            continue
        if token[1] == "burst":
            lane, rate, kind, threshold = (int(x) for x in token[2:6])
            delimiter, search, count = int(token[6], 16), int(token[7]), int(token[8])
            grants = [int(x, 16) for x in token[9:9 + count]]
            words = int(token[9 + count])
            phy = [(int(x[0]), int(x[1:], 16)) for x in token[10 + count:10 + count + words]]
            bursts += 1
            if kind == ORPHAN:
                continue
            model.delimiter, model.threshold, model.search_words = delimiter, threshold, search
            if kind in (REFUSED, DROPPED):
                sdus = model.lost_burst(grants, dropped=kind == DROPPED)
            else:
                sdus = model.receive(grants, phy, rate)
            for sdu in sdus:
                delivered.setdefault(sdu.port_id, []).append(sdu)
        elif token[1] == "expect":
            port, mask, length = int(token[2]), int(token[4]), int(token[5])
            data = bytes.fromhex(token[6]) if length else b""
            expected.setdefault(port, []).append((mask, data))
        elif token[1] == "counter":
            ranges[(int(token[2]), int(token[3]))] = (int(token[4]), int(token[5]))
    for sdu in model.settle():
        delivered.setdefault(sdu.port_id, []).append(sdu)
    return model, delivered, expected, ranges, bursts


def aligned(sent, left):
    """Whether the SDUs that left match those sent in order, skipping those allowed absent."""
    feasible = [[False] * (len(sent) + 1) for _ in range(len(left) + 1)]
    feasible[len(left)][len(sent)] = True
    for i in range(len(left), -1, -1):
        for j in range(len(sent) - 1, -1, -1):
            mask, data = sent[j]
            value = bool(mask & ABSENT) and feasible[i][j + 1]
            if not value and i < len(left):
                sdu = left[i]
                match = (mask & ERROR) if sdu.error else ((mask & GOOD) and sdu.data == data)
                value = bool(match) and feasible[i + 1][j + 1]
            feasible[i][j] = value
    return feasible[0][0]


def main():
    model, delivered, expected, ranges, bursts = read(sys.argv[1])
    if not bursts or not expected:
        print("no exported bursts or SDUs: run the bench with +export")
        return 2
    problems = 0
    for port in sorted(set(expected) | set(delivered)):
        if not aligned(expected.get(port, []), delivered.get(port, [])):
            problems += 1
            print(f"Port-ID {port}: bench expects {[(m, len(d)) for m, d in expected.get(port, [])]}, "
                  f"model delivers {[(s.error, len(s.data)) for s in delivered.get(port, [])]}")
    for (lane, index), (low, high) in sorted(ranges.items()):
        if COUNTERS[index] is None:
            continue
        value = getattr(model.counters[lane], COUNTERS[index])
        if not low <= value <= high:
            problems += 1
            print(f"lane {lane} {COUNTERS[index]}: model {value}, bench {low} to {high}")
    print(f"{bursts} bursts, {sum(len(v) for v in delivered.values())} SDUs from the model, "
          f"{problems} disagreements")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
