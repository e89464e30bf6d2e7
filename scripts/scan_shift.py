import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PATH = {"BUF": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}
SHIFT_HALF_PERIOD_PS = 5000

# Lane chains at the top: lane N's chain k is on bit 4k + N of scan_in and scan_out.
LANES = 4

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
def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for found in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            name, _, body = found.groups()
            module = {"inputs": {}, "outputs": {}, "insts": [], "assigns": {}}
            for statement in body.split(";"):
                statement = statement.strip()
                declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
                if declared:
                    width = abs(int(declared.group(3)) - int(declared.group(4))) + 1 if declared.group(2) else 0
                    module[declared.group(1) + "s"][clean(declared.group(5))] = width
                    continue
                assigned = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if assigned:
                    module["assigns"][clean(assigned.group(1))] = clean(assigned.group(2))
                    continue
                inst = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if inst and inst.group(1) not in ("wire", "reg", "input", "output"):
                    pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", inst.group(3))}
                    module["insts"].append((inst.group(1), clean(inst.group(2)), pins))
            modules[name] = module
    return modules


def clock_root(module, drivers, net):
    for _ in range(64):
        if net in module["inputs"]:
            return net
        if net in module["assigns"]:
            net = module["assigns"][net]
            continue
        if net not in drivers:
            return None
        cell, pins = drivers[net]
        kind = next((prefix for prefix in ("ICG", "CKINV", "BUF", "INV") if cell.startswith(prefix)), None)
        if kind is None:
            return None
        net = pins.get(CLOCK_PATH[kind])
    return None


def domain_counts(module):
    drivers = {}
    for cell, _, pins in module["insts"]:
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (cell, pins)
    counts = {}
    for cell, _, pins in module["insts"]:
        if cell.startswith("SDFH"):
            root = clock_root(module, drivers, pins.get("CLK", ""))
            counts[root] = counts.get(root, 0) + 1
    return counts


def config_chains(level):
    text = (ROOT / f"flow/{level}/config.mk").read_text()
    found = re.search(r"^\s*export\s+FHR_SCAN_CHAINS\s*\??=\s*(.+)$", text, re.M)
    if not found:
        raise CannotRun(f"no FHR_SCAN_CHAINS in flow/{level}/config.mk")
    words = found.group(1).split()
    return [(int(words[index]), words[index + 1]) for index in range(0, len(words), 2)]


# EXPECTED CHAINS
# Each chain must hold every scan flop of its clock domain, so its length is counted from the
# netlist by tracing each SDFH clock pin back to a port.
def expected_chains(args, modules):
    top = modules.get(args.top)
    if top is None:
        raise CannotRun(f"module {args.top} is not in the netlists")
    if args.chains:
        pairs = [(int(bit), root) for bit, root in (entry.split(":") for entry in args.chains.split())]
    else:
        pairs = config_chains(args.top)
    own = counted_domains(args.top, top, [root for _, root in pairs])
    chains = {bit: (f"{args.top} {root}", own.get(root, 0)) for bit, root in pairs}

    if args.top == "barbuda_fhr" and not args.chains:
        lane = modules.get("fhr_lane")
        if lane is None:
            raise CannotRun("module fhr_lane is not in the netlists")
        copies = {name for cell, name, _ in top["insts"] if cell == "fhr_lane"}
        lane_pairs = config_chains("fhr_lane")
        lane_counts = counted_domains("fhr_lane", lane, [root for _, root in lane_pairs])
        for chain, root in lane_pairs:
            for copy in range(LANES):
                if f"u_lane{copy}" not in copies:
                    raise CannotRun(f"instance u_lane{copy} of fhr_lane is not in {args.top}")
                chains[LANES * chain + copy] = (f"u_lane{copy} {root}", lane_counts.get(root, 0))
        segment_chains(args.top, pairs, own, chains)
    return chains


# Lane segments (flow/lib/scan.tcl): each listed lane chain takes a tenth of the root's top flops
# (rounded down) on each side plus one flop at each end, and the root's own chain keeps the rest.
def segment_chains(level, pairs, own, chains):
    text = (ROOT / f"flow/{level}/config.mk").read_text()
    found = re.search(r"^\s*export\s+FHR_SCAN_SEGMENTS\s*\??=\s*(.+)$", text, re.M)
    if not found:
        return
    root = re.search(r"^\s*export\s+FHR_SCAN_SEGMENT_ROOT\s*\??=\s*(\S+)", text, re.M)
    if not root:
        raise CannotRun(f"FHR_SCAN_SEGMENTS without FHR_SCAN_SEGMENT_ROOT in flow/{level}/config.mk")
    root = root.group(1)
    words = found.group(1).split()
    segments = [(int(words[index]), words[index + 1]) for index in range(0, len(words), 3)]
    total = own.get(root, 0)
    share = total // 10
    for bit, lane in segments:
        if bit not in chains:
            raise CannotRun(f"segment chain {bit} is no lane chain")
        name, length = chains[bit]
        chains[bit] = (f"{name} with {root}", length + 2 * share + 2)
    for bit, chain_root in pairs:
        if chain_root == root:
            name, _ = chains[bit]
            chains[bit] = (name, total - len(segments) * (2 * share + 2))


def counted_domains(name, module, roots):
    counts = domain_counts(module)
    for root, count in sorted(counts.items(), key=lambda entry: str(entry[0])):
        text = f"{name}: {count} scan flops clocked from {root if root else 'no port'}"
        if root in roots:
            say(f"count {text}")
        else:
            miss(f"{text}, which has no chain")
    return counts


# MODELS
# Cell models come from the kit's typical Liberty through Yosys. The clock gates have none
# there, so they are written here, and physical cells get empty modules.
def write_models(build, modules):
    if not KIT.is_dir():
        raise CannotRun(f"no ASAP7 platform at {KIT} (is FLOW_HOME set?)")
    libraries = []
    for group in LIBRARY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted((KIT / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{flavour}_TT_nldm_2*.lib*"))
            if not found:
                raise CannotRun(f"no typical Liberty for {group} {flavour} under {KIT}/lib/NLDM")
            libraries.append(found[0])
    cells = build / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        raise CannotRun(f"yosys could not write the cell models: {run.stderr.strip()[:200]}")
    have = set(re.findall(r"^module\s+(\S+?)\s*\(", cells.read_text(), re.M))
    have.update(modules)

    used = {cell for module in modules.values() for cell, _, _ in module["insts"]}
    extra = []
    sources = [cells]
    for cell in sorted(used - have):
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


# BENCH
def write_bench(build, module, top, width, cycles, clocks):
    connections = []
    for port, bits in module["inputs"].items():
        if port == "scan_in":
            value = "chain_in"
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif port in clocks:
            value = "clock"
        elif re.search(r"rst", port):
            value = f"{max(bits, 1)}'h{(1 << max(bits, 1)) - 1:x}"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    connections.append("    .scan_out(chain_out)")
    port_list = ",\n".join(connections)
    bench = build / "scan_shift_tb.sv"
    bench.write_text(f"""`timescale 1ps/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [{width - 1}:0] chain_in = '0;
  wire [{width - 1}:0] chain_out;
  logic [{width - 1}:0] sampled;

  {top} dut (
{port_list}
  );

  always #{SHIFT_HALF_PERIOD_PS} clock = ~clock;

  // Sampled and driven at the falling edge, so the rising edge shifts a settled bit
  initial begin
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge clock);
      sampled = chain_out;
      for (int bit_index = 0; bit_index < {width}; bit_index++) begin
        chain_in[bit_index] = $urandom % 2;
      end
      $display("SHIFT %h %h", sampled, chain_in);
    end
    $display("SHIFT_END");
    $finish;
  end
endmodule
""")
    return bench


def simulate(build, sources, bench, threads, seed):
    binary = build / "obj" / "scan_shift_tb"
    log = build / "verilator.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "-O1", "-j", str(threads), "--top-module", "scan_shift_tb",
               "--Mdir", str(build / "obj"), "-o", "scan_shift_tb"] + [str(path) for path in sources] + [str(bench)]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.exists():
        raise CannotRun(f"verilator build failed (exit {status}, see {log})")
    run = subprocess.run([str(binary), f"+verilator+seed+{seed}"],
                         capture_output=True, text=True, timeout=7200)
    (build / "run.log").write_text(run.stdout + run.stderr)
    samples = []
    ended = False
    for line in run.stdout.splitlines():
        if line.startswith("SHIFT_END"):
            ended = True
        elif line.startswith("SHIFT "):
            _, out_text, in_text = line.split()
            samples.append((int(out_text, 16), int(in_text, 16)))
    if run.returncode != 0 or not ended:
        raise CannotRun(f"simulation did not finish (exit {run.returncode}, see {build / 'run.log'})")
    return samples


# JUDGEMENT
# After a flush of its own length, scan_out of a chain of L flops must repeat scan_in of L
# cycles before, inverted when L is odd, because each SDFH gives QN.
def delay_matches(outputs, inputs, delay, inverted):
    return all(outputs[cycle] == inputs[cycle - delay] ^ inverted for cycle in range(delay, len(outputs)))


def judge_chain(bit, name, length, samples, margin):
    outputs = [(out_word >> bit) & 1 for out_word, _ in samples]
    inputs = [(in_word >> bit) & 1 for _, in_word in samples]
    parity = length % 2
    if length == 0:
        miss(f"chain {bit} ({name}): no scan flop in its domain")
        return
    if delay_matches(outputs, inputs, length, parity):
        passed(f"chain {bit} ({name}): {length} flops, scan_out repeats scan_in after {length} cycles"
               f"{', inverted' if parity else ''} ({len(samples) - length} bits compared)")
        return
    found = None
    for delay in range(0, len(samples) - margin):
        for inverted in (0, 1):
            if delay_matches(outputs, inputs, delay, inverted):
                found = (delay, inverted)
                break
        if found:
            break
    if found:
        delay, inverted = found
        miss(f"chain {bit} ({name}): scan_out repeats scan_in after {delay} cycles"
             f"{', inverted' if inverted else ''}, expected {length}{', inverted' if parity else ''}")
    else:
        wrong = sum(outputs[cycle] != inputs[cycle - length] ^ parity for cycle in range(length, len(samples)))
        miss(f"chain {bit} ({name}): {wrong} of {len(samples) - length} bits wrong after {length} cycles, "
             f"and no other delay fits")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files; the top's and fhr_lane's")
    parser.add_argument("--top", required=True, help="module to simulate (fhr_lane, barbuda_fhr)")
    parser.add_argument("--chains", help="BIT:ROOT pairs in place of the flow's FHR_SCAN_CHAINS")
    parser.add_argument("--report", required=True)
    parser.add_argument("--build", default=str(ROOT / "build/own2/scan"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    args = parser.parse_args()
    build = pathlib.Path(args.build) / args.top
    build.mkdir(parents=True, exist_ok=True)

    try:
        for path in args.netlist:
            if not pathlib.Path(path).is_file():
                raise CannotRun(f"{path} does not exist")
        modules = parse_netlist(args.netlist)
        chains = expected_chains(args, modules)
        top = modules[args.top]
        width = top["inputs"].get("scan_in", 0)
        if not width or top["outputs"].get("scan_out", 0) != width:
            raise CannotRun(f"{args.top} has no scan_in and scan_out buses of one width")
        missing = sorted(set(range(width)) - set(chains))
        if missing:
            raise CannotRun(f"scan_in bits {missing} belong to no chain")
        clocks = {root for _, (name, _) in chains.items() for root in [name.split()[-1]] if root in top["inputs"]}
        clocks.update(port for port in top["inputs"] if "clk" in port)
        cycles = max(length for _, length in chains.values()) + args.margin
        sources = write_models(build, modules)
        bench = write_bench(build, top, args.top, width, cycles, clocks)
        say(f"shift {cycles} cycles at {2 * SHIFT_HALF_PERIOD_PS / 1000:g} ns, scan_mode and scan_en high, "
            f"clocks {' '.join(sorted(clocks))}, seed {args.seed}")
        samples = simulate(build, sources + list(args.netlist), bench, args.threads, args.seed)
        if len(samples) != cycles:
            raise CannotRun(f"{len(samples)} samples for {cycles} cycles")
        for bit in sorted(chains):
            name, length = chains[bit]
            judge_chain(bit, name, length, samples, args.margin)
    except Exception as error:
        miss(f"could not run: {error}")

    if not lines or not any(line.startswith(("PASS", "MISS")) for line in lines):
        miss("no chain was judged")
    verdict = f"SCAN SHIFT FAILED: {len(misses)} misses" if misses else "SCAN SHIFT PASSED"
    say(verdict)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


main()
