#!/usr/bin/env python3
"""Compares the flow's timing of a routed level with sign-off's, on one layout.

Reads the flow's reports (flow/scripts/correlation_report.tcl, one file a corner: END and SLEW lines),
sign-off's own endpoint slacks (its timing folder, sta.tsv of the mode and corner), and the slews of
the asked pins read by the open timer on sign-off's own parasitics (the same report script, given
sign-off's SPEF, since sign-off's slew report lists only the worst pin and the violators).

Writes a reStructuredText fragment: the 50 worst setup endpoints at slow and the 50 worst hold
endpoints at fast by sign-off's slack, and the 20 pins of each corner that come nearest their slew
limit by sign-off's parasitics, each with the flow's figure and the difference (flow minus sign-off),
then the residuals over every endpoint of both corners, setup and hold. Exits 1 when a file or
section is missing or unread, when an endpoint of sign-off's report has no figure in the flow's, or
when the flow reads a figure more optimistic than sign-off by more than the post-route repair keeps
in hand for it: setup slack higher at either corner by more than --setup-margin, hold slack higher at
the fast corner by more than --hold-margin (ns), or a slew lower by more than --slew-margin (a share
of the pin's limit, the repair's own slew margin). Hold at the slow corner is listed but not bound,
because the repair never times hold there.

usage: correlation.py --flow DIR --signoff-slews DIR --signoff OUT --mode func
                      --slow-corner NAME --fast-corner NAME --limits FILE
                      --setup-margin NS --hold-margin NS [--slew-margin SHARE] [-o FILE]
"""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"correlation: {message}")
    sys.exit(1)


def read_report(path):
    """END side pin slack and SLEW pin slew lines of correlation_report.tcl."""
    if not path.is_file():
        fail(f"report not found: {path}")
    ends = {"max": {}, "min": {}}
    slews = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 4 and fields[0] == "END" and fields[1] in ends:
            # an endpoint timed in two path groups is listed once for each
            slack = float(fields[3])
            ends[fields[1]][fields[2]] = min(slack, ends[fields[1]].get(fields[2], slack))
        elif len(fields) == 3 and fields[0] == "SLEW":
            slews[fields[1]] = None if fields[2] == "missing" else float(fields[2])
        else:
            fail(f"{path}:{number}: unread line: {line}")
    if not ends["max"] or not ends["min"]:
        fail(f"{path}: no END lines for both sides")
    return ends, slews


def read_signoff(path):
    """Sign-off's slack of each endpoint, by side, from its sta.tsv."""
    if not path.is_file():
        fail(f"sign-off timing table not found: {path}")
    ends = {"max": {}, "min": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ends:
            fail(f"{path}: unread slack line: {line}")
        side, pin, slack = fields[1], fields[5], float(fields[4])
        ends[side][pin] = min(slack, ends[side].get(pin, slack))
    if not ends["max"] or not ends["min"]:
        fail(f"{path}: no slack lines for both sides")
    return ends


def read_limits(path):
    """pin corner limit lines: the slew limit of each asked pin at each corner."""
    limits = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unread limit line: {line}")
        limits[(fields[0], fields[1])] = float(fields[2])
    return limits


def table(title, header, rows):
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "~" * len(title), "", rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(w) for cell, w in zip(row, widths)) for row in rows]
    return lines + [rule, ""]


def compare_ends(flow, signoff, side, count, corner):
    worst = sorted(signoff[side].items(), key=lambda item: item[1])[:count]
    rows, differences = [], []
    for pin, slack in worst:
        if pin not in flow[side]:
            fail(f"{corner} {side}: sign-off endpoint {pin} has no figure in the flow's report")
        difference = flow[side][pin] - slack
        differences.append(difference)
        rows.append([pin, f"{slack:+.4f}", f"{flow[side][pin]:+.4f}", f"{difference * 1000:+.0f}"])
    return rows, differences


def every_end(flow, signoff, side, corner):
    """flow minus sign-off at every endpoint of sign-off's report, most optimistic first."""
    missing = [pin for pin in signoff[side] if pin not in flow[side]]
    if missing:
        fail(f"{corner} {side}: {len(missing)} sign-off endpoints have no figure in the flow's report, first {missing[0]}")
    return sorted(((flow[side][pin] - slack, pin) for pin, slack in signoff[side].items()), reverse=True)


def broadcast(args, limits):
    """Worst setup and hold slack and worst slew of each broadcast bundle at each tile, both readings."""
    readings = {}
    for corner, name in (("slow", args.slow_corner), ("fast", args.fast_corner)):
        flow_ends, flow_slews = read_report(args.flow / f"{corner}.txt")
        so_ends = read_signoff(args.signoff / "timing" / args.mode / name / "sta.tsv")
        _, so_slews = read_report(args.signoff_slews / f"{corner}.txt")
        readings[corner] = (flow_ends, flow_slews, so_ends, so_slews)
    groups = {}
    for pin in readings["slow"][3]:
        found = re.fullmatch(r"(u_tile\d+)/(bc_\w+?)(\[\d+\])?", pin)
        if found:
            groups.setdefault((found[1], found[2]), []).append(pin)
    if not groups:
        fail("no broadcast pin (u_tile*/bc_*) among the asked pins")
    rows = []
    for (tile, bundle), pins in sorted(groups.items()):
        row = [tile, bundle, str(len(pins))]
        for corner, side in (("slow", "max"), ("fast", "min")):
            flow_ends, _, so_ends, _ = readings[corner]
            missing = [pin for pin in pins if pin not in so_ends[side] or pin not in flow_ends[side]]
            if missing:
                fail(f"{corner} {side}: no slack for {missing[0]}")
            row += [f"{min(so_ends[side][pin] for pin in pins):+.3f}", f"{min(flow_ends[side][pin] for pin in pins):+.3f}"]
        for corner in ("slow", "fast"):
            _, flow_slews, _, so_slews = readings[corner]
            worst = min(pins, key=lambda pin: limits[(pin, corner)] - so_slews[pin])
            row += [f"{so_slews[worst]:.3f}/{limits[(worst, corner)]:.2f}", f"{flow_slews[worst]:.3f}"]
        rows.append(row)
    return table("Broadcast bundles at the tiles: worst slack (ns) and worst slew against its limit (ns)",
                 ["tile", "bundle", "pins", "setup sign-off", "setup flow", "hold sign-off", "hold flow",
                  "slew slow sign-off", "flow", "slew fast sign-off", "flow"], rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", type=pathlib.Path, required=True)
    parser.add_argument("--signoff-slews", type=pathlib.Path, required=True)
    parser.add_argument("--signoff", type=pathlib.Path, required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow-corner", required=True)
    parser.add_argument("--fast-corner", required=True)
    parser.add_argument("--limits", type=pathlib.Path, required=True)
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--slew-margin", type=float, default=0.2)
    parser.add_argument("-o", "--output", type=pathlib.Path)
    args = parser.parse_args()

    limits = read_limits(args.limits)
    out = []
    residuals = {}
    optimistic = {}
    beyond = []
    readings = {}
    for corner, name in (("slow", args.slow_corner), ("fast", args.fast_corner)):
        flow_ends, flow_slews = read_report(args.flow / f"{corner}.txt")
        so_ends = read_signoff(args.signoff / "timing" / args.mode / name / "sta.tsv")
        _, so_slews = read_report(args.signoff_slews / f"{corner}.txt")
        readings[corner] = (flow_ends, flow_slews, so_ends, so_slews)

    for corner, side, title in (("slow", "max", "Setup, 50 worst endpoints, slow corner"),
                                ("fast", "min", "Hold, 50 worst endpoints, fast corner")):
        flow_ends, flow_slews, so_ends, so_slews = readings[corner]
        rows, differences = compare_ends(flow_ends, so_ends, side, 50, corner)
        out += table(title, ["endpoint", "sign-off (ns)", "flow (ns)", "flow - sign-off (ps)"], rows)
        out.append(f"Largest difference {max(differences, key=abs) * 1000:+.0f} ps, mean {sum(differences) / len(differences) * 1000:+.1f} ps.")
        out.append("")

        pins = [pin for pin in so_slews if so_slews[pin] is not None]
        if not pins:
            fail(f"{corner}: no slew read on sign-off's parasitics")
        for pin in pins:
            if (pin, corner) not in limits:
                fail(f"{corner}: no slew limit for {pin}")
            if flow_slews.get(pin) is None:
                fail(f"{corner}: no flow slew for {pin}")
        nearest = sorted(pins, key=lambda pin: limits[(pin, corner)] - so_slews[pin])[:20]
        rows, differences = [], []
        for pin in nearest:
            difference = flow_slews[pin] - so_slews[pin]
            differences.append(difference)
            rows.append([pin, f"{limits[(pin, corner)]:.4f}", f"{so_slews[pin]:.4f}", f"{flow_slews[pin]:.4f}",
                         f"{difference * 1000:+.0f}"])
        out += table(f"Slew, 20 asked pins nearest their limit, {corner} corner",
                     ["pin", "limit (ns)", "sign-off (ns)", "flow (ns)", "flow - sign-off (ps)"], rows)
        out.append(f"Largest difference {max(differences, key=abs) * 1000:+.0f} ps, mean {sum(differences) / len(differences) * 1000:+.1f} ps.")
        out.append("")
        residuals[f"{corner} slew"] = max(abs(d) for d in differences)
        beyond += [f"{corner} slew {pin} {d * 1000:+.0f} ps" for pin, d in zip(nearest, differences)
                   if -d > args.slew_margin * limits[(pin, corner)]]

    rows = []
    for corner, side, check, margin in (("slow", "max", "setup", args.setup_margin),
                                        ("fast", "max", "setup", args.setup_margin),
                                        ("fast", "min", "hold", args.hold_margin),
                                        ("slow", "min", "hold", None)):
        flow_ends, _, so_ends, _ = readings[corner]
        ends = every_end(flow_ends, so_ends, side, corner)
        differences = [d for d, _ in ends]
        worst, worst_pin = ends[0]
        over = [] if margin is None else [(d, pin) for d, pin in ends if d > margin]
        rows.append([f"{check}, {corner}", str(len(ends)), f"{differences[-1] * 1000:+.0f}",
                     f"{differences[len(differences) // 2] * 1000:+.0f}", f"{worst * 1000:+.0f}", worst_pin,
                     "not bound" if margin is None else f"{margin * 1000:.0f}", str(len(over))])
        optimistic[f"{corner} {check}"] = worst
        beyond += [f"{corner} {check} {pin} {d * 1000:+.0f} ps" for d, pin in over]
    out += table("Every endpoint, flow - sign-off (ps)",
                 ["check", "endpoints", "most pessimistic", "median", "most optimistic", "at",
                  "margin", "beyond"], rows)

    out += broadcast(args, limits)
    text = "\n".join(out)
    if args.output:
        args.output.write_text(text)
    else:
        print(text)
    summary = (", ".join(f"{key} {value * 1000:+.0f} ps" for key, value in optimistic.items())
               + "; largest slew residuals " + ", ".join(f"{key} {value * 1000:.0f} ps" for key, value in residuals.items()))
    if beyond:
        print(f"correlation FAIL: {len(beyond)} figures read more optimistic than the repair's margins cover,"
              f" first {beyond[0]}; most optimistic {summary}")
        sys.exit(1)
    print(f"correlation PASS: no figure read more optimistic than the repair's margins cover;"
          f" most optimistic {summary}")


if __name__ == "__main__":
    main()
