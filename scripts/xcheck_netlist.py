import argparse
import bisect
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/sim/fhr_lane_xcheck_tb.sv"
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
NOT_JUDGED = {"scan_out": "a scan chain end, defined in shift mode only"}
PORT = re.compile(r"XCHECK_PORT\s+(\S+)\s+(control|qualified)\s+(\d+)\s+(\d+)\s+(-?\d+)$")
LINE = re.compile(r"XCHECK_LINE\s+(\S+)\s+(reset|release)\s+(-?\d+)\s+(-?\d+)\s+(\d+)\s+(\d+)\s+(-?\d+)\s+(-?\d+)$")

lines = []
misses = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def miss(text):
    misses.append(text)
    say(f"MISS  {text}")


def passed(text):
    say(f"PASS  {text}")


class CannotRun(Exception):
    pass


# NETLIST
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    found = re.search(rf"^\s*module\s+{re.escape(top)}\s*\(.*?^\s*endmodule\b", text, re.M | re.S)
    if not found:
        raise CannotRun(f"module {top} is not in {path}")
    body = found.group(0)
    outputs = re.findall(r"^\s*output\s*(?:\[\d+:\d+\]\s*)?(\S+?)\s*;", body, re.M)
    cells = set()
    count = 0
    for cell in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in KEYWORDS:
            cells.add(cell)
            count += 1
    return set(modules), outputs, cells, count


# MODELS
# Cell models come from the kit's typical Liberty through Yosys, as for the scan shift check.
# The clock gates have no function there, so they are written here, and physical cells get
# empty modules.
def write_models(build, defined, cells):
    if not KIT.is_dir():
        raise CannotRun(f"no ASAP7 platform at {KIT} (is FLOW_HOME set?)")
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no typical Liberty for {group} {flavour} under {KIT}/lib/NLDM")
            libraries.append(found[0])
    models = build / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {models}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise CannotRun(f"yosys could not write the cell models: {run.stderr.strip()[:200]}")
    have = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read_text(), re.M)) | defined

    extra = []
    sources = [models]
    for cell in sorted(cells - have):
        if cell.startswith("ICG"):
            extra += [f"module {cell} (output wire GCLK, input wire CLK, input wire ENA, input wire SE);",
                      "  reg enable_latched;",
                      "  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;",
                      "  assign GCLK = CLK & enable_latched;",
                      "endmodule"]
        elif PHYSICAL.match(cell):
            extra.append(f"module {cell} (); endmodule")
        elif (KIT / f"verilog/{cell}.v").exists():
            sources.append(KIT / f"verilog/{cell}.v")
        else:
            raise CannotRun(f"no simulation model for {cell}")
    hand = build / "hand_models.v"
    hand.write_text("\n".join(extra) + "\n")
    return sources + [hand]


# BUILD AND RUN
def compile_bench(netlist, build, sources, loads, name="xcheck_netlist"):
    image = build / f"{name}.vvp"
    image.unlink(missing_ok=True)
    compile_log = build / f"{name}_compile.log"
    extra = build / f"{name}_loads.v"
    extra.write_text(load_module(loads))
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "fhr_lane_xcheck_tb", "-s", "xcheck_loads"]
                                + [str(path) for path in sources] + [netlist, str(BENCH), str(extra)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not image.exists():
        raise CannotRun(f"iverilog build failed (exit {status}, see {compile_log})")
    return image


def simulate(args, build, image, lane_index):
    log = build / f"run_lane{lane_index}.log"
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}", f"+lane_index={lane_index}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation did not finish in {args.timeout} s")
    log.write_text(run.stdout + run.stderr)

    result = {"ports": {}, "line": {}, "release": None, "traffic": None}
    ended = False
    for text in run.stdout.splitlines():
        text = text.strip()
        if text.startswith("XCHECK_PORT"):
            found = PORT.match(text)
            if not found:
                miss(f"lane {lane_index} unparsed line: {text}")
                continue
            name, kind, samples, unknown, first = found.groups()
            result["ports"][name] = (kind, int(samples), int(unknown), int(first))
        elif text.startswith("XCHECK_LINE"):
            found = LINE.match(text)
            if not found:
                miss(f"lane {lane_index} unparsed line: {text}")
                continue
            result["line"][(found.group(1), found.group(2))] = tuple(int(value) for value in found.groups()[2:])
        elif text.startswith("XCHECK_RELEASE"):
            result["release"] = int(text.split()[1])
        elif text.startswith("XCHECK_TRAFFIC"):
            result["traffic"] = tuple(int(value) for value in text.split()[1:4])
        elif text.startswith("XCHECK_END"):
            ended = True
    if run.returncode != 0 or not ended:
        raise CannotRun(f"simulation did not finish (exit {run.returncode}, see {log})")
    return result


# UNKNOWN STATE AT THE END OF RESET
# A flop that synthesis cleared through logic such as (QN | a) & !(b & QN) loads 0 in
# hardware while the clear is active, but four-state simulation feeds its own X back and
# it never leaves X. For each flop still unknown when the check starts, its next state is
# evaluated at its earlier clock edges for every 0/1 value of the unknown nets
# feeding it, taken as independent. Only when every case gives the same value is that value
# loaded into the flop just after the edge, and the resets are simulated again. The loads
# are found per cfg_lane_index, in a few rounds, so that a flop can follow one resolved before.
FREE_INPUTS = 16
ROUNDS = 4
CONE_CELLS = 20000
PROBE = re.compile(r"XCHECK_PROBE_END\s+(\d+)$")


def load_module(loads):
    text = ["module xcheck_loads;",
            "  string probe_file;",
            "",
            "  // probe run, dumped until the check starts",
            "  initial begin",
            "    if ($value$plusargs(\"xcheck_probe=%s\", probe_file)) begin",
            "      $dumpfile(probe_file);",
            "      $dumpvars(1, fhr_lane_xcheck_tb.dut);",
            "      wait (fhr_lane_xcheck_tb.checking === 1'b1);",
            "      $dumpflush;",
            "      $display(\"XCHECK_PROBE_END %0t\", $time);",
            "      $finish;",
            "    end",
            "  end"]
    for time, instance, registers, value in sorted(loads):
        text.append("")
        text.append(f"  initial #{time + 1} begin")
        for register in registers:
            text.append(f"    fhr_lane_xcheck_tb.dut.\\{instance} .{register} = 1'b{value};")
        text.append("  end")
    text.append("endmodule")
    return "\n".join(text) + "\n"


def net_name(text):
    return re.sub(r"\s+\[", "[", text.strip())


def python_expression(text):
    text = re.sub(r"1'[hb]([01])", r"\1", text)
    if re.search(r"[^\w\s~&|^()]", text):
        return None
    return text


class CellModel:
    def __init__(self, name, body):
        self.name = name
        self.inputs = re.findall(r"^\s*input\s+(\w+)\s*;", body, re.M)
        self.outputs = re.findall(r"^\s*output\s+(\w+)\s*;", body, re.M)
        self.assigns = {}
        for target, expression in re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);", body, re.M):
            expression = python_expression(expression)
            self.assigns[target] = expression and compile(expression, target, "eval")
        always = re.findall(r"always\s*@\s*\(([^)]*)\)\s*\n?\s*(.*?);", body, re.S)
        self.registers = []
        self.clock = None
        self.combinational = (not re.search(r"\b(always|initial|reg)\b", body)
                              and all(self.assigns.get(pin) for pin in self.outputs))
        if None in self.assigns.values():
            return
        simple = [re.match(r"posedge\s+(\w+)$", sense.strip()) for sense, _ in always]
        if always and all(simple) and len({found.group(1) for found in simple}) == 1:
            sources = set()
            for _, statement in always:
                found = re.match(r"(\w+)\s*<=\s*(\w+)$", statement.strip())
                if not found:
                    return
                self.registers.append(found.group(1))
                sources.add(found.group(2))
            if len(sources) == 1 and simple[0].group(1) in self.inputs:
                self.clock = simple[0].group(1)
                self.next_state = sources.pop()

    def evaluate(self, values, wanted):
        env = dict(values)
        pending = dict(self.assigns)
        while wanted not in env:
            progress = False
            for target, expression in list(pending.items()):
                try:
                    env[target] = eval(expression, {}, env)
                except NameError:
                    continue
                del pending[target]
                progress = True
            if not progress:
                raise KeyError(wanted)
        return env[wanted]

    def output_after(self, value):
        # value of the output pin with every register holding value
        return {pin: self.evaluate({register: value for register in self.registers}, pin) & 1
                for pin in self.outputs}


def read_models(paths):
    models = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
            models[name] = CellModel(name, body)
    return models


class Graph:
    def __init__(self, netlist, models):
        text = re.sub(r"//[^\n]*", "", pathlib.Path(netlist).read_text())
        body = re.search(r"^\s*module\s+fhr_lane\s*\(.*?^\s*endmodule\b", text, re.M | re.S).group(0)
        self.models = models
        self.driver = {}
        self.flops = {}
        for cell, instance, connections in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            if cell in KEYWORDS or cell not in models:
                continue
            model = models[cell]
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)
                    if net.strip()}
            for pin in model.outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (instance, model, pins)
            if model.clock and model.clock in pins:
                self.flops[instance.lstrip("\\")] = (model, pins)
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
            if "{" not in source and ":" not in target + source:
                self.driver[net_name(target)] = ("assign", None, {"A": net_name(source)})
        self.cones = {}

    def cone(self, instance):
        # combinational cells in evaluation order, and the nets where the walk stops
        if instance in self.cones:
            return self.cones[instance]
        model, pins = self.flops[instance]
        order, leaves, seen = [], set(), set()
        stack = [(pins[pin], False) for pin in model.inputs if pin != model.clock and pin in pins]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            found = self.driver.get(net)
            if found is None or (found[1] is not None and not found[1].combinational):
                leaves.add(net)
                continue
            if len(seen) > CONE_CELLS:
                self.cones[instance] = None
                return None
            stack.append((net, True))
            stack += [(source, False) for pin, source in found[2].items()
                      if found[1] is None or pin in found[1].inputs]
        self.cones[instance] = (order, leaves)
        return self.cones[instance]


class Trace:
    def __init__(self, path):
        codes = {}
        scope = []
        self.history = {}
        with open(path) as dump:
            for text in dump:
                if text.startswith("$scope"):
                    scope.append(text.split()[2])
                elif text.startswith("$upscope"):
                    scope.pop()
                elif text.startswith("$var"):
                    parts = text.split()
                    width, code, name = int(parts[2]), parts[3], parts[4]
                    if scope and scope[-1] == "dut":
                        if width == 1:
                            codes.setdefault(code, []).append((name, None))
                        else:
                            high, low = map(int, parts[5].strip("[]").split(":"))
                            for bit in range(min(low, high), max(low, high) + 1):
                                codes.setdefault(code, []).append((f"{name}[{bit}]", (bit, low, high)))
                elif text.startswith("$enddefinitions"):
                    break
            changes = {code: [] for code in codes}
            time = 0
            for text in dump:
                first = text[:1]
                if first == "#":
                    time = int(text[1:])
                elif first in "01xzXZ":
                    code = text[1:].strip()
                    if code in changes:
                        changes[code].append((time, first.lower()))
                elif first == "b":
                    value, code = text[1:].split()
                    if code in changes:
                        changes[code].append((time, value.lower()))
        for code, names in codes.items():
            for name, bits in names:
                if bits is None:
                    self.history[name] = ([time for time, _ in changes[code]], [value for _, value in changes[code]])
                    continue
                bit, low, high = bits
                width = abs(high - low) + 1
                position = (high - bit) if high >= low else (bit - high)
                values = []
                for _, value in changes[code]:
                    value = value.rjust(width, value[0] if value[0] in "xz" else "0")
                    values.append(value[position])
                self.history[name] = ([time for time, _ in changes[code]], values)

    def value(self, net, time, before=False):
        if net in ("1'b0", "1'h0"):
            return "0"
        if net in ("1'b1", "1'h1"):
            return "1"
        if net not in self.history:
            return "x"
        times, values = self.history[net]
        index = (bisect.bisect_left(times, time) if before else bisect.bisect_right(times, time)) - 1
        return values[index] if index >= 0 else "x"

    def changes_at(self, net, time):
        times = self.history.get(net, ([], []))[0]
        index = bisect.bisect_left(times, time)
        return index < len(times) and times[index] == time

    def rising(self, net, end):
        times, values = self.history.get(net, ([], []))
        return [times[index] for index in range(1, len(times))
                if times[index] <= end and values[index] == "1" and values[index - 1] == "0"]


PATTERNS = {}


def patterns(count):
    if count not in PATTERNS:
        cases = 1 << count
        PATTERNS[count] = []
        for index in range(count):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            period = 2 << index
            while period < cases:
                pattern |= pattern << period
                period *= 2
            PATTERNS[count].append(pattern)
    return PATTERNS[count]


def next_state(graph, instance, trace, time):
    """Value loaded at the edge at time, or None, and the number of cases evaluated."""
    model, pins = graph.flops[instance]
    cone = graph.cone(instance)
    if cone is None:
        return None, 0
    order, leaves = cone
    values, free = {}, []
    for net in sorted(leaves):
        found = graph.driver.get(net)
        # A leaf other than a flop output that moves with the edge is a race: give up
        if not (found and found[1] is not None and found[1].clock) and trace.changes_at(net, time):
            return None, 0
        value = trace.value(net, time, before=True)
        if value in "01":
            values[net] = -int(value)
        else:
            free.append(net)
    if not free or len(free) > FREE_INPUTS:
        return None, 0
    for net, pattern in zip(free, patterns(len(free))):
        values[net] = pattern
    for net in order:
        _, cell, cell_pins = graph.driver[net]
        if cell is None:
            values[net] = values[cell_pins["A"]]
            continue
        inputs = {pin: values[source] for pin, source in cell_pins.items() if pin in cell.inputs}
        output = next(pin for pin in cell.outputs if cell_pins.get(pin) == net)
        values[net] = cell.evaluate(inputs, output)
    inputs = {pin: values[pins[pin]] for pin in model.inputs if pin != model.clock}
    cases = 1 << len(free)
    loaded = model.evaluate(inputs, model.next_state) & ((1 << cases) - 1)
    if loaded == 0:
        return 0, cases
    if loaded == (1 << cases) - 1:
        return 1, cases
    return None, cases


def resolve(args, build, graph, image, make_image, lane_index):
    """Loads for one cfg_lane_index, the image that holds them, and their report lines."""
    loads = {}
    notes = {}
    for round_index in range(ROUNDS):
        dump = build / f"probe_lane{lane_index}.vcd"
        run = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}", f"+lane_index={lane_index}",
                              f"+xcheck_probe={dump}"], capture_output=True, text=True, timeout=args.timeout)
        ends = [PROBE.match(text.strip()) for text in run.stdout.splitlines()]
        ends = [found for found in ends if found]
        if run.returncode != 0 or not ends:
            raise CannotRun(f"probe run of lane {lane_index} did not finish (exit {run.returncode})")
        end = int(ends[0].group(1))
        trace = Trace(dump)
        dump.unlink()

        unknown = [instance for instance, (model, pins) in graph.flops.items()
                   if any(trace.value(pins[pin], end) not in "01" for pin in model.outputs if pin in pins)]
        found = 0
        for instance in sorted(unknown):
            model, pins = graph.flops[instance]
            for time in reversed(trace.rising(pins[model.clock], end)):
                value, cases = next_state(graph, instance, trace, time)
                if value is None:
                    continue
                if (time, instance) not in loads:
                    loads[(time, instance)] = (tuple(model.registers), value)
                    found += 1
                    pins_after = model.output_after(value)
                    data = pins_after["Q"] if "Q" in pins_after else 1 - pins_after.get("QN", 1 - value)
                    shown = ", ".join(f"{pin} {level}" for pin, level in pins_after.items())
                    notes[instance] = (f"lane {lane_index} {instance}: loads {data} ({shown}) at its clock edge "
                                       f"at {time / 1000:.3f} ns, the same in all {cases} combinations of its "
                                       f"{cases.bit_length() - 1} unknown input{'s' if cases > 2 else ''}")
                break
        if round_index == 0:
            first_unknown = len(unknown)
        if found == 0:
            break
        image = make_image([(time, instance, registers, value)
                            for (time, instance), (registers, value) in loads.items()], lane_index)
    return image, first_unknown, len(unknown), notes


# JUDGEMENT
# tx_data must be known in every sample from the first tx_clk edge that sees tx_rst_n low,
# through the reset and after its release. Every other output is judged after the last
# release as the top's four-state check does.
def judge_line(prefix, phase, values, release, first_edge, reset_edges):
    start, end, samples, unknown, first, last = values
    if phase == "reset":
        text = f"{prefix} tx_data (line) in reset, tx_clk edges {start} to {end} after assertion"
        if start != first_edge or release is None or end != release - 1 or end != reset_edges:
            miss(f"{text}: expected edges {first_edge} to {reset_edges} with tx_rst_n low, "
                 f"release seen at edge {release}")
            return
    else:
        text = f"{prefix} tx_data (line) after release, tx_clk edges {start} to {end}"
    text += f": {unknown} of {samples} samples unknown (at most 0)"
    if samples == 0:
        miss(text + ", never sampled")
    elif unknown:
        miss(text + f", first at edge {first}, last at edge {last}")
    else:
        passed(text)


def judge(lane_index, result, first_edge, reset_edges):
    prefix = f"lane {lane_index}"
    for name, (kind, samples, unknown, first) in result["ports"].items():
        rule = "at most 0 while qualified" if kind == "qualified" else "at most 0"
        text = f"{prefix} {name} ({kind}): {unknown} of {samples} samples unknown ({rule})"
        if unknown:
            miss(text + f", first at {first / 1000:.3f} ns")
        elif samples == 0:
            miss(text + ", never sampled")
        else:
            passed(text)
    for phase in ("reset", "release"):
        if ("tx_data", phase) in result["line"]:
            judge_line(prefix, phase, result["line"][("tx_data", phase)], result["release"], first_edge, reset_edges)
        else:
            miss(f"{prefix} tx_data (line): no result for the {phase} phase")

    # The transmit path must have carried blocks, or the check after release saw idles only
    if result["traffic"] is None:
        miss(f"{prefix} traffic: no summary from the bench")
        return
    written, start_edge, underflows = result["traffic"]
    text = (f"{prefix} traffic: {written} blocks written, txb_start at tx_clk edge {start_edge}, "
            f"txs_underflow high in {underflows} samples")
    if written == 0:
        miss(text + ", so no block was sent")
    else:
        say(f"read  {text}")


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the lane partition's netlist through its resets (Icarus)")
    parser.add_argument("--netlist", required=True, help="netlist holding module fhr_lane")
    parser.add_argument("--report", required=True)
    parser.add_argument("--build", default=str(ROOT / "build/own2/xcheck_fhr_lane"))
    parser.add_argument("--cycles", type=int, default=5000, help="clk_core cycles after the last release")
    parser.add_argument("--lane-index", type=int, action="append", choices=range(4),
                        help="value of cfg_lane_index, repeated for more runs (every copy's value by default)")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for each simulation")
    args = parser.parse_args()
    lane_indices = args.lane_index or [0, 1, 2, 3]
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    netlist = str(pathlib.Path(args.netlist).resolve())
    started = time.monotonic()

    results = {}
    outputs = []
    try:
        if not pathlib.Path(netlist).is_file():
            raise CannotRun(f"{netlist} does not exist")
        defined, outputs, cells, count = read_netlist(netlist, "fhr_lane")
        say(f"netlist {netlist}: module fhr_lane, {count} cells of {len(cells)} kinds")
        sources = write_models(build, defined, cells)
        say(f"models: typical Liberty of {KIT} through yosys, every flop starting unknown")
        bench = BENCH.read_text()
        reset_edges = int(re.search(r"TX_RESET_EDGES\s*=\s*(\d+)", bench).group(1))
        first_edge = int(re.search(r"TX_FIRST_EDGE\s*=\s*(\d+)", bench).group(1))
        say(f"run: resets at their minimum lengths, then {args.cycles} clk_core cycles, "
            f"tx_data judged from tx_clk edge {first_edge} after assertion, "
            f"cfg_lane_index {' '.join(str(index) for index in lane_indices)}")
        say(f"reset: a flop unknown when the check starts is loaded at an earlier clock edge where its "
            f"next state is one value for every 0/1 value of its unknown inputs (at most {FREE_INPUTS}), "
            f"in up to {ROUNDS} rounds")
        image = compile_bench(netlist, build, sources, [])
        graph = Graph(netlist, read_models(sources))

        def make_image(loads, lane_index):
            return compile_bench(netlist, build, sources, loads, f"xcheck_netlist_lane{lane_index}")

        for lane_index in lane_indices:
            lane_image, before, after, notes = resolve(args, build, graph, image, make_image, lane_index)
            for instance in sorted(notes):
                say(f"NOTE  {notes[instance]}")
            say(f"read  lane {lane_index} reset: {before} flops unknown when the check starts, "
                f"{len(notes)} loaded, {after} left unknown")
            results[lane_index] = simulate(args, build, lane_image, lane_index)
            judge(lane_index, results[lane_index], first_edge, reset_edges)
    except Exception as error:
        miss(f"could not run: {error}")

    # Every output of the netlist must be sampled by the bench, and nothing else. scan_out is
    # left out: in functional operation it follows the last flop of its chain (the
    # specification, section Test), and the shift simulation judges it.
    if results:
        first = next(iter(results.values()))
        sampled = set(first["ports"]) | {name for name, _ in first["line"]}
        for port in outputs:
            if port in NOT_JUDGED:
                say(f"NOTE  {port}: not judged, {NOT_JUDGED[port]}")
            elif not any(name == port or name.startswith(port + "[") for name in sampled):
                miss(f"{port}: not sampled by the bench")
        for name in sorted(sampled):
            if name.split("[")[0] not in outputs:
                miss(f"{name}: sampled by the bench but not an output of the netlist")
    else:
        miss("no result from the simulation")

    say(f"run time {time.monotonic() - started:.0f} s")
    verdict = f"XCHECK NETLIST FAILED: {len(misses)} misses" if misses else "XCHECK NETLIST PASSED"
    say(verdict)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


main()
