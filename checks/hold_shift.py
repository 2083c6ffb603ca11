#!/usr/bin/env python3
"""Hold slack shift from a stage's estimate to sign-off's extraction."""

import argparse
import csv
import statistics
from pathlib import Path


def read_signoff(path):
    slack = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[1] == "min":
            slack[words[5].replace("\\", "")] = float(words[4]) * 1000.0
    return slack


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="OUT.slack.tsv of a census with parasitics")
    parser.add_argument("signoff", help="the level's sign-off output folder")
    parser.add_argument("--below", type=float, default=60.0,
                        help="take endpoints whose estimated slack lies under this many ps (60)")
    parser.add_argument("--above", type=float, default=-1e9,
                        help="and over this many ps (none)")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    rows = list(csv.DictReader(open(arguments.estimate), delimiter="\t"))
    band = f"from {arguments.above:g} to {arguments.below:g} ps" if arguments.above > -1e9 else f"under {arguments.below:g} ps"
    print(f"shift: {arguments.label or arguments.estimate}, endpoints estimated {band}")
    for corner in ("ss", "ff"):
        extracted = read_signoff(Path(arguments.signoff) / "timing" / "func" / corner.upper() / "sta.tsv")
        kinds = {}
        missing = 0
        for row in rows:
            if row[corner] == "-":
                continue
            estimate = float(row[corner])
            if estimate >= arguments.below or estimate < arguments.above:
                continue
            name = row["endpoint"].replace("\\", "")
            if name not in extracted:
                missing += 1
                continue
            shift = extracted[name] - estimate
            kind = row["kind"] if row["kind"] in ("SI", "D", "macro", "port", "slice") else "other"
            kinds.setdefault(kind, []).append((shift, name, estimate, extracted[name]))
            kinds.setdefault("all", []).append((shift, name, estimate, extracted[name]))
        if not kinds:
            print(f"shift: {corner} no endpoint estimated under {arguments.below:g} ps")
            continue
        for kind in ["all"] + sorted(k for k in kinds if k != "all"):
            entries = kinds[kind]
            shifts = [entry[0] for entry in entries]
            worst = min(entries)
            line = (f"shift: {corner} {kind:6s} {len(shifts):5d} endpoints  median {statistics.median(shifts):+6.1f}  "
                    f"5% {quantile(shifts, 0.05):+6.1f}  1% {quantile(shifts, 0.01):+6.1f}  "
                    f"0.1% {quantile(shifts, 0.001):+6.1f}  worst {worst[0]:+6.1f} ps")
            if kind == "all":
                line += f"  (at {worst[1]}: {worst[2]:+.1f} estimated, {worst[3]:+.1f} extracted)"
            print(line)
        if missing:
            print(f"shift: {corner} {missing} endpoints not in sign-off's table")


if __name__ == "__main__":
    main()
