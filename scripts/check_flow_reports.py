#!/usr/bin/env python3
# ============================================================================
# check_flow_reports.py : router, slack and connectivity from flow reports
# ============================================================================
import argparse
import re
import sys
from pathlib import Path

# Figures of the flow's reports: key, label, report, pattern, what fails
FIGURES = [
    ("flow-router-violations", "router violations", "route.rpt", r"^router violations\s+(\d+)", "count"),
    ("flow-antennas", "antenna violations", "route.rpt", r"^antenna violations\s+(\d+)", "count"),
    ("flow-setup", "setup WNS at SS (ps)", "final.rpt", r"^slow\s+setup WNS\s+(-?[\d.]+) ps", "slack"),
    ("flow-setup", "setup WNS at FF (ps)", "final.rpt", r"^fast\s+setup WNS\s+(-?[\d.]+) ps", "slack"),
    ("flow-hold", "hold WNS at SS (ps)", "final.rpt", r"^slow\s+setup WNS.*hold WNS\s+(-?[\d.]+) ps", "slack"),
    ("flow-hold", "hold WNS at FF (ps)", "final.rpt", r"^fast\s+setup WNS.*hold WNS\s+(-?[\d.]+) ps", "slack"),
    ("flow-unrouted", "unrouted nets", "final.rpt", r"^unrouted nets\s+(\d+)", "count"),
    ("flow-supply", "unconnected supply pins", "final.rpt", r"^unconnected supply pins\s+(\d+)", "count"),
]

# The ECO report gives each figure before and after its repair; the last
# column counts.
ECO_AFTER = r"\s+-?[\d.]+\s+(-?[\d.]+)\s*$"
for mode in ("func", "shift"):
    FIGURES.append(("flow-setup", f"ECO setup WNS at SS, {mode} (ps)", "eco.rpt",
                    rf"^setup WNS SS {mode} ps{ECO_AFTER}", "slack"))
    for corner in ("SS", "FF"):
        FIGURES.append(("flow-hold", f"ECO hold WNS at {corner}, {mode} (ps)", "eco.rpt",
                        rf"^hold WNS {corner} {mode} ps{ECO_AFTER}", "slack"))
for limit in ("slew", "capacitance", "fanout"):
    FIGURES.append(("flow-limits", f"ECO {limit} violators", "eco.rpt",
                    rf"^{limit} violators{ECO_AFTER}", "count"))
FIGURES += [
    ("flow-router-violations", "ECO router violations", "eco.rpt", r"^router violations\s+(\d+)", "count"),
    ("flow-antennas", "ECO antenna violations", "eco.rpt", r"^antenna violations\s+(\d+)", "count"),
    ("flow-setup", "recovery setup WNS (ps)", "recover.rpt", rf"^setup WNS ps{ECO_AFTER}", "slack"),
    ("flow-hold", "recovery hold WNS (ps)", "recover.rpt", rf"^hold WNS ps{ECO_AFTER}", "slack"),
]

# Section titles that a report must hold: key, report, title
SECTIONS = [
    ("flow-eco-report", "eco.rpt", "Timing and limits on extracted wires"),
    ("flow-eco-report", "eco.rpt", "Changes"),
    ("flow-eco-report", "eco.rpt", "Routing"),
]


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#"):
            keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--pending", required=True, type=Path)
    args = parser.parse_args()

    listed = pending_keys(args.pending)
    failing = set()
    unlisted = 0

    for key, report, title in SECTIONS:
        path = args.reports / report
        text = path.read_text() if path.exists() else ""
        if re.search(rf"^{re.escape(title)}\s*$", text, re.MULTILINE) is None:
            print(f"FAIL {key:24s} no section '{title}' in {path}")
            unlisted += 1

    for key, label, report, pattern, kind in FIGURES:
        path = args.reports / report
        text = path.read_text() if path.exists() else ""
        match = re.search(pattern, text, re.MULTILINE)
        if match is None:
            print(f"FAIL {key:24s} no line /{pattern}/ in {path}")
            unlisted += 1
            continue

        value = float(match.group(1))
        bad = value < 0.0 if kind == "slack" else value > 0
        line = f"{label} {match.group(1)}"
        if not bad:
            print(f"PASS {key:24s} {line}")
        elif key in listed:
            failing.add(key)
            print(f"OPEN {key:24s} {line} (listed in {args.pending})")
        else:
            failing.add(key)
            unlisted += 1
            print(f"FAIL {key:24s} {line}")

    # A listed row with nothing failing under it must go.
    for key in sorted(k for k in listed if k.startswith("flow-") and k not in failing):
        print(f"FAIL {key:24s} listed in {args.pending}, but nothing fails under it")
        unlisted += 1

    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
