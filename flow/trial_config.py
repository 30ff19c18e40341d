#!/usr/bin/env python3
"""Write a trial sign-off configuration: the design's own, with its files taken from a trial
build and a [frozen] table against the design's final database.

usage: trial_config.py CONFIG TRIAL_BUILD START_ODB
"""

import re
import sys

config, trial, start = sys.argv[1:4]
text = open(config).read()
files = re.search(r"^\[files\]\n(.*?)\n\n", text, re.S | re.M)
if not files:
    sys.exit(f"trial_config: no [files] table in {config}")
lines = []
for line in files.group(1).splitlines():
    key, value = [part.strip() for part in line.split("=", 1)]
    if key in ("odb", "gds"):
        value = '"%s/flow/finish/tsi24.%s"' % (trial, key)
    lines.append(f"{key} = {value}")
text = text[: files.start(1)] + "\n".join(lines) + text[files.end(1):]
text = 'name = "tsi24-metal-trial"\n' + text
text += f"""
# Metal-only trial: one IDCODE version bit moved to the other tie of its pair.
[frozen]
start = "{start}"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change may rewire metal and vias but not add, move, resize or remove a cell"
"""
print(text, end="")
