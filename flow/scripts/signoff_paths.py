# ============================================================================
# signoff_paths.py : worst paths from a sign-off run's timing reports
# ============================================================================
"""Usage: signoff_paths.py SIGNOFF_OUT RUN > FILE

Writes the worst setup path at slow in func and in shift, and the worst
hold path at fast in func, each as sign-off's report prints it."""
import re
import sys

CASES = [("setup", "func", "slow_1p08V_125C"),
         ("setup", "shift", "slow_1p08V_125C"),
         ("hold", "func", "fast_1p32V_m40C")]


def worst_path(report):
    with open(report) as file:
        text = file.read()
    paths = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if not paths:
        sys.exit(f"signoff_paths.py: no path in {report}")
    scored = []
    for path in paths:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not match:
            sys.exit(f"signoff_paths.py: a path without slack in {report}")
        scored.append((float(match.group(1)), path.rstrip() + "\n"))
    return min(scored)


out, run = sys.argv[1], sys.argv[2]
print(f"Worst paths of run {run} from sign-off's timing reports ({out}/timing).")
print("Written by flow/scripts/signoff_paths.py.\n")
for check, mode, corner in CASES:
    slack, path = worst_path(f"{out}/timing/{mode}/{corner}/{check}.rpt")
    print("=" * 78)
    print(f"{check} / {mode} / {corner}: slack {slack:+.4f} ns")
    print("=" * 78)
    print(path)
