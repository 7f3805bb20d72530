#!/usr/bin/env python3
"""Antenna check of a whole GDS, with the metal and gates inside macros and hardened blocks.

The kit's KLayout antenna deck counts a net's diffusion (a diode or a driver's drain) for every layer
once any layer joins it, so a gate whose lower metal reaches its driver only through a higher metal
passes there. This check runs a stricter copy of that deck, made at run time in the output folder by
three substitutions: the diffusion of a net counts on a layer only where the metal up to that layer
joins it, and no net is taken as protected as a whole. No file of the kit is copied into the project.

Each gate's worst cumulative ratio over the layers is judged against the technology's limit for
metal (Ant.b, 200) and for vias (Ant.d, 20). A metal ratio up to STAND (220) may stand: it is listed,
not failed. Any other item of the deck (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i) fails. A deck that does
not run to its end, a report that can't be read, or a substitution that finds nothing to change
fails the check.

    antenna_strict.py --gds G --top T --out DIR [--def DEF --lef L ...] [--threads N] [--timeout S]
    antenna_strict.py --lyrdb R --top T --out DIR [--def ...]   judges the report of an earlier run
    antenna_strict.py --self-test --out DIR     stand-in layouts whose verdicts are known

Exit 0: no gate over its limit (beyond what may stand); 1: a fault; 2: the check could not run.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT = 200.0
VIA_LIMIT = 20.0
STAND = 220.0
METAL_STEPS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
METAL_NAMES = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIA_STEPS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
VIA_NAMES = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
PARTS = {"m1_ratio": ["m1_ratio"], "sum_v1": ["v1_ratio"]}
for steps, parts in ((METAL_STEPS, ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]),
                     (VIA_STEPS, ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"])):
    for i, step in enumerate(steps):
        PARTS[step] = parts[:i + 1]

# (pattern, replacement, what it changes); each must change at least one line of the kit's deck
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", "no net is taken as protected as a whole"),
    (r"\{ var =>", '{ "d" => diode, var =>', "each layer's ratio sees the diffusion that it joins"),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", "a joined diffusion zeroes that layer's ratio"),
]


def fail(message, code=2):
    print("antenna-strict: " + message)
    sys.exit(code)


def make_deck(out, report_from=METAL_LIMIT):
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    deck_dir = os.path.join(root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail("the kit's antenna deck is missing: " + source)
    text = open(source).read()
    for pattern, replacement, what in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail("the kit's deck has changed: no line matches /%s/ (%s)" % (pattern, what))
    if report_from < METAL_LIMIT:
        # items from a lower ratio on, so that gates near the limit are listed too
        text, count = re.subn(r"ant_b_ratio = drc_rules\['Ant_b'\]\.to_f", "ant_b_ratio = %.1f" % report_from, text)
        if count != 1:
            fail("the kit's deck has changed: its Ant.b ratio line was not found once")
    text, count = re.subn(r"^ *script_dir = .*$", "script_dir = '%s'" % deck_dir, text, flags=re.M)
    if count != 1:
        fail("the kit's deck has changed: its script_dir line was not found once")
    deck = os.path.join(out, "strict.drc")
    with open(deck, "w") as handle:
        handle.write("# Made by scripts/antenna_strict.py from the kit's antenna deck at run time; not a project file.\n")
        handle.write(text)
    return deck


def run_deck(deck, gds, top, out, threads, timeout):
    report = os.path.join(out, "antenna.lyrdb")
    log = os.path.join(out, "klayout.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + top,
               "-rd", "report=" + os.path.abspath(report), "-rd", "threads=%d" % threads]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("the deck did not end within %d s (log %s)" % (timeout, log))
    if result.returncode != 0:
        fail("the deck stopped with exit %d (log %s)" % (result.returncode, log))
    if "Executing rule Ant.i" not in open(log).read():
        fail("the deck's log does not reach its last rule (log %s)" % log)
    if not os.path.isfile(report):
        fail("the deck wrote no report")
    return report


def read_report(report):
    try:
        tree = ET.parse(report)
    except ET.ParseError as error:
        fail("the report can't be read: %s" % error)
    root = tree.getroot()
    categories = [c.findtext("name") for c in root.iter("category")]
    for needed in ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + ["Ant.b_" + n for n in METAL_NAMES] + \
            ["Ant.d_" + n for n in VIA_NAMES]:
        if needed not in categories:
            fail("the report has no category %s" % needed)
    gates = {}
    others = []
    value_re = re.compile(r"^\[#(\w+)\] float: (\S+)$")
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = value_re.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                polygon = text.split(":", 1)[1].strip()
            else:
                fail("an item value of %s can't be read: %s" % (category, text))
        if polygon is None:
            fail("an item of %s has no shape" % category)
        if category.startswith("Ant.b_") or category.startswith("Ant.d_"):
            key = (cell, polygon)
            gate = gates.setdefault(key, {"values": values, "categories": []})
            gate["categories"].append(category)
            gate["values"].update(values)
        elif category.startswith("Ant.e_") or category.startswith("Ant.f_"):
            fail("an item of %s, which the strict deck can't give: the substitutions did not take" % category)
        else:
            others.append((category, cell, polygon))
    return gates, others


def read_bound(report):
    """Gates of the bound's report (scripts/antenna_component.drc), with their worst ratio and step."""
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail("the bound's report can't be read: %s" % error)
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        polygon, ratio = None, None
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            elif text.startswith("[#ratio] float:"):
                ratio = float(text.split(":", 1)[1])
            else:
                fail("an item value of the bound can't be read: %s" % text)
        if polygon is None or ratio is None or not category.startswith("bound_"):
            fail("an item of the bound has no shape or ratio")
        key = (cell, polygon)
        if ratio > gates.get(key, (0.0, ""))[0]:
            gates[key] = (ratio, category[len("bound_"):])
    return gates


def run_bound(gds, top, out, timeout):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_component.drc")
    report = os.path.join(out, "bound.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", script, "-rd", "input=" + os.path.abspath(gds), "-rd", "topcell=" + top,
               "-rd", "report=" + os.path.abspath(report), "-rd", "limit=%.1f" % METAL_LIMIT]
    log = open(os.path.join(out, "bound.log"), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), report


def worst(values, steps, names):
    best = (0.0, None)
    for step, name in zip(steps, names):
        ratio = sum(values.get(part, 0.0) for part in PARTS[step])
        if ratio > best[0]:
            best = (ratio, name)
    return best


def centre(polygon):
    points = [tuple(float(v) for v in p.split(",")) for p in polygon.strip("()").split(";")]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def read_def_instances(def_path, lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000.0
    instances = []
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("END COMPONENTS")
    if not start or end < 0:
        fail("the DEF has no COMPONENTS section: " + def_path)
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if "(" in words:
            at = words.index("(")
            x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
            orient = words[at + 4]
            w, h = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            instances.append((x, y, x + w, y + h, name.replace("\\", ""), master))
    return instances


GRID = 20.0


def index_instances(instances):
    grid = {}
    for entry in instances:
        x0, y0, x1, y1 = entry[:4]
        for i in range(int(x0 // GRID), int(x1 // GRID) + 1):
            for j in range(int(y0 // GRID), int(y1 // GRID) + 1):
                grid.setdefault((i, j), []).append(entry)
    return grid


def find_instance(grid, x, y):
    for x0, y0, x1, y1, name, master in grid.get((int(x // GRID), int(y // GRID)), []):
        if x0 <= x <= x1 and y0 <= y <= y1 and master not in ("sg13g2_antennanp",) and not master.startswith("sg13g2_fill"):
            return name, master
    return None


def locate(grid, cell, top, polygon):
    if cell != top:
        return "in cell %s at %s" % (cell, polygon)
    x, y = centre(polygon)
    found = find_instance(grid, x, y) if grid else None
    if found:
        return "%s (%s) at %.3f %.3f" % (found[0], found[1], x, y)
    return "top cell at %.3f %.3f" % (x, y)


def judge(gates, others, instances, top, out, report_from=METAL_LIMIT, list_file=None, bound=None):
    faults, standing, near, listed = [], [], [], []
    grid = index_instances(instances)
    bound_lines = []
    for (cell, polygon), (ratio, step) in (bound or {}).items():
        where = locate(grid, cell, top, polygon)
        bound_lines.append((ratio, "bound %.1f at %s: %s" % (ratio, step, where)))
        if cell == top:
            x, y = centre(polygon)
            found = find_instance(grid, x, y)
            if found:
                listed.append((found[0], x, y, ratio))
    for (cell, polygon), gate in gates.items():
        metal, metal_layer = worst(gate["values"], METAL_STEPS, METAL_NAMES)
        via, via_layer = worst(gate["values"], VIA_STEPS, VIA_NAMES)
        where = locate(grid, cell, top, polygon)
        if metal >= METAL_LIMIT:
            line = "metal %.1f on %s against %.0f: %s" % (metal, metal_layer, METAL_LIMIT, where)
            (standing if metal <= STAND else faults).append((metal, line))
        elif metal >= report_from:
            near.append((metal, "metal %.1f on %s: %s" % (metal, metal_layer, where)))
        if metal >= report_from and cell == top:
            x, y = centre(polygon)
            found = find_instance(grid, x, y)
            if found:
                listed.append((found[0], x, y, metal))
        if via >= VIA_LIMIT:
            faults.append((via * METAL_LIMIT / VIA_LIMIT, "via %.1f on %s against %.0f: %s" % (via, via_layer, VIA_LIMIT, where)))
    for category, cell, polygon in others:
        faults.append((float("inf"), "%s: %s" % (category, locate(instances, cell, top, polygon))))
    faults.sort(reverse=True)
    standing.sort(reverse=True)
    lines = ["gates over a limit: %d (%d beyond what may stand, %d up to %.0f that stand)"
             % (len(faults) + len(standing), len(faults), len(standing), STAND)]
    lines += ["FAULT " + line for _, line in faults]
    lines += ["STANDS " + line for _, line in standing]
    if report_from < METAL_LIMIT:
        near.sort(reverse=True)
        lines += ["gates from %.0f to the limit, listed, not failed: %d" % (report_from, len(near))]
        lines += ["NEAR " + line for _, line in near]
    if bound is not None:
        bound_lines.sort(reverse=True)
        lines += ["gates whose bound (all joined metal over gate area, no diffusion joined) reaches %.0f, listed, "
                  "not failed: %d" % (METAL_LIMIT, len(bound_lines))]
        lines += ["BOUND " + line for _, line in bound_lines]
    if list_file:
        # gates listed from earlier layouts stay listed: their diodes are why they are no longer near
        kept = {}
        if os.path.isfile(list_file):
            for line in open(list_file):
                words = line.split()
                if len(words) == 4 and not line.startswith("#"):
                    kept[(words[0], words[1], words[2])] = float(words[3])
        for name, x, y, metal in listed:
            kept[(name, "%.3f" % x, "%.3f" % y)] = metal
        listed = [(name, float(x), float(y), metal) for (name, x, y), metal in kept.items()]
        with open(list_file, "w") as handle:
            handle.write("# Generated by scripts/antenna_strict.py (make antenna-list) from the strict antenna check of an\n"
                         "# earlier layout, and of the layouts before it: the top's gates whose ratio reached %.0f by the\n"
                         "# strict deck or %.0f by the bound (all joined metal over gate area), as instance, gate centre\n"
                         "# x and y in um, and the ratio when listed. flow/sdm_top/gate_antennas.tcl gives each a diode.\n"
                         % (report_from, METAL_LIMIT))
            for name, x, y, metal in sorted(listed):
                handle.write("%s %.3f %.3f %.1f\n" % (name, x, y, metal))
    with open(os.path.join(out, "antenna_strict.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if len(lines) > 40:
        print("... %d lines more in %s" % (len(lines) - 40, os.path.join(out, "antenna_strict.txt")))
    return 1 if faults else 0


def self_test(out, threads, timeout):
    """Stand-in layouts: each cell holds one gate whose verdict is known."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ANTENNA_CASES")
    L = {name: layout.layer(*spec) for name, spec in
         {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "m1": (8, 0), "v1": (19, 0), "m2": (10, 0),
          "v2": (29, 0), "m3": (30, 0)}.items()}

    def box(layer, x0, y0, x1, y1):
        top.shapes(L[layer]).insert(db.DBox(x0, y0, x1, y1))

    def gate(x):
        box("activ", x, 0, x + 2, 1)
        box("poly", x + 0.935, -0.3, x + 1.065, 2.0)
        box("cont", x + 0.92, 1.6, x + 1.08, 1.76)
        return x + 1.0, 1.68

    def diffusion(x, y):
        box("activ", x, y, x + 1, y + 1)
        box("cont", x + 0.42, y + 0.42, x + 0.58, y + 0.58)

    gate_area = 0.13
    expected = {}
    # 1: 400 on Metal1 with nothing to protect it: a fault
    cx, cy = gate(0)
    box("m1", cx - 3.6, cy - 0.2, cx + 3.6, cy - 0.2 + 400 * gate_area / 7.2)
    expected["fault 1"] = (1.0, "FAULT")
    # 2: the same with a diode on the plate: passes
    cx, cy = gate(40)
    box("m1", cx - 3.6, cy - 0.2, cx + 3.6, cy - 0.2 + 400 * gate_area / 7.2)
    diffusion(cx - 0.5, cy + 3)
    # 3: 400 on Metal2, whose driver only Metal3 joins: a fault here, which the kit's own deck passes
    cx, cy = gate(80)
    box("m1", cx - 0.2, cy - 0.2, cx + 0.2, cy + 0.6)
    box("v1", cx - 0.1, cy + 0.3, cx + 0.1, cy + 0.5)
    box("m2", cx - 3.6, cy + 0.2, cx + 3.6, cy + 0.2 + 400 * gate_area / 7.2)
    box("v2", cx + 3.2, cy + 0.3, cx + 3.4, cy + 0.5)
    box("m3", cx + 3.1, cy + 0.2, cx + 12.0, cy + 0.6)
    box("v2", cx + 11.7, cy + 0.3, cx + 11.9, cy + 0.5)
    box("m2", cx + 11.6, cy + 0.2, cx + 12.0, cy + 0.6)
    box("v1", cx + 11.7, cy + 0.3, cx + 11.9, cy + 0.5)
    box("m1", cx + 11.0, cy - 2.0, cx + 12.0, cy + 0.6)
    diffusion(cx + 11.0, cy - 2.0)
    expected["fault 3"] = (81.0, "FAULT")
    # 4: 210 on Metal1, which may stand
    cx, cy = gate(120)
    box("m1", cx - 3.6, cy - 0.2, cx + 3.6, cy - 0.2 + 210 * gate_area / 7.2)
    expected["stands 4"] = (121.0, "STANDS")
    # 5: 190 on Metal1: passes
    cx, cy = gate(160)
    box("m1", cx - 3.6, cy - 0.2, cx + 3.6, cy - 0.2 + 190 * gate_area / 7.2)
    gds = os.path.join(out, "antenna_cases.gds")
    layout.write(gds)
    deck = make_deck(out)
    report = run_deck(deck, gds, "ANTENNA_CASES", out, threads, timeout)
    gates, others = read_report(report)
    verdict = judge(gates, others, [], "ANTENNA_CASES", out)
    found = {}
    for line in open(os.path.join(out, "antenna_strict.txt")).read().splitlines()[1:]:
        kind = line.split()[0]
        x = float(re.search(r"at (-?[\d.]+) ", line).group(1)) if " at " in line and "top cell" in line else None
        found.setdefault(kind, []).append(x)
    ok = verdict == 1
    want_faults = sorted(x for x, k in expected.values() if k == "FAULT")
    want_stand = sorted(x for x, k in expected.values() if k == "STANDS")
    ok = ok and sorted(found.get("FAULT", [])) == want_faults and sorted(found.get("STANDS", [])) == want_stand
    print("self-test: cases 1 and 3 must fail, 4 must stand, 2 and 5 must pass: %s"
          % ("as expected" if ok else "NOT as expected"))
    return verdict, ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--lyrdb", help="judge this report of an earlier run instead of running the deck")
    parser.add_argument("--report-from", type=float, default=METAL_LIMIT, help="list gates from this metal ratio on")
    parser.add_argument("--list", help="write the top's gates from --report-from on, and those over the bound, to this file")
    parser.add_argument("--bound", action="store_true", help="also run the bound (scripts/antenna_component.drc)")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.self_test:
        verdict, ok = self_test(args.out, args.threads, args.timeout)
        sys.exit(verdict if ok else 2)
    if not args.top or not (args.gds or args.lyrdb):
        fail("--top and --gds (or --lyrdb) are needed")
    bound = None
    if args.lyrdb:
        report = args.lyrdb
        if args.bound:
            bound_report = os.path.join(os.path.dirname(args.lyrdb), "bound.lyrdb")
            if not os.path.isfile(bound_report):
                fail("no report of the bound beside " + args.lyrdb)
            bound = read_bound(bound_report)
    else:
        if not os.path.isfile(args.gds):
            fail("no GDS: " + args.gds)
        if args.bound:
            process, bound_report = run_bound(args.gds, args.top, args.out, args.timeout)
        deck = make_deck(args.out, args.report_from)
        report = run_deck(deck, args.gds, args.top, args.out, args.threads, args.timeout)
        if args.bound:
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                process.kill()
                fail("the bound did not end within %d s" % args.timeout)
            if code != 0 or not os.path.isfile(bound_report):
                fail("the bound stopped with exit %d (log %s)" % (code, os.path.join(args.out, "bound.log")))
            bound = read_bound(bound_report)
    gates, others = read_report(report)
    instances = read_def_instances(args.def_path, args.lef) if args.def_path else []
    sys.exit(judge(gates, others, instances, args.top, args.out, args.report_from, args.list, bound))


if __name__ == "__main__":
    main()
