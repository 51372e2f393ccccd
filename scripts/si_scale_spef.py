#!/usr/bin/env python3
# ============================================================================
# si_scale_spef.py : SPEF copy with every coupling capacitor scaled
# ============================================================================
# The timer's SPEF reader takes coupling factors up to 1 only: a factor of 2
# reads back as 1. The late side of the bound therefore reads a copy in
# which each coupling capacitor is multiplied, and each net's total follows.
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Scales the coupling capacitors of a SPEF file")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--net", default="", help="NET:FACTOR, a further factor on one net's coupling")
    parser.add_argument("--keep", default="", help="file of nets whose coupling stays at factor 1")
    arguments = parser.parse_args()

    # Nets held at factor 1, for the most that a refinement of them can give
    kept = set()
    if arguments.keep:
        with open(arguments.keep) as handle:
            kept = {line.split()[0] for line in handle if line.strip()}
        if not kept:
            print(f"si_scale_spef: {arguments.keep} names no net")
            return 1

    # One net's coupling scaled further, for a test of the check
    extra_net, extra_factor = None, 1.0
    if arguments.net:
        extra_net, extra_factor = arguments.net.rsplit(":", 1)
        extra_factor = float(extra_factor)
    names = {}
    found = extra_net is None
    held = 0

    scaled = 0
    nets = 0
    section = None
    net_lines = []
    added = 0.0
    with open(arguments.source) as source, open(arguments.target, "w") as target:
        def flush():
            if not net_lines:
                return
            fields = net_lines[0].split()
            fields[2] = f"{float(fields[2]) + added:.6g}"
            target.write(" ".join(fields) + "\n")
            target.writelines(net_lines[1:])

        for line in source:
            if line.startswith("*D_NET"):
                section = "net"
                net_lines = [line]
                added = 0.0
                nets += 1
                name = names.get(line.split()[1], line.split()[1])
                factor = arguments.factor * (extra_factor if name == extra_net else 1.0)
                if name in kept:
                    factor = 1.0
                    held += 1
                found = found or name == extra_net
                continue
            if section is None:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                target.write(line)
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                net_lines.append(line)
                flush()
                net_lines = []
                section = None
                continue
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    value = float(fields[3])
                    added += value * (factor - 1.0)
                    fields[3] = f"{value * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    scaled += 1
                elif len(fields) != 3 and fields:
                    print(f"si_scale_spef: unread capacitor line: {line.strip()}")
                    return 1
            net_lines.append(line)
        if net_lines:
            print("si_scale_spef: the last net has no *END")
            return 1
    if not found:
        print(f"si_scale_spef: no net {extra_net} in {arguments.source}")
        return 1
    if nets == 0 or scaled == 0:
        print(f"si_scale_spef: {arguments.source} holds {nets} nets and {scaled} coupling capacitors")
        return 1
    if kept and held != len(kept):
        print(f"si_scale_spef: {len(kept) - held} of the nets to hold at factor 1 are not in {arguments.source}")
        return 1
    print(f"si_scale_spef: {scaled} coupling capacitors of {nets} nets scaled by {arguments.factor:g}"
          + (f", those of {extra_net} by {extra_factor:g} more" if extra_net else "")
          + (f", {held} nets held at factor 1" if kept else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
