"""Summary of the flow's static drop estimate (flow/lib/ir_estimate.tcl): per supply net, the
three instances with the largest drop and the largest drop inside each box given, and a map of
the largest drop in each 10 um square. It judges nothing; it fails only when an input cannot be
read or holds no instance."""
import argparse
import csv
import pathlib
import sys

SUPPLY = 0.7


def drops(path, net):
    worst = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = SUPPLY - voltage if net == "VDD" else voltage
            spot = (drop, float(row["X location"]), float(row["Y location"]))
            name = row["Instance"]
            if name not in worst or spot > worst[name]:
                worst[name] = spot
    if not worst:
        raise ValueError(f"{path}: no instance")
    return worst


def show(drop):
    return f"{drop * 1000:.2f} mV ({drop / SUPPLY * 100:.3f}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="FHR_IR_OUT of the estimate")
    parser.add_argument("--box", action="append", default=[], metavar="NAME:X0,Y0,X1,Y1",
                        help="a region in um whose largest drop is reported")
    parser.add_argument("--map", action="store_true", help="print the 10 um map")
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        try:
            worst = drops(args.folder / f"{net}.csv", net)
        except (OSError, ValueError, KeyError) as error:
            print(f"ir estimate: {error}", file=sys.stderr)
            return 1
        ranked = sorted(worst.items(), key=lambda item: -item[1][0])
        for name, (drop, x, y) in ranked[:3]:
            print(f"{net} {show(drop)} at {name} ({x:.1f}, {y:.1f})")
        for box in args.box:
            label, _, corners = box.partition(":")
            x0, y0, x1, y1 = (float(value) for value in corners.split(","))
            inside = [spot for spot in worst.values() if x0 <= spot[1] <= x1 and y0 <= spot[2] <= y1]
            if not inside:
                print(f"ir estimate: box {label} holds no instance", file=sys.stderr)
                return 1
            drop, x, y = max(inside)
            print(f"{net} {label}: {show(drop)} at ({x:.1f}, {y:.1f}), {len(inside)} instances")
        if args.map:
            cells = {}
            for drop, x, y in worst.values():
                key = (int(x // 10), int(y // 10))
                cells[key] = max(cells.get(key, 0.0), drop)
            columns = max(key[0] for key in cells) + 1
            rows = max(key[1] for key in cells) + 1
            print(f"{net} largest drop in mV by 10 um square, y down the side, x along the top")
            print("     " + "".join(f"{i * 10:>4}" for i in range(columns)))
            for j in range(rows - 1, -1, -1):
                print(f"{j * 10:>4} " + "".join(
                    f"{cells[(i, j)] * 1000:4.0f}" if (i, j) in cells else "   ." for i in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
