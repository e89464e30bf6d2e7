#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Items of a timing session that judge the load, not the design
LOAD_ITEMS = ("run", "link/", "clocks/", "parasitics/")

# A warning that names an object the tool could not find. The annotation count of the timing
# sessions asks for the net of every unannotated driver, and a driver without a net (an unused
# output) gives "object 'NULL' not found", so that one message is counted apart.
MISSING_OBJECT = re.compile(r"not found|black box|no match", re.IGNORECASE)
NULL_OBJECT = "object 'NULL' not found"
WARNING = re.compile(r"^\s*(\[WARNING ([A-Z]+-\d+)\]|Warning:?\s*(\d*))")
ERROR = re.compile(r"^\s*(\[ERROR|Error\b|Traceback|Segmentation|Killed)")
RESULT = re.compile(r"^(PASS|MISS|INFO)\s+(\S+)\s*(.*)$")
SLACK = re.compile(r"^(PASS|MISS)\s+(setup|hold)/(\w+)/(\w+)/(\S+)\s+(-?[\d.]+ ps|no paths)")


class Report:
    def __init__(self, path):
        self.path = Path(path)
        self.lines = []
        self.failed = False

    def add(self, verdict, item, text=""):
        line = f"{verdict:<4}  {item:<48} {text}".rstrip()
        self.lines.append(line)
        print(line)
        if verdict == "MISS":
            self.failed = True

    def write(self, title):
        verdict = "FAILED" if self.failed else "PASSED"
        self.path.write_text(f"{title}: {verdict}\n\n" + "\n".join(self.lines) + "\n")
        print(f"{title}: {verdict}")
        return 1 if self.failed else 0


def pairs(items):
    found = {}
    for item in items:
        name, _, value = item.partition("=")
        if not value:
            sys.exit(f"expected NAME=VALUE, got {item}")
        found[name] = value
    return found


# GDS

def lef_size(path):
    text = Path(path).read_text()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
    return (float(match.group(1)), float(match.group(2))) if match else None


# A digest of a cell's shapes and instances that does not depend on the names of its cells. The
# flow's GDS merge adds up a cell that both the kit's and the partition's GDS hold, so each of its
# shapes appears twice in the top, and a shape is therefore counted once.
def cell_digest(layout, index, memo, repeated=None):
    if index in memo:
        return memo[index]
    cell = layout.cell(index)
    items = []
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        if shapes.is_empty():
            continue
        name = str(layout.get_info(layer))
        items.extend(f"{name} {shape}" for shape in shapes.each())
    shapes = len(items)
    items = sorted(set(items))
    if repeated is not None and len(items) < shapes:
        repeated.add(cell.name)
    for instance in cell.each_inst():
        child = cell_digest(layout, instance.cell_index, memo, repeated)
        items.append(f"inst {child} {instance.dcplx_trans} {instance.a} {instance.b} "
                     f"{instance.na} {instance.nb}")
    items.sort()
    hasher = hashlib.sha256()
    for item in items:
        hasher.update(item.encode())
        hasher.update(b"\n")
    memo[index] = hasher.hexdigest()
    return memo[index]


def run_gds(args):
    import klayout.db as kdb

    report = Report(args.report)
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    lefs = pairs(args.lef)
    layouts = {}
    for name, path in pairs(args.layout).items():
        layout = kdb.Layout()
        try:
            layout.read(path)
        except Exception as error:
            report.add("MISS", f"{name}/load", f"{path}: {error}")
            continue
        layouts[name] = layout
        report.add("PASS", f"{name}/load", f"{layout.cells()} cells, dbu {layout.dbu} um")

        tops = sorted(cell.name for cell in layout.top_cells())
        report.add("PASS" if tops == [name] else "MISS", f"{name}/top_cell", ", ".join(tops))
        top = layout.cell(name)
        if top is None:
            continue

        box = top.dbbox()
        outline = f"{box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})"
        size = lef_size(lefs[name]) if name in lefs else None
        if size is None:
            report.add("INFO", f"{name}/outline", outline)
        else:
            same = abs(box.width() - size[0]) < 0.001 and abs(box.height() - size[1]) < 0.001
            report.add("PASS" if same else "MISS", f"{name}/outline_against_lef",
                       f"{outline}, LEF {size[0]:.3f} x {size[1]:.3f} um")

        # Every cell under the top must hold layout, except the SRAM abstracts of the kit
        empty = []
        allowed = []
        for index in top.called_cells():
            cell = layout.cell(index)
            if cell.bbox().empty():
                (allowed if allow_empty and allow_empty.fullmatch(cell.name) else empty).append(cell.name)
        report.add("MISS" if empty else "PASS", f"{name}/empty_cells", ", ".join(sorted(empty)) or "none")
        if allowed:
            report.add("INFO", f"{name}/empty_cells_allowed", ", ".join(sorted(allowed)))

    # The partition's cell in the top, against the partition's own GDS
    for merge in args.merged:
        top_name, part_name, copies = merge.split(":")
        item = f"{top_name}/{part_name}"
        if top_name not in layouts or part_name not in layouts:
            report.add("MISS", f"{item}/merged", "a layout did not load")
            continue
        top_layout = layouts[top_name]
        part_layout = layouts[part_name]
        top = top_layout.cell(top_name)
        part = top_layout.cell(part_name)
        if part is None:
            report.add("MISS", f"{item}/merged", f"no cell {part_name} in the top's GDS")
            continue
        placed = sum(instance.size() for instance in top.each_inst()
                     if instance.cell_index == part.cell_index())
        report.add("PASS" if placed == int(copies) else "MISS", f"{item}/placements",
                   f"{placed}, expected {copies}")
        if top_layout.dbu != part_layout.dbu:
            report.add("MISS", f"{item}/dbu", f"{top_layout.dbu} against {part_layout.dbu}")
            continue
        repeated = set()
        merged = cell_digest(top_layout, part.cell_index(), {}, repeated)
        own = cell_digest(part_layout, part_layout.cell(part_name).cell_index(), {})
        report.add("PASS" if merged == own else "MISS", f"{item}/same_as_partition_gds",
                   f"{merged[:16]} in the top, {own[:16]} in {part_name}'s GDS")
        if repeated:
            report.add("INFO", f"{item}/cells_with_repeated_shapes", str(len(repeated)))
    return report.write("GDS")


# LOAD SESSIONS

def read_report(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        return None
    return [RESULT.match(line) for line in path.read_text().splitlines() if RESULT.match(line)]


def run_judge(args):
    report = Report(args.summary)
    folder = Path(args.dir)
    for session in args.session:
        results = read_report(folder / f"{session}.txt")
        if results is None:
            report.add("MISS", f"{session}/report", "missing or empty")
            continue
        timing = session.startswith("sta_")
        misses = [match for match in results if match.group(1) == "MISS"
                  and (not timing or match.group(2).startswith(LOAD_ITEMS))]
        loads = [match.group(2) for match in results
                 if not timing or match.group(2).startswith(LOAD_ITEMS)]
        report.add("MISS" if misses else "PASS", f"{session}/items",
                   "; ".join(f"{match.group(2)} {match.group(3)}".strip() for match in misses)
                   or f"{len(loads)} load items pass")

        log = folder / f"{session}.log"
        if not log.is_file():
            report.add("MISS", f"{session}/log", "missing")
            continue
        errors = []
        missing = []
        null_objects = 0
        others = {}
        for line in log.read_text(errors="replace").splitlines():
            if ERROR.match(line):
                errors.append(line.strip())
                continue
            warning = WARNING.match(line)
            if not warning:
                continue
            if NULL_OBJECT in line:
                null_objects += 1
            elif MISSING_OBJECT.search(line):
                missing.append(line.strip())
            else:
                code = warning.group(2) or warning.group(3) or "other"
                others[code] = others.get(code, 0) + 1
        report.add("MISS" if errors else "PASS", f"{session}/errors",
                   f"{len(errors)}" + (f": {errors[0]}" if errors else ""))
        report.add("MISS" if missing else "PASS", f"{session}/objects_not_found", str(len(missing)))
        for line in sorted(set(missing))[:10]:
            report.add("MISS", f"{session}/objects_not_found", line)
        if null_objects:
            report.add("INFO", f"{session}/unannotated_drivers_without_net", str(null_objects))
        if others:
            report.add("INFO", f"{session}/other_warnings",
                       ", ".join(f"{code} x{count}" for code, count in sorted(others.items())))
    return report.write("hand-off views load check")


# TIMING COMPARISON

def slacks(path, failures):
    results = read_report(path)
    if results is None:
        failures.append(f"{path}: missing or empty")
        return {}
    for match in results:
        if match.group(1) == "MISS" and match.group(2).startswith(LOAD_ITEMS):
            failures.append(f"{path}: {match.group(2)} {match.group(3)}")
    found = {}
    for line in Path(path).read_text().splitlines():
        match = SLACK.match(line)
        if match:
            value = match.group(6)
            found[(match.group(3), match.group(5), match.group(2))] = \
                None if value == "no paths" else float(value.split()[0])
    if not found:
        failures.append(f"{path}: no slack figures")
    return found


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def run_timing(args):
    failures = []
    views = {}
    flat = {}
    for corner in args.corners:
        for mode in args.modes:
            views.update({key + (corner,): value for key, value in
                          slacks(Path(args.views) / f"sta_{args.level}_{mode}_{corner}.txt", failures).items()})
            flat.update({key + (corner,): value for key, value in
                         slacks(Path(args.flat) / f"flat_sta_{mode}_{corner}.txt", failures).items()})

    rows = sorted({key[:3] for key in list(views) + list(flat)},
                  key=lambda key: (args.modes.index(key[0]) if key[0] in args.modes else 9, key[1], key[2] != "setup"))
    heading = ["mode", "clock", "check"]
    for corner in args.corners:
        name = CORNER_NAMES.get(corner, corner)
        heading += [f"{name} views", f"{name} flat", f"{name} diff"]
    table = [heading]
    for mode, clock, check in rows:
        row = [mode, clock, check]
        for corner in args.corners:
            on_views = views.get((mode, clock, check, corner))
            on_flat = flat.get((mode, clock, check, corner))
            difference = None if on_views is None or on_flat is None else on_views - on_flat
            row += [figure(on_views), figure(on_flat), figure(difference)]
        table.append(row)
    widths = [max(len(row[column]) for row in table) for column in range(len(heading))]

    lines = [f"Worst slack per clock in ps: the top on the partition views against flat timing through both netlists.",
             f"The difference is views minus flat, so a positive figure is slack that the views show and flat timing does not.",
             ""]
    lines += [f"{label}: {source}" for label, source in pairs(args.source).items()]
    lines.append("")
    for index, row in enumerate(table):
        lines.append("  ".join(cell.ljust(widths[column]) if column < 3 else cell.rjust(widths[column])
                               for column, cell in enumerate(row)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    if failures:
        lines += ["", "LOAD ERRORS"] + failures
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="each level's GDS in KLayout, and the partition merged into the top")
    gds.add_argument("--layout", action="append", default=[], help="LEVEL=GDS")
    gds.add_argument("--lef", action="append", default=[], help="LEVEL=LEF, for the outline")
    gds.add_argument("--merged", action="append", default=[], help="TOP:PARTITION:COPIES")
    gds.add_argument("--allow-empty", default="", help="regular expression of cells that may be empty")
    gds.add_argument("--report", required=True)

    judge = commands.add_parser("judge", help="the reports and logs of the load sessions")
    judge.add_argument("--dir", required=True)
    judge.add_argument("--session", action="append", default=[])
    judge.add_argument("--summary", required=True)

    timing = commands.add_parser("timing", help="the top's slack on the partition views against flat timing")
    timing.add_argument("--level", default="barbuda_fhr")
    timing.add_argument("--views", required=True, help="folder of the sta_LEVEL_MODE_CORNER reports")
    timing.add_argument("--flat", required=True, help="folder of the flat_sta_MODE_CORNER reports")
    timing.add_argument("--modes", nargs="+", default=["func", "shift"])
    timing.add_argument("--corners", nargs="+", default=["slow", "fast"])
    timing.add_argument("--source", action="append", default=[], help="LABEL=TEXT, printed above the table")
    timing.add_argument("--table", required=True)

    args = parser.parse_args()
    return {"gds": run_gds, "judge": run_judge, "timing": run_timing}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
