#!/usr/bin/env python3
"""Compares two LEF abstracts of one macro: outline, pins in order, each pin's direction, use, layers
and shapes. Prints every difference and exits 1 if there is one, 0 if there is none, and 2 if a
file holds no macro or a line of a pin cannot be read."""

import argparse
import re
import sys


def read_macro(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"compare_lef: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit(f"compare_lef: {path}: macro {name} has no SIZE")
    pins = []
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    print(f"compare_lef: {path}: pin {pin} has a shape before any layer", file=sys.stderr)
                    sys.exit(2)
                shapes.append((layer,) + tuple(round(float(value), 4) for value in found.groups()))
        pins.append({
            "name": pin,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        })
    return name, (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    ref_name, ref_size, ref_pins = read_macro(args.reference)
    new_name, new_size, new_pins = read_macro(args.candidate)
    differences = []
    if ref_name != new_name:
        differences.append(f"macro name {ref_name} against {new_name}")
    if ref_size != new_size:
        differences.append(f"outline {ref_size[0]} x {ref_size[1]} against {new_size[0]} x {new_size[1]}")
    ref_order = [pin["name"] for pin in ref_pins]
    new_order = [pin["name"] for pin in new_pins]
    missing = sorted(set(ref_order) - set(new_order))
    added = sorted(set(new_order) - set(ref_order))
    if missing:
        differences.append(f"{len(missing)} pins only in the reference, such as {missing[0]}")
    if added:
        differences.append(f"{len(added)} pins only in the candidate, such as {added[0]}")
    common_ref = [name for name in ref_order if name in set(new_order)]
    common_new = [name for name in new_order if name in set(ref_order)]
    if common_ref != common_new:
        first = next(index for index, (a, b) in enumerate(zip(common_ref, common_new)) if a != b)
        differences.append(f"pin order differs from position {first} ({common_ref[first]} against {common_new[first]})")
    new_by_name = {pin["name"]: pin for pin in new_pins}
    layers = set()
    shapes = 0
    for pin in ref_pins:
        other = new_by_name.get(pin["name"])
        if other is None:
            continue
        for key in ("direction", "use"):
            if pin[key] != other[key]:
                differences.append(f"pin {pin['name']}: {key} {pin[key]} against {other[key]}")
        if pin["shapes"] != other["shapes"]:
            differences.append(f"pin {pin['name']}: shapes or layers differ")
        layers.update(shape[0] for shape in pin["shapes"])
        shapes += len(pin["shapes"])
    print(f"compare_lef: {ref_name}, outline {ref_size[0]} x {ref_size[1]} um, {len(ref_pins)} pins with "
          f"{shapes} shapes on {', '.join(sorted(layers))} in the reference; {len(new_pins)} pins in the candidate")
    for difference in differences:
        print(f"compare_lef: DIFFERENT {difference}")
    print(f"compare_lef: {'SAME' if not differences else 'DIFFERENT'} outline, pins, pin order, directions, uses, layers and shapes")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
