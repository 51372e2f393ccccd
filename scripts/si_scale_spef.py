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
    arguments = parser.parse_args()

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
                continue
            if section is None:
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
                    added += value * (arguments.factor - 1.0)
                    fields[3] = f"{value * arguments.factor:.6g}"
                    line = " ".join(fields) + "\n"
                    scaled += 1
                elif len(fields) != 3 and fields:
                    print(f"si_scale_spef: unread capacitor line: {line.strip()}")
                    return 1
            net_lines.append(line)
        if net_lines:
            print("si_scale_spef: the last net has no *END")
            return 1
    if nets == 0 or scaled == 0:
        print(f"si_scale_spef: {arguments.source} holds {nets} nets and {scaled} coupling capacitors")
        return 1
    print(f"si_scale_spef: {scaled} coupling capacitors of {nets} nets scaled by {arguments.factor:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
