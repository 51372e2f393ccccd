#!/usr/bin/env python3
# ============================================================================
# check_trunk_rule.py : share of trunk wiring drawn under its rule
# ============================================================================
"""Reads the routed DEF and measures, for every net that carries the given
non-default rule, the length of its wires on the rule's layers and the part
of it that the router drew under the rule (not as TAPER). Fails when a net
with at least the given length on those layers falls under the share, when
the whole falls under it, when no net carries the rule, or when a wire line
cannot be read. Shorter nets, such as the stubs at the clock pins, where the
router narrows the rule to reach the pin, count in the whole only."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE_HEAD = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+(\S+)(\s+TAPER)?(?:\s+TAPERRULE\s+\S+)?\s+(.*)$")


def segment_length(text):
    points = []
    for match in POINT.finditer(text):
        points.append(match.groups())
    if len(points) < 2:
        return 0
    length = 0
    x0, y0 = int(points[0][0]), int(points[0][1])
    for x, y in points[1:]:
        x1 = x0 if x == "*" else int(x)
        y1 = y0 if y == "*" else int(y)
        length += abs(x1 - x0) + abs(y1 - y0)
        x0, y0 = x1, y1
    return length


def read_nets(path, rule):
    nets = {}
    units = None
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            start = NET_START.match(line)
            if start:
                current = start.group(1)
            if f"NONDEFAULTRULE {rule}" in line:
                nets[current] = {}
            if current not in nets or start:
                continue
            head = WIRE_HEAD.match(line)
            if not head:
                if line.lstrip().startswith(("NEW ", "+ ROUTED", "+ FIXED")):
                    raise ValueError(f"unread wire line of {current}: {line.strip()}")
                continue
            layer, taper, rest = head.groups()
            if "RECT" in rest:
                continue
            length = segment_length(rest)
            if length == 0:
                continue
            total, ruled = nets[current].get(layer, (0, 0))
            nets[current][layer] = (total + length, ruled + (0 if taper else length))
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS line")
    return nets, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--min-share", type=float, required=True)
    parser.add_argument("--min-length", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        nets, units = read_nets(args.def_file, args.rule)
    except (OSError, ValueError) as error:
        print(f"FAIL trunk rule: {error}")
        return 1
    if not nets:
        print(f"FAIL trunk rule: no net carries {args.rule}")
        return 1

    failed = 0
    total_all = ruled_all = 0
    lines = [f"{'net':40s} {'rule layers um':>14s} {'under rule um':>14s} {'share':>7s}"]
    for name in sorted(nets):
        total = sum(nets[name].get(layer, (0, 0))[0] for layer in args.layers) / units
        ruled = sum(nets[name].get(layer, (0, 0))[1] for layer in args.layers) / units
        total_all += total
        ruled_all += ruled
        if total == 0:
            lines.append(f"{name:40s} {total:14.2f} {ruled:14.2f} {'-':>7s}")
            continue
        share = ruled / total
        if total < args.min_length:
            verdict = "  short"
        else:
            verdict = "" if share >= args.min_share else "  FAIL"
        failed += verdict == "  FAIL"
        lines.append(f"{name:40s} {total:14.2f} {ruled:14.2f} {100 * share:6.1f}%{verdict}")
    share_all = ruled_all / total_all if total_all else 0.0
    lines.append(f"{'all':40s} {total_all:14.2f} {ruled_all:14.2f} {100 * share_all:6.1f}%")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"trunk rule {args.rule} on {' '.join(args.layers)}: {len(nets)} nets, "
          f"{ruled_all:.1f} of {total_all:.1f} um under the rule ({100 * share_all:.1f}%), "
          f"{failed} nets of {args.min_length:g} um or more under {100 * args.min_share:.0f}%")
    if total_all == 0:
        print("FAIL trunk rule: no wire on the rule's layers")
        return 1
    if failed or share_all < args.min_share:
        print(f"FAIL trunk rule: {failed} nets of {args.min_length:g} um or more under the share, "
              f"whole {100 * share_all:.1f}%")
        return 1
    print("PASS trunk rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
