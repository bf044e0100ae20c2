#!/usr/bin/env python3
# ============================================================================
# stop_threshold.py : issue stop thresholds on the netlist's stop cone
# ============================================================================
import argparse
import concurrent.futures
import copy
import os
import random
import re
import sys
import time

import gate_netlist as gate

TESTBENCH = os.path.join(gate.HERE, "stop_threshold_tb.v")

FIFO_DEPTH  = 16
COUNT_BITS  = 5
STOP_FREE   = 6
RESUME_FREE = 8

CONSTANT   = re.compile(r"^\d*'[bh]([01])$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl|s?lgcp|sighold)")
PASSING    = re.compile(r"^sg13g2_(buf|dlygate|inv)_")
TIE        = {"sg13g2_tiehi": "1'b1", "sg13g2_tielo": "1'b0"}


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------
def cell_outputs():
    """Output pins of every cell of the kit's Verilog models."""
    text = open(gate.kit_models()[1]).read()
    outputs = {}
    for match in re.finditer(r"^module\s+(sg13g2_\w+)\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        pins = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.MULTILINE):
            pins.update(name.strip() for name in declaration.split(","))
        outputs[match.group(1)] = pins
    if not outputs:
        raise RuntimeError("no cell models read from %s" % gate.kit_models()[1])
    return outputs


# ----------------------------------------------------------------------------
# Netlist graph
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise RuntimeError("%s does not exist" % path)
        self.path = path
        text, self.instances = gate.read_netlist(path)
        self.assigns = gate.parse_assigns(text)
        self.outputs = cell_outputs()
        self.index()

    def index(self):
        self.drivers = {}
        for name, instance in self.instances.items():
            pins = self.outputs.get(instance["cell"], set())
            for pin, net in instance["pins"].items():
                if pin in pins and net:
                    self.drivers[net] = (name, pin)

    def find_net(self, name):
        for candidate in (name, "\\" + name.lstrip("\\")):
            if candidate in self.drivers or candidate in self.assigns:
                return candidate
        raise RuntimeError("no net %s in %s" % (name, self.path))

    def canonical(self, net):
        """The net itself, or the net that an assignment chain takes it from."""
        seen = set()
        while net not in self.drivers and net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def cell(self, name):
        cell = self.instances[name]["cell"]
        if cell not in self.outputs:
            raise RuntimeError("%s is a %s, which has no kit model" % (name, cell))
        return cell

    def inputs(self, name):
        outputs = self.outputs[self.cell(name)]
        return [(pin, net) for pin, net in self.instances[name]["pins"].items() if pin not in outputs]

    def fan_in(self, start):
        """Gates of the cone behind a net, up to flop outputs, and its leaves."""
        gates = []
        nets = set()
        leaves = {}
        stack = [start]
        while stack:
            net = self.canonical(stack.pop())
            if net in nets:
                continue
            nets.add(net)
            if CONSTANT.match(net):
                continue
            if net not in self.drivers:
                leaves[net] = ("port or undriven", None, None)
                continue
            name, pin = self.drivers[net]
            cell = self.cell(name)
            if gate.FLOP.match(cell):
                leaves[net] = ("flop", name, pin)
                continue
            if SEQUENTIAL.match(cell):
                leaves[net] = ("sequential", name, pin)
                continue
            gates.append(name)
            for _, source in self.inputs(name):
                stack.append(source)
        return gates, leaves

    def root(self, net):
        """Source of a net through buffers and inverters, and the inversions on the way."""
        inversions = 0
        for _ in range(64):
            net = self.canonical(net)
            value = CONSTANT.match(net)
            if value:
                return ("constant", str(int(value.group(1)) ^ (inversions % 2)))
            if net not in self.drivers:
                return ("port", net, inversions % 2)
            name, pin = self.drivers[net]
            cell = self.cell(name)
            if cell in TIE:
                return ("constant", str(int(TIE[cell][-1]) ^ (inversions % 2)))
            if not PASSING.match(cell):
                return ("cell", name, pin, inversions % 2)
            inversions += cell.startswith("sg13g2_inv_")
            net = self.instances[name]["pins"]["A"]
        raise RuntimeError("no source within 64 cells of %s" % net)


# ----------------------------------------------------------------------------
# Stop cone and the stopped flop
# ----------------------------------------------------------------------------
def extract(netlist, stop_name, count_pattern, stopped_name, scan_enable):
    """Cone of the stop net and of the stopped flop's D. Raises on any fault."""
    stop = netlist.canonical(netlist.find_net(stop_name))
    gates, leaves = netlist.fan_in(stop)
    if stop not in netlist.drivers:
        raise RuntimeError("no cell drives the stop net %s" % stop_name)

    pattern = re.compile(count_pattern)
    count = {}
    others = set()
    for net, (kind, name, pin) in sorted(leaves.items()):
        if kind != "flop":
            where = "" if name is None else " (%s of %s)" % (pin, name)
            raise RuntimeError("the stop cone reads %s net %s%s" % (kind, net, where))
        match = pattern.fullmatch(name)
        if match:
            bit = int(match.group(1))
            if bit >= COUNT_BITS:
                raise RuntimeError("the stop cone reads count bit %d (%s)" % (bit, name))
            count.setdefault(bit, {"flop": name, "nets": {}})["nets"][pin] = net
        else:
            others.add(name)
    missing = [bit for bit in range(COUNT_BITS) if bit not in count]
    if missing:
        raise RuntimeError("the stop cone does not read count bits %s (pattern %s)"
                           % (" ".join(map(str, missing)), count_pattern))
    if not others:
        raise RuntimeError("the stop cone reads no flop besides the count register")
    if len(others) > 1:
        raise RuntimeError("the stop cone reads %d flops besides the count register: %s"
                           % (len(others), " ".join(sorted(others))))
    stopped = others.pop()
    if stopped_name and stopped != stopped_name:
        raise RuntimeError("the stop cone reads flop %s, not %s" % (stopped, stopped_name))

    # The stopped flop's D comes from the stop cone.
    pins = netlist.instances[stopped]["pins"]
    d_gates, d_leaves = netlist.fan_in(pins.get("D", ""))
    if not {name for name in set(d_gates) & set(gates) if netlist.instances[name]["cell"] not in TIE}:
        raise RuntimeError("D of %s is not driven from the stop cone" % stopped)
    count_flops = {entry["flop"] for entry in count.values()}
    for net, (kind, name, pin) in sorted(d_leaves.items()):
        if kind != "flop" or (name not in count_flops and name != stopped):
            raise RuntimeError("D of %s reads %s net %s" % (stopped, kind, net))
        if name != stopped:
            bit = next(b for b, entry in count.items() if entry["flop"] == name)
            count[bit]["nets"][pin] = net

    # Clock, reset and scan pins of the stopped flop
    reference = netlist.instances[count[0]["flop"]]["pins"]
    controls = {}
    for pin, signal in (("CLK", "clock"), ("RESET_B", "reset_n")):
        source = netlist.root(pins.get(pin, ""))
        wanted = netlist.root(reference.get(pin, ""))
        if source == wanted:
            controls[pin] = signal
        elif source[0] == "constant" and pin == "RESET_B":
            controls[pin] = "1'b" + source[1]
        else:
            raise RuntimeError("%s of %s comes from %s, %s of %s from %s"
                               % (pin, stopped, describe(source), pin, count[0]["flop"], describe(wanted)))
    if "SCE" in pins:
        source = netlist.root(pins["SCE"])
        if source == ("port", scan_enable, 0):
            controls["SCE"] = "scan_enable"
        elif source[0] == "constant":
            controls["SCE"] = "1'b" + source[1]
        else:
            raise RuntimeError("SCE of %s comes from %s, not port %s" % (stopped, describe(source), scan_enable))
        controls["SCD"] = "scan_data"

    return {"stop": stop, "gates": sorted(set(gates) | set(d_gates)), "count": count,
            "stopped": stopped, "stopped_q": pins.get("Q", ""), "controls": controls}


def describe(source):
    if source[0] == "constant":
        return "constant %s" % source[1]
    if source[0] == "port":
        return "port %s%s" % (source[1], ", inverted" if source[2] else "")
    return "%s of %s%s" % (source[2], source[1], ", inverted" if source[3] else "")


# ----------------------------------------------------------------------------
# Cone netlist
# ----------------------------------------------------------------------------
def net_text(net):
    return net + " " if net.startswith("\\") else net


def write_cone(path, source, netlist, cone, stopped_low=False):
    """The cone and the stopped flop as module stop_cone, count outputs as ports."""
    ports = ("cone_count", "cone_clock", "cone_reset_n", "cone_scan_enable", "cone_scan_data",
             "cone_stop", "cone_stopped")
    control = {"clock": "cone_clock", "reset_n": "cone_reset_n",
               "scan_enable": "cone_scan_enable", "scan_data": "cone_scan_data"}
    statements = []
    nets = set()
    for name in cone["gates"] + [cone["stopped"]]:
        instance = netlist.instances[name]
        pins = []
        for pin, net in instance["pins"].items():
            if name == cone["stopped"] and pin in cone["controls"]:
                net = cone["controls"][pin]
                net = control.get(net, net)
            elif name == cone["stopped"] and pin == "Q" and stopped_low:
                net = "cone_stopped_q"
            elif net:
                net = netlist.canonical(net)
                if not CONSTANT.match(net):
                    nets.add(net)
            pins.append(".%s(%s)" % (pin, net_text(net)))
        statements.append("  %s %s (%s);" % (instance["cell"], gate.verilog_name(name), ", ".join(pins)))
    clash = nets & set(ports + ("cone_stopped_q",))
    if clash:
        raise RuntimeError("netlist nets named like the cone's ports: %s" % " ".join(sorted(clash)))

    lines = ["// Generated by tb/gate/stop_threshold.py from %s" % source,
             "module stop_cone (%s);" % ", ".join(ports),
             "  input  [%d:0] cone_count;" % (COUNT_BITS - 1),
             "  input        cone_clock, cone_reset_n, cone_scan_enable, cone_scan_data;",
             "  output       cone_stop, cone_stopped;",
             ""]
    lines += ["  wire %s;" % net_text(net) for net in sorted(nets)]
    lines.append("  wire cone_stopped_q;")
    lines.append("")
    for bit, entry in sorted(cone["count"].items()):
        for pin, net in sorted(entry["nets"].items()):
            invert = "~" if pin == "Q_N" else ""
            lines.append("  assign %s = %scone_count[%d];" % (net_text(net), invert, bit))
    lines.append("  assign cone_stop = %s;" % net_text(cone["stop"]))
    if stopped_low:
        lines.append("  assign %s = 1'b0;" % net_text(netlist.canonical(cone["stopped_q"])))
        lines.append("  assign cone_stopped = cone_stopped_q;")
    else:
        lines.append("  assign cone_stopped = %s;" % net_text(netlist.canonical(cone["stopped_q"])))
    lines.append("")
    lines += statements
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Stimulus and the rule
# ----------------------------------------------------------------------------
class Stimulus:
    def __init__(self):
        self.cycles = []
        self.count = 0

    def hold(self, case, cycles, reset=False):
        for _ in range(cycles):
            self.cycles.append((case, self.count, reset))

    def move(self, case, free, hold=0):
        """One push or pop a cycle to the free level, then hold there."""
        target = FIFO_DEPTH - free
        while self.count != target:
            self.count += 1 if target > self.count else -1
            self.cycles.append((case, self.count, False))
        self.hold(case, hold)

    def walk(self, case, levels, hold):
        for free in levels:
            self.move(case, free, hold)


def stimulus(seed):
    run = Stimulus()
    run.hold("reset", 3, reset=True)
    run.hold("reset", 4)

    # Free 5 to 8 reached falling and rising, running and stopped
    run.move("thresholds", 9, 3)
    run.walk("thresholds", [8, 7, 6, 5, 4, 5, 6, 7, 8, 7, 6, 7, 8, 9], 3)
    run.walk("thresholds", [8, 7, 6, 5, 6, 7, 6, 5, 6, 7, 8, 9], 3)

    # mf_ready low: the count climbs to 16 and stays, then drains
    run.move("mf_ready_low", 16, 4)
    run.move("mf_ready_low", 0, 20)
    run.move("mf_ready_low", 16, 4)

    # mf_ready toggling: a push and a pop may come each cycle, 5 to 9 free
    random.seed(seed)
    run.move("mf_ready_toggle", 9, 2)
    for _ in range(400):
        step = random.choice((-1, 0, 0, 1))
        if 5 <= FIFO_DEPTH - (run.count + step) <= 9:
            run.count += step
        run.hold("mf_ready_toggle", 1)

    # Resume at exactly eight free, after a stop and from a full FIFO
    run.move("resume", 16, 2)
    run.walk("resume", [5, 6, 7], 24)
    run.move("resume", 8, 8)
    run.move("resume", 0, 8)
    run.move("resume", 7, 24)
    run.move("resume", 8, 8)

    # Reset clears stopped, so 6 and 7 free no longer stop
    run.walk("reset", [5, 7], 4)
    run.hold("reset", 2, reset=True)
    run.walk("reset", [7, 6], 8)
    run.walk("reset", [5, 6], 4)
    run.hold("reset", 1, reset=True)
    run.move("reset", 6, 8)
    run.move("reset", 4, 2)
    run.hold("reset", 2, reset=True)
    run.walk("reset", [5, 6, 7, 8], 4)
    return run.cycles


def rule(cycles):
    """Expected stop and stopped state of every cycle. Cycle 0 must be in reset."""
    expected = []
    stopped = None
    for index, (_, count, reset) in enumerate(cycles):
        if index > 0:
            stopped = 0 if cycles[index - 1][2] else expected[-1][0]
        if reset:
            stopped = 0
        if stopped is None:
            raise RuntimeError("the stimulus does not start in reset")
        free = FIFO_DEPTH - count
        stop = int(free < STOP_FREE or (stopped == 1 and free < RESUME_FREE))
        expected.append((stop, stopped))
    return expected


# Levels that each must be reached: falling running, rising stopped, rising
# running and falling stopped. A count that moves by one a cycle cannot
# reach the others (free 5 and 6 rising while running, 7 and 8 falling
# while stopped).
LEVELS = {("falling", 0): (5, 6, 7, 8), ("rising", 1): (5, 6, 7, 8),
          ("rising", 0): (7, 8), ("falling", 1): (5, 6)}


def missing_levels(cycles, expected):
    seen = set()
    for index in range(1, len(cycles)):
        before = FIFO_DEPTH - cycles[index - 1][1]
        free = FIFO_DEPTH - cycles[index][1]
        if free != before:
            seen.add(("falling" if free < before else "rising", expected[index][1], free))
    return ["%d free %s while %s" % (free, way, "stopped" if state else "running")
            for (way, state), levels in LEVELS.items() for free in levels
            if (way, state, free) not in seen]


def write_stimulus(path, cycles):
    open(path, "w").write("".join("%02x\n" % ((reset << COUNT_BITS) | count)
                                  for _, count, reset in cycles))


# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------
RECORD = re.compile(r"^CYCLE (\d+) (\d+) (\S) (\S)$")


def compare(cycles, expected, lines):
    """First cycle where stop differs from the rule, as text, or None."""
    records = [RECORD.match(line) for line in lines]
    records = [match.groups() for match in records if match]
    if len(records) != len(cycles) or "STOP DONE %d" % len(cycles) not in lines:
        return "%d cycles recorded of %d" % (len(records), len(cycles))
    for index, ((case, count, reset), (stop, stopped), record) in enumerate(zip(cycles, expected, records)):
        if int(record[0]) != index or int(record[1]) != count:
            return "cycle %d recorded as cycle %s with count %s" % (index, record[0], record[1])
        if record[2] != str(stop):
            return ("cycle %d (%s%s): count %d, free %d, stopped %d, expected stop %d, got %s"
                    % (index, case, ", reset" if reset else "", count, FIFO_DEPTH - count,
                       stopped, stop, record[2]))
    return None


def simulate(netlist, args, build, note="", stopped_low=False):
    """Runs one simulation. Returns (passed, output lines, first mismatch)."""
    output = []
    try:
        cone = extract(netlist, args.stop_net, args.count_pattern, args.stopped_flop, args.scan_enable)
        output.append("stop net %s: %d gates, count register %s, stopped flop %s"
                      % (cone["stop"], len(cone["gates"]),
                         " ".join(cone["count"][bit]["flop"] for bit in range(COUNT_BITS)), cone["stopped"]))
        output.append("stopped flop pins: %s" % ", ".join("%s %s" % item for item in sorted(cone["controls"].items())))
        cycles = stimulus(args.seed)
        expected = rule(cycles)
        missing = missing_levels(cycles, expected)
        if missing:
            raise RuntimeError("the stimulus misses %s" % ", ".join(missing))
        os.makedirs(build, exist_ok=True)
        write_cone(os.path.join(build, "stop_cone.v"), netlist.path + note, netlist, cone, stopped_low)
        write_stimulus(os.path.join(build, "stimulus.hex"), cycles)
        sources = [os.path.join(build, "stop_cone.v"), TESTBENCH] + gate.kit_models()[:2]
        result = gate.compile_and_run(build, "stop_threshold_tb", sources,
                                      plusargs=["+cycles=%d" % len(cycles)], timeout=args.timeout)
    except (RuntimeError, OSError) as error:
        return False, output + ["error: %s" % error], None

    output += result["errors"]
    output.append("compile %.1f s, simulation %.1f s" % (result["compile_s"], result["run_s"]))
    if not result["ok"]:
        output.append("error: %s" % result["reason"])
        return False, output, None
    mismatch = compare(cycles, expected, result["lines"])
    if mismatch:
        output.append("mismatch: " + mismatch)
        return False, output, mismatch
    for case in dict.fromkeys(case for case, _, _ in cycles):
        picked = [index for index, cycle in enumerate(cycles) if cycle[0] == case]
        output.append("%-16s %4d cycles, stop in %4d" % (case, len(picked), sum(expected[i][0] for i in picked)))
    return True, output, None


# ----------------------------------------------------------------------------
# Deliberately bad inputs
# ----------------------------------------------------------------------------
# The stopped flop's Q is read as 0 by the cone (the base rule). Count bits
# 1 and 2 are crossed at every cone pin that reads them, which stops at 6
# free while running (count 10 read as 12). The stopped flop's RESET_B is
# tied high, so reset leaves it set. A base netlist, if given, has no
# stopped flop in its cone.
def negative(args):
    netlist = Netlist(args.netlist)
    cone = extract(netlist, args.stop_net, args.count_pattern, args.stopped_flop, args.scan_enable)

    crossed = copy.copy(netlist)
    crossed.instances = dict(netlist.instances)
    swap = {}
    for pin, net in cone["count"][1]["nets"].items():
        if pin in cone["count"][2]["nets"]:
            swap[net] = cone["count"][2]["nets"][pin]
            swap[cone["count"][2]["nets"][pin]] = net
    changed = 0
    for name in cone["gates"]:
        pins = dict(netlist.instances[name]["pins"])
        for pin, net in pins.items():
            if pin not in netlist.outputs[netlist.cell(name)] and netlist.canonical(net) in swap:
                pins[pin] = swap[netlist.canonical(net)]
                changed += 1
        crossed.instances[name] = dict(netlist.instances[name], pins=pins)
    if not changed:
        raise RuntimeError("no cone pin reads count bit 1 or 2 through the same flop pin")
    print("crossed: count bits 1 and 2 swapped at %d cone pins" % changed)

    tied = copy.copy(netlist)
    tied.instances = dict(netlist.instances)
    flop = netlist.instances[cone["stopped"]]
    tied.instances[cone["stopped"]] = dict(flop, pins=dict(flop["pins"], RESET_B="1'b1"))
    print("tied reset: RESET_B of %s tied high" % cone["stopped"])

    cases = [("stopped_low", netlist, ", stopped flop read as 0", True,
              re.compile(r"expected stop 1, got 0")),
             ("crossed", crossed, ", count bits 1 and 2 crossed", False,
              re.compile(r"expected stop \d, got")),
             ("tied_reset", tied, ", RESET_B of the stopped flop tied high", False,
              re.compile(r"\(reset(, reset)?\).*expected stop 0, got 1"))]
    if args.base:
        cases.append(("base", Netlist(args.base), "", False,
                      re.compile(r"reads no flop besides the count register")))

    # Every case runs side by side, one simulator process each.
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cases)) as pool:
        runs = [pool.submit(simulate, case[1], args, os.path.join(args.build, case[0]), case[2], case[3])
                for case in cases]

    # Each must fail for its own cause.
    caught = 0
    for (name, _, _, _, cause), run in zip(cases, runs):
        passed, output, _ = run.result()
        for line in output:
            print("  " + line)
        seen = [line for line in output if cause.search(line)]
        right = not passed and len(seen) > 0
        print("%s: %s, %s" % (name, "THRESHOLD PASS" if passed else "THRESHOLD FAIL",
                              "cause seen" if seen else "expected cause not seen"))
        caught += 1 if right else 0
    return caught == len(cases)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Issue stop threshold simulation of the stop cone in Icarus.")
    parser.add_argument("netlist")
    parser.add_argument("--build", default=os.path.join(gate.ROOT, "build", "gate-sim", "stop_threshold"))
    parser.add_argument("--stop-net", default="u_issue.issue_stop")
    parser.add_argument("--count-pattern", default=r"(?:\S*\.)?fifo_count\[(\d+)\]_reg",
                        help="regular expression of the count register flops, bit in group 1")
    parser.add_argument("--stopped-flop", help="name of the stopped flop (found from the cone if not given)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--negative", action="store_true",
                        help="run the base rule, crossed count bits and a tied reset, all must fail")
    parser.add_argument("--base", help="with --negative: a base netlist, which must fail too")
    args = parser.parse_args()
    start = time.time()

    if args.negative:
        try:
            caught = negative(args)
        except (RuntimeError, OSError) as error:
            print("error: %s" % error)
            caught = False
        print("%.0f s" % (time.time() - start))
        print("THRESHOLD NEGATIVE PASS" if caught else "THRESHOLD NEGATIVE FAIL")
        return 0 if caught else 1

    try:
        passed, output, _ = simulate(Netlist(args.netlist), args, args.build)
    except (RuntimeError, OSError) as error:
        passed, output = False, ["error: %s" % error]
    for line in output:
        print(line)
    print("%.0f s" % (time.time() - start))
    print("THRESHOLD PASS" if passed else "THRESHOLD FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
