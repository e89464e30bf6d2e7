import argparse
import collections
import pathlib
import sys

HEADER = ["bus", "launch", "capture", "first_stage", "bits", "delay_ps", "skew_ps"]

misses = []


def miss(text):
    misses.append(text)


# CORNER DATA
# One file per corner from crossings.tcl: a header line, then a row per bus with - where a
# figure could not be measured.
def read_corner(corner, path):
    file = pathlib.Path(path)
    if not file.is_file():
        miss(f"{corner}: no data file {path}")
        return {}
    rows = file.read_text().splitlines()
    if not rows or rows[0].split("\t") != HEADER:
        miss(f"{corner}: {path} does not start with the header {' '.join(HEADER)}")
        return {}
    buses = {}
    for number, row in enumerate(rows[1:], start=2):
        fields = row.split("\t")
        if len(fields) != len(HEADER):
            miss(f"{corner}: unparsed line {number} of {path}: {row}")
            continue
        entry = dict(zip(HEADER, fields))
        for figure in ("delay_ps", "skew_ps"):
            try:
                entry[figure] = None if entry[figure] == "-" else float(entry[figure])
            except ValueError:
                miss(f"{corner}: unparsed {figure} on line {number} of {path}: {entry[figure]}")
                entry[figure] = None
        if entry["bus"] in buses:
            miss(f"{corner}: {entry['bus']} listed twice")
        buses[entry["bus"]] = entry
    return buses


def owner(bus):
    return bus.split("/", 1)[0] if "/" in bus else "top"


def figure(value):
    return "-" if value is None else f"{value:.1f}"


# TABLE
def build(corners, data, skew_limit, delay_limit):
    names = sorted(set().union(*(set(buses) for buses in data.values())))
    table = []
    for name in names:
        rows = [data[corner].get(name) for corner in corners]
        known = [row for row in rows if row is not None]
        shape = {(row["launch"], row["capture"], row["first_stage"], row["bits"]) for row in known}
        if len(shape) != 1:
            miss(f"{name}: clocks, first stage or bit count differ between corners")
        first = known[0]
        faults = []
        figures = []
        for corner, row in zip(corners, rows):
            if row is None:
                faults.append(f"not listed at {corner}")
                figures += [None, None]
                continue
            skew = row["skew_ps"]
            delay = row["delay_ps"]
            figures += [skew, delay]
            if skew is None or delay is None:
                faults.append(f"not measured at {corner}")
                continue
            if skew > skew_limit:
                faults.append(f"skew {skew:.1f} ps at {corner}")
            if delay > delay_limit:
                faults.append(f"path {delay:.1f} ps at {corner}")
        for fault in faults:
            miss(f"{name} ({first['launch']} to {first['capture']}): {fault}")
        table.append({"bus": name, "launch": first["launch"], "capture": first["capture"],
                      "first_stage": first["first_stage"], "bits": first["bits"],
                      "figures": figures, "verdict": "MISS" if faults else "PASS"})
    return table


def write_table(path, corners, table, skew_limit, delay_limit):
    titles = ["bus", "launch", "capture", "bits"]
    for corner in corners:
        titles += [f"skew {corner}", f"path {corner}"]
    titles += ["verdict", "first synchronizer stage"]
    cells = []
    for entry in table:
        cells.append([entry["bus"], entry["launch"], entry["capture"], entry["bits"]]
                     + [figure(value) for value in entry["figures"]]
                     + [entry["verdict"], entry["first_stage"]])
    widths = [max(len(str(row[column])) for row in [titles] + cells) for column in range(len(titles) - 1)]
    numeric = set(range(3, len(titles) - 2))

    def line(row):
        parts = [str(value).rjust(width) if column in numeric else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(parts + [str(row[-1])])

    text = [f"Gray bus crossings: bit skew at most {skew_limit:g} ps, crossing path at most {delay_limit:g} ps, "
            f"figures in ps", "", line(titles), line(["-" * width for width in widths] + ["-" * len(titles[-1])])]
    text += [line(row) for row in cells]
    pathlib.Path(path).write_text("\n".join(text) + "\n")


# SUMMARY
def summary(corners, table, skew_limit, delay_limit, worst_count):
    owners = collections.Counter(owner(entry["bus"]) for entry in table)
    text = [f"Gray bus crossings, {len(table)} buses "
            f"({', '.join(f'{name} {count}' for name, count in sorted(owners.items()))}), "
            f"corners {' and '.join(corners)}",
            f"limits: bit skew {skew_limit:g} ps, crossing path {delay_limit:g} ps", ""]

    pairs = collections.defaultdict(list)
    for entry in table:
        pairs[(entry["launch"], entry["capture"])].append(entry)
    text.append("worst figures by clock pair (ps):")
    for (launch, capture), entries in sorted(pairs.items()):
        worst = []
        for index, corner in enumerate(corners):
            skews = [entry["figures"][2 * index] for entry in entries if entry["figures"][2 * index] is not None]
            delays = [entry["figures"][2 * index + 1] for entry in entries if entry["figures"][2 * index + 1] is not None]
            worst.append(f"{corner} skew {figure(max(skews, default=None)):>6} path {figure(max(delays, default=None)):>6}")
        count = f"{len(entries)} bus" if len(entries) == 1 else f"{len(entries)} buses"
        text.append(f"  {launch:>9} to {capture:<9} {count:>9}   " + "   ".join(worst))

    for index, corner in enumerate(corners):
        for column, title in ((0, "largest bit skew"), (1, "longest crossing path")):
            ranked = sorted((entry for entry in table if entry["figures"][2 * index + column] is not None),
                            key=lambda entry: entry["figures"][2 * index + column], reverse=True)
            text.append("")
            text.append(f"{title} at {corner}:")
            for entry in ranked[:worst_count]:
                text.append(f"  {figure(entry['figures'][2 * index + column]):>7} ps  {entry['bus']} "
                            f"({entry['launch']} to {entry['capture']})")

    passed = sum(entry["verdict"] == "PASS" for entry in table)
    text.append("")
    text.append(f"{passed} of {len(table)} buses within both limits at every corner")
    return text


def main():
    parser = argparse.ArgumentParser(description="Table and summary of the Gray bus crossings over corners")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=FILE",
                        help="a corner's data file from crossings.tcl, in table order")
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--delay-ps", type=float, required=True)
    parser.add_argument("--buses", type=int, required=True, help="number of Gray buses expected")
    parser.add_argument("--worst", type=int, default=3, help="buses listed per corner and figure")
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    corners = []
    data = {}
    for item in args.corner:
        corner, _, path = item.partition("=")
        if not corner or not path or corner in data:
            sys.exit(f"bad --corner {item}")
        corners.append(corner)
        data[corner] = read_corner(corner, path)

    table = build(corners, data, args.skew_ps, args.delay_ps)
    write_table(args.table, corners, table, args.skew_ps, args.delay_ps)
    if len(table) != args.buses:
        miss(f"{len(table)} buses in the table, expected {args.buses}")

    text = summary(corners, table, args.skew_ps, args.delay_ps, args.worst)
    text += [f"MISS  {item}" for item in misses]
    text.append(f"CROSSING REPORT FAILED: {len(misses)} misses" if misses else "CROSSING REPORT PASSED")
    pathlib.Path(args.summary).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(1 if misses else 0)


main()
