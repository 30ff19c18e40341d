import pathlib
import sys

# usage: worst_paths.py SIGNOFF_FOLDER RUN_NAME OUTPUT
# Copies the path of least slack from each mode and corner's setup and hold
# report of a sign-off run into one text file for runs/.
folder, run, output = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]

lines = [f"Worst paths of {run}, taken by scripts/worst_paths.py from sign-off's timing reports.", ""]
for mode in sorted(p.name for p in (folder / "timing").iterdir() if p.is_dir()):
    for corner in sorted(p.name for p in (folder / "timing" / mode).iterdir() if p.is_dir()):
        for check in ("setup", "hold"):
            report = folder / "timing" / mode / corner / f"{check}.rpt"
            lines.append(f"== {mode} {corner} {check}")
            if not report.exists():
                lines += ["(no report)", ""]
                continue
            paths, current = [], []
            for line in report.read_text().splitlines():
                if line.startswith("Startpoint:") and current:
                    paths.append(current)
                    current = []
                current.append(line.rstrip())
            paths.append(current)

            def slack(path):
                for line in path:
                    if line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
                        return float(line.split()[0])
                return float("inf")

            lines += min(paths, key=slack)
            lines.append("")

pathlib.Path(output).write_text("\n".join(lines) + "\n")
