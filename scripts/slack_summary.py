#!/usr/bin/env python3
"""Failing ends of scripts/slack_classes.tcl, grouped by class and by start and end module."""

import argparse
import csv
import sys
from collections import defaultdict

COLUMNS = ["slack", "skew", "class", "from", "to", "startpoint", "endpoint"]


def read_ends(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"slack_summary: {path}: columns {reader.fieldnames}, expected {COLUMNS}")
        ends = []
        for number, row in enumerate(reader, start=2):
            try:
                ends.append((float(row["slack"]), float(row["skew"]), row["class"], row["from"], row["to"]))
            except (TypeError, ValueError):
                sys.exit(f"slack_summary: {path}:{number}: unreadable line")
        return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=FILE, one table of ends a corner and side")
    parser.add_argument("--below", type=float, default=0.0, help="count ends with slack below this, ns")
    args = parser.parse_args()

    for table in args.tables:
        label, _, path = table.partition("=")
        if not path:
            sys.exit(f"slack_summary: {table}: expected LABEL=FILE")
        ends = [end for end in read_ends(path) if end[0] < args.below]
        print(f"{label}: {len(ends)} ends below {args.below:+.3f} ns")
        if not ends:
            continue
        groups = defaultdict(list)
        for slack, skew, kind, start, finish in ends:
            groups[(kind, start, finish)].append((slack, skew))
        print(f"  {'class':<12} {'from':<16} {'to':<16} {'ends':>5} {'worst':>8} {'skew':>7} {'total':>8}")
        for (kind, start, finish), items in sorted(groups.items(), key=lambda item: min(item[1])[0]):
            worst = min(items)
            total = sum(slack for slack, _ in items)
            print(f"  {kind:<12} {start:<16} {finish:<16} {len(items):>5} {worst[0]:>8.3f} {worst[1]:>7.3f} {total:>8.2f}")


if __name__ == "__main__":
    main()
