#!/usr/bin/env python3
"""Register banks of a routed netlist by the activity of their clock pins and of their outputs.

Reads the final Verilog netlist, sign-off's activity (activity/activity.tcl, toggles per second and duty
for every net of the window) and its power per instance (power/instances.tsv). A bank is the flops of one
RTL register, named without bit and array indexes. For each bank the table gives the share of clock
edges that reach its flops, the share of those edges on which an output changes, and the flops' power.
"""
import argparse
import collections
import re
import sys

FLOP = re.compile(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+|\S+)\s*\(", re.M)
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def bank_of(instance):
    base = instance.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", base)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--min-flops", type=int, default=8)
    parser.add_argument("--top", type=int, default=40)
    args = parser.parse_args()

    rates = {}
    for line in open(args.activity):
        match = ACTIVITY.match(line.strip())
        if not match:
            if line.startswith("set "):
                sys.exit(f"register_activity: unparsed line in {args.activity}: {line.strip()[:80]}")
            continue
        rates[clean(match.group(1))] = float(match.group(2))
    if args.clock not in rates:
        sys.exit(f"register_activity: no activity for the clock {args.clock}")
    clock_rate = rates[args.clock]

    power = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"register_activity: {args.instances} has no instance table")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[clean(fields[0])] = float(fields[column])

    # flops are the instances with both a CLK and a Q pin in the activity
    instances = {}
    for key in rates:
        stem, _, pin = key.rpartition(".")
        if pin in ("CLK", "Q"):
            instances.setdefault(stem, set()).add(pin)
    cells = {}
    for match in FLOP.finditer(open(args.netlist).read()):
        cells[clean(match.group(2))] = match.group(1)
    banks = collections.defaultdict(lambda: {"flops": 0, "clock": 0.0, "data": 0.0, "power": 0.0, "missing": 0})
    for instance, pins in instances.items():
        if pins != {"CLK", "Q"} or instance not in cells:
            continue
        bank = banks[bank_of(instance)]
        bank["flops"] += 1
        if instance not in power:
            bank["missing"] += 1
            continue
        bank["clock"] += rates[instance + ".CLK"] / clock_rate
        bank["data"] += rates[instance + ".Q"] / (clock_rate / 2)
        bank["power"] += power[instance]
    flops = sum(bank["flops"] for bank in banks.values())
    if flops != len(cells):
        sys.exit(f"register_activity: {len(cells)} flops in the netlist, {flops} with activity")

    rows = []
    missing = 0
    for name, bank in banks.items():
        missing += bank["missing"]
        counted = bank["flops"] - bank["missing"]
        if bank["flops"] < args.min_flops or counted == 0:
            continue
        clock_share = bank["clock"] / counted
        data_share = bank["data"] / counted
        useful = data_share / clock_share if clock_share else 0.0
        rows.append((bank["power"] * 1e3, name, bank["flops"], clock_share, data_share, useful))
    if missing:
        sys.exit(f"register_activity: {missing} flops without activity or power")

    rows.sort(reverse=True)
    print(f"{'bank':60} {'flops':>6} {'clock':>7} {'data':>7} {'useful':>7} {'mW':>7}")
    for mw, name, flops, clock_share, data_share, useful in rows[:args.top]:
        print(f"{name[:60]:60} {flops:6d} {clock_share:7.3f} {data_share:7.3f} {useful:7.3f} {mw:7.3f}")


if __name__ == "__main__":
    main()
