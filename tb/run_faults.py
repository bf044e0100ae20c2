# ============================================================================
# run_faults.py : the top testbench against listed one-line RTL faults
# ============================================================================
"""Runs tb/run_bench.sh on copies of the RTL with one listed line changed.

Usage: python3 tb/run_faults.py [--faults FILE] [--build DIR]

FILE (default tb/faults.tsv) holds one fault per line, five fields separated
by tabs: the RTL file, the line number, the line's text without its
indentation, the text that replaces it, and the runs that must fail (names
as tb/run_bench.sh prints them, separated by spaces). Lines starting with #
are comments.

Each fault gets a copy of rtl/ under DIR/<n>/rtl (default build/faults),
with that one line changed, and a bench build of its own under DIR/<n>/tb.
A fault is CAUGHT when every listed run ends with BENCH FAIL in its log. It
is MISSED when a listed run passes or fails without the bench's verdict
(a crash or a time-out is not a catch), and an ERROR when the line does not
hold the given text, the bench does not build, a listed run is not in the
bench's table, or the bench's summary line is missing. Prints one line per
fault, with every run that failed, and ends with FAULTS PASS, or with
FAULTS FAIL and exit status 1.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VERDICT = re.compile(r"^(\S+)\s+(pass|FAIL)\s")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 5 or not fields[1].isdigit() or not fields[4].split():
                raise SystemExit(f"FAULTS FAIL: {path}, line {number}: expected five tab-separated fields")
            faults.append({"file": fields[0], "line": int(fields[1]), "old": fields[2], "new": fields[3],
                           "runs": fields[4].split()})
    if not faults:
        raise SystemExit(f"FAULTS FAIL: {path} lists no fault")
    return faults


def run_fault(index, fault, build):
    folder = os.path.join(build, str(index))
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    target = os.path.join(folder, fault["file"])
    if os.path.dirname(os.path.relpath(target, folder)) != "rtl" or not os.path.isfile(target):
        return "ERROR", f"{fault['file']} is not a file of rtl/"
    with open(target) as handle:
        lines = handle.read().split("\n")
    number = fault["line"]
    if number < 1 or number > len(lines) or lines[number - 1].strip() != fault["old"]:
        found = lines[number - 1].strip() if 1 <= number <= len(lines) else "(no such line)"
        return "ERROR", f"line {number} holds '{found}', not '{fault['old']}'"
    indent = lines[number - 1][:len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + fault["new"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines))

    tb_build = os.path.join(folder, "tb")
    env = dict(os.environ, TB_BUILD=tb_build, TB_RTL=rtl)
    result = subprocess.run(["bash", os.path.join(ROOT, "tb", "run_bench.sh")], cwd=ROOT, env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    output = result.stdout.strip().split("\n")
    if "did not build" in result.stdout:
        return "ERROR", "the bench did not build, see " + os.path.join(tb_build, "build.log")
    if not output or not SUMMARY.match(output[-1]):
        return "ERROR", "no summary line from tb/run_bench.sh"
    verdicts = {}
    for text in output:
        match = VERDICT.match(text)
        if match:
            verdicts[match.group(1)] = match.group(2)
    failed = sorted(name for name, verdict in verdicts.items() if verdict == "FAIL")
    missed = []
    for name in fault["runs"]:
        if name not in verdicts:
            return "ERROR", f"run {name} is not in the bench's table"
        log = os.path.join(tb_build, f"run.{name}.log")
        with open(log, errors="replace") as handle:
            bench_fail = any(text.startswith("BENCH FAIL") for text in handle)
        if verdicts[name] != "FAIL" or not bench_fail:
            missed.append(name)
    detail = "failing runs: " + (" ".join(failed) if failed else "none")
    if missed:
        return "MISSED", f"{detail}; not caught by {' '.join(missed)}"
    return "CAUGHT", detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--faults", default=os.path.join(ROOT, "tb", "faults.tsv"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "faults"))
    args = parser.parse_args()
    faults = read_faults(args.faults)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    # two bench builds side by side, each with Verilator's four jobs
    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda item: run_fault(item[0], item[1], build), enumerate(faults, 1)))
    bad = 0
    for index, (fault, (verdict, detail)) in enumerate(zip(faults, results), 1):
        print(f"{verdict} fault {index}: {fault['file']}, line {fault['line']}: '{fault['old']}' -> "
              f"'{fault['new']}'; {detail}")
        bad += verdict != "CAUGHT"
    print("FAULTS PASS" if bad == 0 else f"FAULTS FAIL: {bad} of {len(faults)} faults not caught")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
