#!/usr/bin/env python3
"""Pins whose slew the correlation asks for, with their Liberty limit at each corner.

From the routed DEF's components: every input pin of each macro (the hardened tiles and the SRAMs)
that its slow Liberty view lists, which holds the broadcast bundles (bc_*) at the tiles and the
address, data and control pins of the SRAMs, plus any --extra PIN (a standard cell's input, held to
the cell library's default limit). Limits come from each view's pin, bus or default max_transition.

usage: correlation_pins.py --def FILE --view MASTER:SLOW_LIB:FAST_LIB ... --cell-slow LIB --cell-fast LIB
                           [--extra PIN ...] --pins OUT --limits OUT
"""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"correlation_pins: {message}")
    sys.exit(1)


def liberty_pins(path):
    """Input pins of a one-cell view and their max_transition (pin, else bus, else library default)."""
    text = re.sub(r"/\*.*?\*/", "", pathlib.Path(path).read_text(errors="replace"), flags=re.S)
    default = re.search(r"default_max_transition\s*:\s*\"?([\d.eE+-]+)", text)
    default = float(default[1]) if default else None
    pins, stack, attributes = {}, [], {}
    for token in re.finditer(r"(\w+)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", text):
        if token[1]:
            stack.append((token[1], token[2]))
            attributes[len(stack)] = {}
        elif token[0] == "}":
            if not stack:
                fail(f"{path}: unbalanced braces")
            kind, name = stack.pop()
            own = attributes.pop(len(stack) + 1)
            if kind in ("pin", "bus", "type"):
                pins[(kind, name) if kind == "type" else name] = (kind, own)
        elif stack:
            attributes[len(stack)][token[3]] = token[4].strip()
    # A bus stands for every bit of its type, whether it lists them, some of them, or a range.
    for name, (kind, own) in list(pins.items()):
        if kind != "bus":
            continue
        width = pins.get(("type", own.get("bus_type", "")), (None, {}))[1]
        if "bit_from" not in width or "bit_to" not in width:
            fail(f"{path}: bus {name} has neither pins nor a known type")
        low, high = sorted((int(width["bit_from"]), int(width["bit_to"])))
        for bit in range(low, high + 1):
            pins.setdefault(f"{name}[{bit}]", ("pin", {}))
    limits = {}
    for name, (kind, own) in pins.items():
        if kind != "pin" or ":" in name:
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        bus_attributes = pins.get(bus, ("bus", {}))[1] if bus != name else {}
        direction = own.get("direction") or bus_attributes.get("direction")
        if direction != "input":
            continue
        limit = own.get("max_transition") or bus_attributes.get("max_transition")
        limit = float(limit) if limit else default
        if limit is None:
            fail(f"{path}: no slew limit for {name}")
        limits[name] = limit
    if not limits:
        fail(f"{path}: no input pin read")
    return limits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True)
    parser.add_argument("--view", action="append", default=[])
    parser.add_argument("--cell-slow", required=True)
    parser.add_argument("--cell-fast", required=True)
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--pins", type=pathlib.Path, required=True)
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    args = parser.parse_args()

    views = {}
    for entry in args.view:
        master, slow, fast = entry.split(":")
        views[master] = {"slow": liberty_pins(slow), "fast": liberty_pins(fast)}
    cell_default = {}
    for corner, path in (("slow", args.cell_slow), ("fast", args.cell_fast)):
        found = re.search(r"default_max_transition\s*:\s*([\d.eE+-]+)", pathlib.Path(path).read_text(errors="replace"))
        if not found:
            fail(f"{path}: no default_max_transition")
        cell_default[corner] = float(found[1])

    text = args.def_file.read_text(errors="replace")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{args.def_file}: no COMPONENTS section")
    instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[1], re.M)
    pins, limits = [], []
    for instance, master in instances:
        if master not in views:
            continue
        instance = instance.replace("\\", "")
        for pin in sorted(views[master]["slow"]):
            name = f"{instance}/{pin}"
            pins.append(name)
            for corner in ("slow", "fast"):
                limits.append(f"{name} {corner} {views[master][corner][pin]}")
    found = {master for _, master in instances}
    for master in views:
        if master not in found:
            fail(f"no instance of {master} in {args.def_file}")
    for name in args.extra:
        pins.append(name)
        limits += [f"{name} {corner} {cell_default[corner]}" for corner in ("slow", "fast")]
    args.pins.write_text("\n".join(pins) + "\n")
    args.limits.write_text("\n".join(limits) + "\n")
    print(f"correlation_pins: {len(pins)} pins")


if __name__ == "__main__":
    main()
