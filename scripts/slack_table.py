"""Worst slack of each mode, corner and check of a sign-off run, as a table.

  python3 scripts/slack_table.py SIGNOFF_FOLDER

Reads the slack group of the run's report.json and prints one row per mode with
setup and hold at each corner, in ns. A run without a slack group fails.
"""
import json
import pathlib
import sys

report = json.loads((pathlib.Path(sys.argv[1]) / "report.json").read_text())
group = report["checks"].get("slack")
if not group or not group.get("items"):
    print("slack table: the run has no slack group")
    sys.exit(1)
table = {}
corners = []
for item in group["items"]:
    check, mode, corner = item["name"].split("/")
    if check not in ("setup", "hold"):
        continue
    if corner not in corners:
        corners.append(corner)
    table.setdefault(mode, {})[(check, corner)] = float(item["text"].split()[0])
order = {"slow": 0, "typ": 1, "fast": 2}
corners.sort(key=lambda name: order.get(name.split("_")[0], 3))
columns = [(check, corner) for check in ("setup", "hold") for corner in corners]
print("mode " + " ".join(f"{check}/{corner.split('_')[0]}" for check, corner in columns))
for mode, values in table.items():
    print(mode + " " + " ".join("%+.3f" % values[key] if key in values else "-" for key in columns))
