# ============================================================================
# script_checks.py : bad-input and good-input checks of two flow scripts
# ============================================================================
"""Checks of spef_merge.py and of route_repair_again.tcl's stage_figures.

Usage: python3 flow/tests/script_checks.py

Each script runs on small inputs written here: a good input must give the
expected result, and each bad input must stop the script with an error.
Prints one CAUGHT, MISSED or OK line per case and exits 1 if any case is
MISSED or a good input fails. stage_figures is taken from the script's own
text and run in tclsh, so the check runs the code that the flow runs.
"""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MERGE = os.path.join(ROOT, "flow", "scripts", "spef_merge.py")
AGAIN = os.path.join(ROOT, "flow", "scripts", "route_repair_again.tcl")

EXTRACTED = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 net_a
*2 net_b

*D_NET *1 0.001
*CONN
*I u1:Y O
*I u2:A I
*CAP
1 *1:1 0.001
*RES
1 u1:Y *1:1 5.0
*END

*D_NET *2 0.002
*CONN
*I u3:Y O
*I u4:A I
*CAP
1 *2:1 0.002
*RES
1 u3:Y *2:1 7.0
*END
"""

ESTIMATED = """*SPEF "ieee 1481-1999"
*DESIGN "t"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET net_b 0.004
*CONN
*I u3:Y O
*I u4:A I
*CAP
1 net_b:1 0.004
*RES
1 u3:Y net_b:1 0.25
*END
"""

GOOD_REPORT = """setup WNS                      -0.068 ns
setup TNS                      -0.068 ns
hold WNS                        0.051 ns
slew misses                         0
capacitance misses                  0
fanout misses                       4
"""

failures = 0


def record(case, ok, what):
    global failures
    print(f"{what if ok else ('MISSED' if what == 'CAUGHT' else 'FAIL')} {case}")
    if not ok:
        failures += 1


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def merge(folder, extracted, estimated):
    out = os.path.join(folder, "out.spef")
    run = subprocess.run([sys.executable, MERGE, extracted, estimated, out],
                         capture_output=True, text=True)
    return run.returncode, out


def stage_figures(folder, report):
    with open(AGAIN) as file:
        match = re.search(r"proc stage_figures .*?\n\}\n", file.read(), re.S)
    if not match:
        sys.exit("script_checks.py: no stage_figures in route_repair_again.tcl")
    script = write(folder, "figures.tcl", match.group(0) +
                   f"puts [stage_figures {{{report}}}]\n")
    run = subprocess.run(["tclsh", script], capture_output=True, text=True)
    return run.returncode, run.stdout


with tempfile.TemporaryDirectory() as tmp:
    extracted = write(tmp, "extracted.spef", EXTRACTED)
    estimated = write(tmp, "estimated.spef", ESTIMATED)

    # Good input: net_b is replaced, its 0.25 kohm becomes 250 ohm.
    status, out = merge(tmp, extracted, estimated)
    text = open(out).read() if status == 0 else ""
    record("spef_merge.py: net_b replaced at 250 ohm, net_a kept",
           status == 0 and "u3:Y net_b:1 250.0" in text and "*D_NET *2" not in text
           and "*D_NET *1" in text, "OK")

    bad_merges = {
        "estimated SPEF without *R_UNIT": (EXTRACTED, ESTIMATED.replace("*R_UNIT 1 KOHM\n", "")),
        "estimated SPEF with an unknown unit": (EXTRACTED, ESTIMATED.replace("KOHM", "GOHM")),
        "estimated net without *END": (EXTRACTED, ESTIMATED.replace("*END\n", "")),
        "estimated net named by a name map index": (EXTRACTED, ESTIMATED.replace("*D_NET net_b", "*D_NET *7")),
        "unreadable estimated resistance": (EXTRACTED, ESTIMATED.replace("0.25", "0.25 9")),
        "extraction without nets": (EXTRACTED.split("*D_NET")[0], ESTIMATED),
        "extraction without *R_UNIT": (EXTRACTED.replace("*R_UNIT 1 OHM\n", ""), ESTIMATED),
    }
    for case, (ext_text, est_text) in bad_merges.items():
        status, _ = merge(tmp, write(tmp, "bad_ext.spef", ext_text), write(tmp, "bad_est.spef", est_text))
        record(f"spef_merge.py: {case}", status != 0, "CAUGHT")

    status, output = stage_figures(tmp, write(tmp, "good.txt", GOOD_REPORT))
    record("stage_figures: good report read", status == 0 and "{setup WNS} -0.068" in output, "OK")
    bad_reports = {
        "report without its capacitance line": GOOD_REPORT.replace("capacitance misses                  0\n", ""),
        "setup WNS of infinity (no path timed)": GOOD_REPORT.replace("-0.068 ns\nsetup TNS", "1e+30 ns\nsetup TNS"),
        "hold WNS not a number": GOOD_REPORT.replace("0.051", "nan"),
        "empty report": "",
    }
    for case, text in bad_reports.items():
        status, _ = stage_figures(tmp, write(tmp, "bad.txt", text))
        record(f"stage_figures: {case}", status != 0, "CAUGHT")

sys.exit(1 if failures else 0)
