#!/usr/bin/env python3
# Capacitance scaling of a SPEF file

import argparse
import re

parser = argparse.ArgumentParser(description="Write a copy of a SPEF file with every capacitance scaled")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("factor", type=float)
args = parser.parse_args()

section = None
count = 0
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            line = f"*D_NET {name} {float(total) * args.factor:g}\n"
            count += 1
        elif line.startswith("*"):
            section = line.split()[0] if re.match(r"\*(CAP|RES|CONN|END)\b", line) else section
        elif section == "*CAP" and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * args.factor:g}"
            line = " ".join(fields) + "\n"
        target.write(line)
print(f"Scaled the capacitance of {count} nets by {args.factor}")
