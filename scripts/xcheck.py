import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/sim/barbuda_fhr_xcheck_tb.sv"
RESULT = re.compile(r"XCHECK_PORT\s+(\S+)\s+(control|line|qualified)\s+(\d+)\s+(\d+)\s+(-?\d+)$")

lines = []
misses = []


def say(text):
    lines.append(text)
    print(text)


def miss(text):
    misses.append(text)
    say(f"MISS  {text}")


def passed(text):
    say(f"PASS  {text}")


# Icarus rejects the edge-sensitive paths in the kit's fakeram models, so their specify blocks
# are cut from a copy of the shared models.
def write_models(build):
    shared = build / "models.sv"
    subprocess.run([str(ROOT / "scripts/sim_models.sh"), str(shared)], check=True)
    text = shared.read_text()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    icarus = build / "models_icarus.sv"
    icarus.write_text(text)
    return icarus


def output_ports():
    ports = []
    for line in (ROOT / "rtl/barbuda_fhr.sv").read_text().splitlines():
        found = re.match(r"\s*output\s+logic\s+(\[[^\]]+\]\s+)?(\w+)", line)
        if found:
            ports.append(found.group(2))
    return ports


def build_and_run(args, build):
    # BUILD
    rtl = sorted((ROOT / "rtl").glob("*.sv"))
    packages = [path for path in rtl if path.stem.endswith("_pkg")]
    sources = [write_models(build)] + packages + [path for path in rtl if path not in packages] + [BENCH]
    image = build / "xcheck.vvp"
    image.unlink(missing_ok=True)
    compile_log = build / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "barbuda_fhr_xcheck_tb"]
                                + [str(path) for path in sources], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not image.exists():
        miss(f"iverilog build failed (exit {status}, see {compile_log})")

    # RUN
    results = {}
    reads = []
    if image.exists():
        run = subprocess.run(["vvp", "-n", str(image), f"+cycles={args.cycles}"]
                             + [f"+{name}" for name in args.plusarg],
                             capture_output=True, text=True, timeout=3600)
        (build / "run.log").write_text(run.stdout + run.stderr)
        ended = False
        for line in run.stdout.splitlines():
            if line.startswith("XCHECK_PORT"):
                found = RESULT.match(line.strip())
                if not found:
                    miss(f"unparsed line: {line.strip()}")
                    continue
                name, kind, samples, unknown, first = found.groups()
                results[name] = (kind, int(samples), int(unknown), int(first))
            elif line.startswith("XCHECK_READ"):
                reads.append(line.split(None, 1)[1])
            elif line.startswith("XCHECK_END"):
                ended = True
        if run.returncode != 0 or not ended:
            miss(f"simulation did not finish (exit {run.returncode}, see {build / 'run.log'})")

    return results, reads


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the top's outputs after reset (Icarus)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--build", default=str(ROOT / "build/own2/xcheck"))
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    results, reads = {}, []
    try:
        results, reads = build_and_run(args, build)
    except Exception as error:
        miss(f"could not run: {error}")

    # JUDGEMENT
    # Every output of the top must be sampled by the bench, either as a control or line output
    # or as data under its qualifier.
    for port in output_ports():
        names = [name for name in results if name == port or name.startswith(port + "[")]
        if not names:
            miss(f"{port}: not sampled by the bench")
    for name, (kind, samples, unknown, first) in results.items():
        rule = "at most 0 while qualified" if kind == "qualified" else "at most 0"
        text = f"{name} ({kind}): {unknown} of {samples} samples unknown ({rule})"
        if unknown:
            miss(text + f", first at {first / 1000:.3f} ns")
        elif kind != "qualified" and samples == 0:
            miss(text + ", never sampled")
        else:
            passed(text)
    for read in reads:
        say(f"read  {read}")
    if not results:
        miss("no result from the simulation")

    verdict = f"XCHECK FAILED: {len(misses)} misses" if misses else "XCHECK PASSED"
    say(verdict)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


main()
