#!/usr/bin/env python3
"""Write the manifest of the hand-off views, or check the files against one."""

import argparse
import csv
import hashlib
import os
import re
import sys

COLUMNS = ["level", "kind", "corner", "mode", "file", "bytes", "sha256", "status", "reason", "run", "commit"]

# the kit's standard-cell corner of each short corner name
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

VIEW_NAMES = [
    (r"(?P<level>\w+)\.gds", "gds"),
    (r"(?P<level>\w+)\.lef", "lef"),
    (r"(?P<level>\w+)_(?P<corner>slow|typ|fast)\.lib", "liberty"),
    (r"(?P<level>\w+)\.lvs\.v", "netlist-lvs"),
    (r"(?P<level>\w+)\.v", "netlist-timing"),
    (r"(?P<level>\w+)_(?P<corner>slow|typ|fast)\.spef", "spef"),
    (r"(?P<level>\w+)\.(?P<mode>func|shift)\.sdc", "sdc"),
]


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def classify(name):
    folder, base = os.path.split(name)
    for pattern, kind in VIEW_NAMES:
        match = re.fullmatch(pattern, base)
        if match and match["level"] == folder:
            fields = match.groupdict()
            corner = CORNERS[fields["corner"]] if fields.get("corner") else ""
            return folder, kind, corner, fields.get("mode") or ""
    raise HandoffError(f"{name}: not a view name this manifest knows")


def capacitance_scale(path):
    """The number of the SPEF header's *C_UNIT line."""
    with open(path, errors="replace") as file:
        for number, line in enumerate(file):
            match = re.match(r"\*C_UNIT\s+(\S+)\s+\S+", line)
            if match:
                return float(match[1])
            if number > 200 or line.startswith("*NAME_MAP"):
                break
    raise HandoffError(f"{path}: no *C_UNIT line in the SPEF header")


def spef_reasons(path, blocks):
    reasons = []
    scale = capacitance_scale(path)
    if scale != 1:
        reasons.append(f"nominal extraction with all capacitance scaled by {scale:g} through *C_UNIT, "
                       "because the kit's extraction rules hold a single nominal model")
    if blocks:
        reasons.append(f"{', '.join(blocks)} enter the extraction as LEF abstracts, so wires over them "
                       "are extracted against blockages instead of the metal inside")
    return reasons


def read_run_record(path):
    record = {}
    with open(path) as file:
        for line in file:
            key, _, value = line.strip().partition(" ")
            record[key] = value
    for key in ("run", "commit"):
        if not record.get(key):
            raise HandoffError(f"{path}: no {key} line")
    return record


def read_sources(level, path):
    rows = []
    with open(path) as file:
        for line in file:
            match = re.fullmatch(r"([0-9a-f]{64}) [ *](.+)\n?", line)
            if not match:
                raise HandoffError(f"{path}: unreadable line {line.rstrip()!r}")
            rows.append((level, match[2], match[1]))
    if not rows:
        raise HandoffError(f"{path}: lists no source")
    return rows


def write_manifest(args):
    record = read_run_record(args.run_record)
    blocks = dict(item.split("=", 1) for item in args.blocks)
    made_from = dict(item.split("=", 1) for item in args.made_from)
    manifest_dir = os.path.dirname(os.path.abspath(args.out))
    rows = []
    faults = []

    for name in args.views:
        path = os.path.join(args.root, name)
        if not os.path.exists(path):
            faults.append(f"missing view {path}")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"empty view {path}")
            continue
        level, kind, corner, mode = classify(name)
        reasons = []
        if kind == "spef":
            level_blocks = [block for block in blocks.get(level, "").split(",") if block]
            reasons = spef_reasons(path, level_blocks)
        if name in made_from:
            source = made_from[name]
            if not os.path.isfile(source):
                faults.append(f"missing {source}, the parasitics that {path} was made from")
                continue
            reasons += [f"made from {os.path.basename(source)}: {reason}" for reason in spef_reasons(source, [])]
        rows.append({
            "level": level, "kind": kind, "corner": corner, "mode": mode,
            "file": os.path.relpath(os.path.abspath(path), manifest_dir), "bytes": size, "sha256": sha256(path),
            "status": "estimate" if reasons else "final", "reason": "; ".join(reasons),
        })

    for item in args.sources:
        level, record_path = item.split("=", 1)
        for level, path, recorded in read_sources(level, record_path):
            if not os.path.isfile(path):
                faults.append(f"missing source {path}")
                continue
            if sha256(path) != recorded:
                faults.append(f"source {path} changed since its views were made; run the hand-off again")
                continue
            rows.append({
                "level": level, "kind": "source", "corner": "", "mode": "",
                "file": os.path.relpath(os.path.abspath(path), manifest_dir), "bytes": os.path.getsize(path),
                "sha256": recorded, "status": "input", "reason": "",
            })

    if faults:
        raise HandoffError("\n".join(faults))

    temporary = args.out + ".new"
    with open(temporary, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, "run": record["run"], "commit": record["commit"]})
    os.replace(temporary, args.out)

    print(f"{args.out}: {len(rows)} files, run {record['run']}, commit {record['commit']}")
    for row in rows:
        if row["kind"] != "source":
            condition = row["corner"] or row["mode"] or "-"
            print(f"  {row['level']:9} {row['kind']:15} {condition:16} {row['status']:9} {row['file']}")


def check_manifest(path):
    base = os.path.dirname(os.path.abspath(path))
    faults = []
    count = 0
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != COLUMNS:
            raise HandoffError(f"{path}: header is {header}, not {COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                faults.append(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
                continue
            row = dict(zip(COLUMNS, fields))
            if row["status"] not in ("final", "estimate", "input") or not row["run"] or not row["commit"]:
                faults.append(f"{path}:{number}: unreadable row {fields}")
                continue
            if row["status"] == "estimate" and not row["reason"]:
                faults.append(f"{path}:{number}: estimate without a reason")
            view = os.path.join(base, row["file"])
            count += 1
            if not os.path.isfile(view):
                faults.append(f"missing {row['file']}")
            elif os.path.getsize(view) == 0:
                faults.append(f"empty {row['file']}")
            elif str(os.path.getsize(view)) != row["bytes"] or sha256(view) != row["sha256"]:
                faults.append(f"changed {row['file']}: size or sha256 differs from the manifest")
    if count == 0:
        faults.append(f"{path}: lists no file")
    if faults:
        raise HandoffError("\n".join(faults))
    print(f"{path}: {count} files match")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="MANIFEST", help="check the files that MANIFEST lists")
    parser.add_argument("--root", help="folder that the views are named from")
    parser.add_argument("--run-record", help="file with the run and commit lines")
    parser.add_argument("--sources", action="append", default=[], metavar="LEVEL=RECORD",
                        help="sha256sum record of a level's inputs")
    parser.add_argument("--blocks", action="append", default=[], metavar="LEVEL=NAME,NAME",
                        help="blocks that the level's extraction sees as abstracts")
    parser.add_argument("--made-from", action="append", default=[], metavar="VIEW=SPEF",
                        help="parasitics that a copied timing model was made from")
    parser.add_argument("--out", help="manifest to write")
    parser.add_argument("views", nargs="*", help="views, named from --root as LEVEL/FILE")
    args = parser.parse_args()

    try:
        if args.check:
            check_manifest(args.check)
        else:
            if not (args.root and args.run_record and args.out and args.views):
                parser.error("--root, --run-record, --out and the views are needed to write a manifest")
            try:
                write_manifest(args)
            except (HandoffError, OSError):
                if os.path.exists(args.out):
                    os.remove(args.out)
                raise
    except (HandoffError, OSError) as error:
        print(f"handoff manifest: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
