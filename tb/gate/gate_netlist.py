# ============================================================================
# gate_netlist.py : netlist reading and Icarus runs for gate-level checks
# ============================================================================
import os
import re
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
GATE_CELLS = os.path.join(HERE, "gate_cells.v")


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    sram = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(cells, "sg13g2_udp.v"),
             os.path.join(cells, "sg13g2_stdcell.v"),
             os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.v")]
    for name in files:
        if not os.path.isfile(name):
            raise RuntimeError("kit model %s is missing" % name)
    return files


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# One cell instance: type, name (escaped or plain) and the pin list. Written
# by both Yosys and OpenROAD, neither of which puts parentheses in a net.
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\(([^;]*?)\)\s*;",
                      re.MULTILINE)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
FLOP = re.compile(r"sg13g2_s?df\w+$")


def plain_name(name):
    """Instance name as the database has it, without the Verilog escape."""
    if name.startswith("\\"):
        return name[1:]
    return name


def verilog_name(name):
    """Instance name as it is written in Verilog."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    text = open(path).read()
    return text, parse_netlist(text)


def parse_netlist(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if cell in KEYWORDS:
            continue
        instances[plain_name(name)] = {
            "cell": cell,
            "pins": dict(PIN.findall(pins)),
            "span": match.span(),
        }
    return instances


ASSIGN = re.compile(r"^[ \t]*assign[ \t]+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.MULTILINE)


def parse_assigns(text):
    """Plain net-to-net assignments, left side to right side."""
    return {left: right for left, right in ASSIGN.findall(text)}


def delayed_flops(text):
    """Netlist text with every flop renamed to its wrapper in gate_cells.v."""
    wrappers = set(re.findall(r"^module gate_(\w+)", open(GATE_CELLS).read(), re.MULTILINE))
    used = set(re.findall(r"^[ \t]*(sg13g2_s?df\w+)[ \t]", text, re.MULTILINE))
    missing = used - wrappers
    if missing:
        raise RuntimeError("no wrapper in gate_cells.v for %s" % ", ".join(sorted(missing)))
    return re.sub(r"^([ \t]*)(sg13g2_s?df\w+)([ \t])", r"\1gate_\2\3", text, flags=re.MULTILINE)


def replace_pin(text, instance, pin, net):
    """Text with one pin of one instance connected to another net."""
    start, end = instance["span"]
    statement = text[start:end]
    # An escaped net name ends at white space.
    if net.startswith("\\"):
        net = net + " "
    connection = ".%s(%s)" % (pin, net)
    changed, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, lambda match: connection, statement)
    if count != 1:
        raise RuntimeError("pin %s not found once in the instance" % pin)
    return text[:start] + changed + text[end:]


# ----------------------------------------------------------------------------
# Icarus
# ----------------------------------------------------------------------------
# The kit's specify blocks give one "sorry" line per conditional path. They
# carry no delays and are left out of the log summary.
def compile_and_run(build, top, sources, defines=(), plusargs=(), includes=(), timeout=600):
    build = os.path.abspath(build)
    os.makedirs(build, exist_ok=True)
    image = os.path.join(build, top + ".vvp")
    compile_log = os.path.join(build, "compile.log")
    run_log = os.path.join(build, "run.log")
    for name in (image, run_log):
        if os.path.exists(name):
            os.remove(name)

    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image]
    command += ["-D" + define for define in defines]
    command += ["-I" + folder for folder in includes]
    command += list(sources)
    start = time.time()
    with open(compile_log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    compiled = time.time() - start
    if status != 0 or not os.path.isfile(image):
        errors = [line.rstrip() for line in open(compile_log)
                  if "sorry: ifnone" not in line][:10]
        return {"ok": False, "reason": "compile failed (%s), see %s" % (status, compile_log),
                "errors": errors, "compile_s": compiled, "run_s": 0.0, "lines": []}

    start = time.time()
    with open(run_log, "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", image] + list(plusargs), stdout=log,
                                    stderr=subprocess.STDOUT, cwd=build,
                                    timeout=timeout).returncode
            reason = "" if status == 0 else "vvp exit status %d" % status
        except subprocess.TimeoutExpired:
            reason = "time-out after %d s" % timeout
    ran = time.time() - start
    lines = [line.rstrip("\n") for line in open(run_log)]
    return {"ok": reason == "", "reason": reason, "errors": [], "compile_s": compiled,
            "run_s": ran, "lines": lines}

