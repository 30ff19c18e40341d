#!/usr/bin/env python3
"""Write the start cells that an ECO run removed into the [frozen] except list of its configuration.

usage: frozen_except.py ECO_REPORT CONFIG RUN
"""

import re
import sys

report, config, run = sys.argv[1:4]
removed = []
with open(report) as handle:
    for line in handle:
        if line.startswith("removed "):
            removed.append(line.split()[1].replace("\\", ""))
if not removed:
    raise SystemExit(f"{report} names no removed cell")

names = ["eco1_*"] + sorted(removed)
lines = []
line = "except = ["
for name in names:
    item = f'"{name}", '
    if len(line) + len(item) > 100:
        lines.append(line.rstrip())
        line = "  "
    line += item
lines.append(line.rstrip(", ") + "]")
block = (f"# The start cells that the ECO removes, written by eco/frozen_except.py from the ECO's\n"
         f"# report of run {run}.\n" + "\n".join(lines) + "\n")

text = open(config).read()
pattern = re.compile(r"(# The start cells that the ECO removes.*?\n)?except = \[.*?\]\n", re.S)
if not pattern.search(text):
    raise SystemExit(f"{config} has no except list")
text = pattern.sub(lambda match: block, text, count=1)
open(config, "w").write(text)
print(f"{len(removed)} removed start cells written to {config}")
