import argparse
import os
import pathlib
import sys

import odb

# The partition is held to its 58% utilization target within one point either way.
LIMITS = {
    "min_utilization_pct": 57.0,
    "max_utilization_pct": 59.0,
    "max_channel_um": 12.0,
    "max_slvt_pct": 32.0,
}

# Channels are the gaps between partitions that face each other. The gap between lanes 1 and 2
# holds the keep-out and is not a channel.
CHANNELS = (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3"))
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")

lines = []
misses = []


def say(text):
    lines.append(text)
    print(text)


def judge(good, text):
    if good:
        say(f"PASS  {text}")
    else:
        misses.append(text)
        say(f"MISS  {text}")


# DATABASES
# A DEF is read on the kit's technology and cell LEFs, and any LEF given with --lef.
def load(path, extra_lefs):
    for needed in [path] + extra_lefs:
        if not os.path.isfile(needed):
            raise RuntimeError(f"{needed} does not exist")
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lef_folder = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lef"
        if not lef_folder.is_dir():
            raise RuntimeError(f"no ASAP7 LEF folder at {lef_folder} (is FLOW_HOME set?)")
        odb.read_lef(db, str(lef_folder / "asap7_tech_1x_201209.lef"))
        for flavour in ("R", "L", "SL"):
            odb.read_lef(db, str(lef_folder / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
        for lef in extra_lefs:
            odb.read_lef(db, lef)
        chip = odb.read_def(db.getTech(), path)
    else:
        chip = odb.read_db(db, path)
    if chip is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


def is_physical(master):
    name = master.getName()
    return master.getType() in PHYSICAL_TYPES or name.startswith(("FILLER", "DECAP"))


def counts(block):
    cells = 0
    slvt = 0
    area = 0
    dbu = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() == "CORE_WELLTAP":
            area += master.getWidth() * master.getHeight()
        if is_physical(master):
            continue
        cells += 1
        area += master.getWidth() * master.getHeight()
        if master.getName().endswith("_SL"):
            slvt += 1
    return cells, slvt, area / dbu / dbu


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


# PARTITION UTILIZATION
def check_utilization(block, low, high):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    core_area = core.dx() * core.dy() / dbu / dbu
    _, _, cell_area = counts(block)
    if core_area <= 0 or cell_area <= 0:
        judge(False, f"utilization {block.getName()}: core {core_area:.1f} um2, cells {cell_area:.1f} um2, nothing to measure")
        return
    utilization = share(cell_area, core_area)
    judge(low <= utilization <= high,
          f"utilization {block.getName()}: {cell_area:,.1f} um2 of cells and taps over a core of {core_area:,.1f} um2 "
          f"= {utilization:.2f}% ({low:g}% to {high:g}%)")


# CHANNELS BETWEEN PARTITIONS
def check_channels(top, lane_name, limit):
    dbu = top.getDbUnitsPerMicron()
    lanes = {inst.getName(): inst for inst in top.getInsts() if inst.getMaster().getName() == lane_name}
    judge(len(lanes) == 4, f"partitions at the top: {len(lanes)} instances of {lane_name} (planned 4)")
    for upper_name, lower_name in CHANNELS:
        upper = lanes.get(upper_name)
        lower = lanes.get(lower_name)
        if upper is None or lower is None or not upper.isPlaced() or not lower.isPlaced():
            judge(False, f"channel {upper_name} to {lower_name}: an instance is missing or unplaced")
            continue
        high = upper.getBBox()
        low = lower.getBBox()
        gap = (high.yMin() - low.yMax()) / dbu
        stacked = high.xMin() < low.xMax() and low.xMin() < high.xMax()
        judge(stacked and 0 <= gap <= limit,
              f"channel {upper_name} to {lower_name}: {gap:.2f} um "
              f"(at most {limit:g} um, no overlap{'' if stacked else ', not stacked'})")
    return len(lanes)


# SLVT SHARE
def check_slvt(lane, top, copies, limit):
    lane_cells, lane_slvt, _ = counts(lane)
    figures = [(lane.getName(), lane_cells, lane_slvt)]
    if top is not None:
        top_cells, top_slvt, _ = counts(top)
        figures.append((f"{top.getName()} own cells", top_cells, top_slvt))
        figures.append((f"whole chip with {copies} partitions",
                        top_cells + copies * lane_cells, top_slvt + copies * lane_slvt))
    for name, cells, slvt in figures:
        if cells == 0:
            judge(False, f"SLVT {name}: no cells to count")
            continue
        percent = share(slvt, cells)
        judge(percent <= limit, f"SLVT {name}: {slvt:,} of {cells:,} cells = {percent:.1f}% (at most {limit:g}%)")


def main():
    parser = argparse.ArgumentParser(description="Partition utilization, channels and SLVT share of the final layouts")
    parser.add_argument("--lane", required=True, help="fhr_lane database (.odb, or .def on the kit's LEFs)")
    parser.add_argument("--top", help="barbuda_fhr database (.odb or .def)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF input")
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()
    limits = dict(LIMITS)
    for item in args.expect:
        name, _, value = item.partition("=")
        if name not in limits:
            sys.exit(f"unknown limit {name}")
        limits[name] = float(value)

    try:
        lane = load(args.lane, args.lef)
        top = load(args.top, args.lef) if args.top else None
        check_utilization(lane, limits["min_utilization_pct"], limits["max_utilization_pct"])
        copies = 0
        if top is not None:
            copies = check_channels(top, lane.getName(), limits["max_channel_um"])
        check_slvt(lane, top, copies, limits["max_slvt_pct"])
    except Exception as error:
        judge(False, f"could not run: {error}")

    if not lines:
        judge(False, "no figure was measured")
    verdict = f"LAYOUT FIGURES FAILED: {len(misses)} misses" if misses else "LAYOUT FIGURES PASSED"
    say(verdict)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


main()
