import argparse
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"
BENCH = "barbuda_fhr_reset_tb"
MODELS = ["tb/fhr_tb_pkg.sv", "tb/fhr_tb_clock.sv", "tb/fhr_tb_north.sv", "tb/fhr_tb_south.sv",
          "tb/fhr_tb_axis.sv", "tb/fhr_tb_reg.sv"]
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
RESETS = ["core_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n", "tx_rst_n", "smp_rst_n", "reg_rst_n",
          "all"]

# Two runs of crossing groups side by side, each taking about the same number of strobes
SWEEPS = [("sweep_a", "strobe,window,reg,txstart,txrestart", 3),
          ("sweep_b", "readout,rx0,rx1,rx2,rx3,tx", 4)]
STARTUP_SEEDS = (1, 2)

lines = []
misses = []


def say(text):
    lines.append(text)
    print(text, flush=True)


def miss(text):
    misses.append(text)
    say(f"MISS  {text}")


class CannotRun(Exception):
    pass


# MODELS
# Each SRAM word is filled at random from +memory_seed, with its own seed per instance. The fill
# runs its own xorshift, because Verilator's $random(seed) also reseeds the generator of $urandom
# and would move the bench's draws.
MEMORY_FILL = """
   initial begin : random_fill
      longint unsigned state;
      logic [127:0] word;
      string name;
      if ($value$plusargs("memory_seed=%d", state)) begin
         name = $sformatf("%m");
         foreach (name[i])
            state = state * 31 + 64'(name[i]);
         for (int k = 0; k < WORD_DEPTH; k = k + 1) begin
            for (int half = 0; half < 2; half = half + 1) begin
               state = state ^ (state << 13);
               state = state ^ (state >> 7);
               state = state ^ (state << 17);
               word[64 * half +: 64] = state;
            end
            mem[k] = word[BITS-1:0];
         end
      end
   end
"""


def sram_models(build):
    shared = build / "sim_models.sv"
    run = subprocess.run([str(ROOT / "scripts/sim_models.sh"), str(shared)], capture_output=True, text=True)
    if run.returncode != 0:
        raise CannotRun(f"sim_models.sh failed: {run.stderr.strip()[:200]}")
    text = shared.read_text()
    filled, count = re.subn(r"(\n\s*integer j;\n)", r"\1" + MEMORY_FILL, text)
    if count != 2:
        raise CannotRun(f"found {count} SRAM models to fill, expected 2")
    models = build / "models.sv"
    models.write_text(filled)
    return models


# Cell models for a netlist: the kit's typical Liberty through Yosys, as the scan shift check
# writes them, a clock gate model and empty physical cells
def cell_models(build, netlists):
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
    defined = set()
    used = set()
    for path in netlists:
        text = pathlib.Path(path).read_text()
        defined.update(re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M))
        used.update(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", text, re.M))
    used -= {"module", "input", "output", "wire", "reg", "assign"}
    hand = []
    for cell in sorted(used - have - defined):
        if cell.startswith("ICG"):
            hand += [f"module {cell} (output wire GCLK, input wire CLK, input wire ENA, input wire SE);",
                     "  logic enable_latched;",
                     "  always_latch if (!CLK) enable_latched = ENA | SE;",
                     "  assign GCLK = CLK & enable_latched;",
                     "endmodule"]
        elif PHYSICAL.match(cell):
            hand.append(f"module {cell} (); endmodule")
        elif cell.startswith("fakeram"):
            continue
        elif "_ASAP7_" in cell:
            raise CannotRun(f"no simulation model for {cell}")
    extra = build / "hand_models.v"
    extra.write_text("\n".join(hand) + "\n")
    return [cells, extra]


# BUILD
def build_bench(args, build):
    models = sram_models(build)
    if args.form == "rtl":
        rtl = sorted(pathlib.Path(args.rtl).glob("*.sv"))
        if not rtl:
            raise CannotRun(f"no RTL in {args.rtl}")
        packages = [path for path in rtl if path.stem.endswith("_pkg")]
        design = packages + [path for path in rtl if path not in packages]
    else:
        for path in args.netlist:
            if not pathlib.Path(path).is_file():
                raise CannotRun(f"netlist {path} does not exist")
        design = cell_models(build, args.netlist) + [pathlib.Path(path) for path in args.netlist]
    sources = [models] + design + [ROOT / path for path in MODELS] + [ROOT / f"tb/{BENCH}.sv"]

    # The clear checks bind to RTL modules, which a netlist does not keep
    if args.form == "rtl":
        sources.append(ROOT / "tb/fhr_tb_clear_check.sv")
    binary = build / "obj" / "bench"
    log = build / "build.log"

    # A bench built from the same sources is taken again
    digest = hashlib.sha256()
    for path in sources + [pathlib.Path(__file__)]:
        digest.update(str(path).encode())
        digest.update(pathlib.Path(path).read_bytes())
    stamp = build / "sources.sha256"
    if not args.rebuild and binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        say(f"{args.form} bench up to date in {build}")
        return binary
    stamp.unlink(missing_ok=True)
    command = ["nice", "-n", "10", "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.jobs), "--top-module", BENCH, "--Mdir", str(build / "obj"), "-o", "bench"]
    if args.form == "gates":
        command += ["-Wno-UNOPTFLAT", "-Wno-MODDUP", "--output-split-cfuncs", "1000"]
    command += [str(path) for path in sources]
    started = time.time()
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not binary.exists():
        raise CannotRun(f"verilator build failed (exit {status}, see {log})")
    stamp.write_text(digest.hexdigest())
    say(f"built {args.form} bench in {time.time() - started:.0f} s")
    return binary


# RUNS
def run_list(args):
    runs = []
    wanted = set(args.run) if args.run else None
    for reset in RESETS:
        for seed in STARTUP_SEEDS:
            name = f"startup_{reset}.{seed}"
            if wanted is None or f"startup_{reset}" in wanted or "startup" in wanted:
                runs.append((name, [f"+group=startup_{reset}"], seed))
    for name, group, seed in SWEEPS:
        if wanted is None or name in wanted:
            runs.append((name, [f"+group={group}"], seed))
    for text in args.group or []:
        runs.append((text.replace(",", "_"), [f"+group={text}"], 5))
    return runs


def start_run(args, binary, build, name, plusargs, seed):
    log = build / f"{name}.log"
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+memory_seed={seed}",
               f"+seed={args.seed}"] + plusargs + list(args.plusarg)
    (build / f"{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(command) + "\n")
    stream = open(log, "w")
    process = subprocess.Popen(["nice", "-n", "10"] + command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    return process, stream, log, time.time()


def run_all(args, binary, build):
    pending = run_list(args)
    if not pending:
        raise CannotRun("no run selected")
    active = []
    results = {}
    while pending or active:
        while pending and len(active) < args.jobs:
            name, plusargs, seed = pending.pop(0)
            active.append((name,) + start_run(args, binary, build, name, plusargs, seed))
        time.sleep(0.5)
        for entry in list(active):
            name, process, stream, log, started = entry
            if process.poll() is None and time.time() - started < args.timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
            stream.close()
            active.remove(entry)
            results[name] = (process.returncode, log, time.time() - started)
    return results


# JUDGEMENT
def judge(results):
    digests = {}
    for name in sorted(results):
        status, log, seconds = results[name]
        text = log.read_text(errors="replace")
        cases = [line for line in text.splitlines() if line.startswith(("PASS  ", "MISS  "))]
        ended = [line for line in text.splitlines() if line in ("BENCH PASS", "BENCH FAIL")]
        say(f"run {name}: {len(cases)} cases in {seconds:.0f} s (see {log})")
        for line in cases:
            if line.startswith("PASS"):
                say(f"PASS  {name}: {line[6:]}")
            else:
                miss(f"{name}: {line[6:]}")
        if not ended or status != 0:
            miss(f"{name}: the run did not finish (exit {status}, see {log})")
        elif ended[-1] == "BENCH FAIL" and not any(line.startswith("MISS") for line in cases):
            miss(f"{name}: BENCH FAIL with no missed case (see {log})")
        elif not cases:
            miss(f"{name}: no case was judged")
        digests[name] = [line.split()[1:] for line in text.splitlines() if line.startswith("DIGEST ")]

    table(results)

    # Two random starts of one startup must agree on every output
    for reset in RESETS:
        runs = [f"startup_{reset}.{seed}" for seed in STARTUP_SEEDS]
        if not all(run in digests for run in runs):
            continue
        first, second = (digests[run] for run in runs)
        if not first or not second:
            miss(f"startup {reset}: no output digest to compare")
            continue
        control = next((a for a, b in zip(first, second) if a[1] != b[1]), None)
        data = next((a for a, b in zip(first, second) if a[2] != b[2]), None)
        if len(first) != len(second):
            miss(f"startup {reset}: the random starts {STARTUP_SEEDS} gave {len(first)} and {len(second)} digests")
        elif control:
            miss(f"startup {reset}: control or line outputs differ between random starts {STARTUP_SEEDS}, "
                 f"first in the digest up to {control[0]} ns")
        elif data:
            miss(f"startup {reset}: qualified data differ between random starts {STARTUP_SEEDS}, "
                 f"first in the digest up to {data[0]} ns")
        else:
            say(f"PASS  startup {reset}: outputs equal from random starts {STARTUP_SEEDS} "
                f"({len(first)} digests to {first[-2][0] if len(first) > 1 else 'end'} ns)")


# Cases by crossing and reset, passed of run
CASE = re.compile(r"^(PASS|MISS)  (\w+) (\S+) step \d+/\d+ ")


def table(results):
    counts = {}
    for name in results:
        for line in results[name][1].read_text(errors="replace").splitlines():
            found = CASE.match(line)
            if found:
                verdict, crossing, reset = found.groups()
                passed, run = counts.get((crossing, reset), (0, 0))
                counts[(crossing, reset)] = (passed + (verdict == "PASS"), run + 1)
    if not counts:
        return
    crossings = list(dict.fromkeys(crossing for crossing, _ in counts))
    width = max(len(reset) for reset in RESETS) + 1
    say("cases passed of run, by crossing and reset:")
    say(f"{'crossing':<10}" + "".join(f"{reset:>{width}}" for reset in RESETS))
    for crossing in crossings:
        cells = []
        for reset in RESETS:
            passed, run = counts.get((crossing, reset), (0, 0))
            cells.append(f"{f'{passed}/{run}' if run else '-':>{width}}")
        say(f"{crossing:<10}" + "".join(cells))


def main():
    parser = argparse.ArgumentParser(description="Reset sweep of barbuda_fhr on the RTL or on the final netlists")
    parser.add_argument("--form", choices=("rtl", "gates"), default="rtl")
    parser.add_argument("--netlist", action="append", default=[], help="netlists for --form gates")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder for --form rtl, e.g. a patched copy")
    parser.add_argument("--build", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="simulations at a time, and build threads")
    parser.add_argument("--seed", type=int, default=1, help="seed of the bench's own draws")
    parser.add_argument("--run", action="append",
                        help="a run of the default list: startup, startup_RESET, sweep_a, sweep_b")
    parser.add_argument("--group", action="append", help="a run of other crossing keys, e.g. reg,tx")
    parser.add_argument("--plusarg", action="append", default=[], help="added to every run, e.g. +full")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per run")
    parser.add_argument("--rebuild", action="store_true", help="build the bench even if its sources are unchanged")
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    if args.group:
        args.run = args.run or ["none"]

    started = time.time()
    try:
        binary = build_bench(args, build)
        results = run_all(args, binary, build)
        judge(results)
    except CannotRun as error:
        miss(f"could not run: {error}")
    except Exception as error:
        miss(f"could not run: {type(error).__name__}: {error}")

    if not any(line.startswith(("PASS", "MISS")) for line in lines):
        miss("no case was judged")
    passed = sum(line.startswith("PASS") for line in lines)
    verdict = (f"RESET SWEEP FAILED: {len(misses)} misses, {passed} passes" if misses
               else f"RESET SWEEP PASSED: {passed} passes")
    say(f"{verdict} ({args.form}, {time.time() - started:.0f} s)")
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


main()
