import argparse
import json
import pathlib
import re
import sys

lines = []
misses = []


def say(text):
    lines.append(text)
    print(text)


def miss(text):
    misses.append(text)
    say(f"MISS  {text}")


# signoff's ir check gives one item per supply net, named drop/NET, whose text starts with the
# drop as a share of the supply ("1.2345 % (at most 1.5), ...").
def read_drops(path, rails):
    drops = {}
    try:
        report = json.loads(pathlib.Path(path).read_text())
        if not isinstance(report, dict):
            raise ValueError("not a JSON object")
    except (OSError, ValueError) as error:
        miss(f"{path}: cannot be read ({error})")
        return drops
    name = report.get("name", "?")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        found = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not found or found.group(1) not in rails:
            continue
        rail = found.group(1)
        value = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            miss(f"{name} {rail}: no drop in the report ({item.get('text', '')[:80]})")
            continue
        drops[rail] = float(value.group(1))
        say(f"read  {name} {rail}: {drops[rail]:.4g}% ({item.get('status')} in signoff)")
    for rail in rails:
        if rail not in drops and not any(text.startswith(f"{name} {rail}:") for text in misses):
            miss(f"{name} {rail}: no drop in {path}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the partition and the top added per rail")
    parser.add_argument("--lane", required=True, help="signoff report.json of fhr_lane")
    parser.add_argument("--top", required=True, help="signoff report.json of barbuda_fhr")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rails", default="VDD VSS")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    args = parser.parse_args()
    rails = args.rails.split()

    lane, top = {}, {}
    try:
        lane = read_drops(args.lane, rails)
        top = read_drops(args.top, rails)
    except Exception as error:
        miss(f"could not read the reports: {error}")
    for rail in rails:
        if rail in lane and rail in top:
            total = lane[rail] + top[rail]
            text = (f"ir {rail}: {lane[rail]:.4g}% in fhr_lane + {top[rail]:.4g}% in barbuda_fhr = "
                    f"{total:.4g}% (at most {args.limit:g}%)")
            if total <= args.limit:
                say(f"PASS  {text}")
            else:
                miss(text)
        else:
            miss(f"ir {rail}: sum not formed, a level's drop is missing")

    verdict = f"IR SUM FAILED: {len(misses)} misses" if misses else "IR SUM PASSED"
    say(verdict)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


main()
