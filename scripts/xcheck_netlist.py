import argparse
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
def compile_bench(netlist, build, sources):
    image = build / "xcheck_netlist.vvp"
    image.unlink(missing_ok=True)
    compile_log = build / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "fhr_lane_xcheck_tb"]
                                + [str(path) for path in sources] + [netlist, str(BENCH)],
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
        image = compile_bench(netlist, build, sources)
        for lane_index in lane_indices:
            results[lane_index] = simulate(args, build, image, lane_index)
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
