import argparse
import hashlib
import json
import os
import pathlib
import re
import sys

import odb

# The floorplan puts every partition's west edge within 2 um of the die edge, and each west port
# level with its partition pin, so the top's wire is one straight run across that strip
# (about 1 um). 3 um leaves room for a short jog. A longer wire is a detour whose load and delay
# fall between the partition's port budget and the SerDes, where no port buffer check sees it.
MAX_WIRE_UM = 3.0

# tx_clk feeds the top's clock tree, and tx_rst_n and rx_rst0_n to rx_rst3_n the top's reset
# synchronizers (the consumer resets that the register file watches), so these meet the top's
# own cells through port buffers and are left to the sign-off command.
TOP_FED = ("tx_clk", "tx_rst_n", "rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n")

# Lane N's ports (rx_data2[7], rx_rst2_n, rx_clk2) meet the pins of u_laneN without the lane digit
LANE_PORT = re.compile(r"^([a-z_]+?)(\d+)(_n)?(\[\d+\])?$")
PARTITION_INSTANCE = "u_lane{}"

lines = []
misses = []


def say(text, show=True):
    lines.append(text)
    if show:
        print(text)


def judge(good, text, show=True):
    if good:
        say(f"PASS  {text}", show)
    else:
        misses.append(text)
        say(f"MISS  {text}")


# DATABASE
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
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db.getChip().getBlock()


# PARTITION SIGN-OFF
def check_partition_report(path, layout):
    report = json.loads(pathlib.Path(path).read_text())
    partition = report.get("top")
    if not partition:
        raise RuntimeError(f"{path} names no top")
    items = [item for item in report.get("checks", {}).get("electrical", {}).get("items", [])
             if item.get("name") == "port_buffers"]
    if len(items) != 1:
        judge(False, f"{partition} port_buffers: {len(items)} items in its sign-off report {path}")
    else:
        judge(items[0].get("status") == "pass",
              f"{partition} port_buffers in its own sign-off run: {items[0].get('status')}, {items[0].get('text')}")
    if layout:
        digest = hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest()
        judge(digest in report.get("inputs", {}).values(),
              f"{partition} sign-off run made on {layout} (sha256 {digest[:12]} among its inputs)")
    return partition


# WEST PORT NETS
def describe(iterm):
    inst = iterm.getInst()
    return f"{inst.getName()}/{iterm.getMTerm().getName()} ({inst.getMaster().getName()})"


def check_port(block, bterm, partition):
    name = bterm.getName()
    net = bterm.getNet()
    if net is None:
        judge(False, f"port {name}: no net")
        return None
    ports = [other.getName() for other in net.getBTerms()]
    pins = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()]
    cells = [iterm for iterm in net.getITerms() if not iterm.getInst().getMaster().isBlock()]
    faults = []
    if len(ports) != 1:
        faults.append(f"{len(ports)} ports ({', '.join(sorted(ports))})")
    if len(pins) != 1:
        faults.append(f"{len(pins)} partition pins")
    if cells:
        faults.append("cells " + ", ".join(describe(iterm) for iterm in cells))

    found = LANE_PORT.match(name)
    if found is None:
        faults.append("no lane number in the port name")
    elif len(pins) == 1:
        base, lane, suffix, bit = found.groups()
        expected = (PARTITION_INSTANCE.format(lane), f"{base}{suffix or ''}{bit or ''}")
        pin = pins[0]
        actual = (pin.getInst().getName(), pin.getMTerm().getName())
        if actual != expected or pin.getInst().getMaster().getName() != partition:
            faults.append(f"meets {describe(pin)}, expected {expected[0]}/{expected[1]} ({partition})")

    wire = net.getWire()
    length = wire.getLength() / block.getDbUnitsPerMicron() if wire is not None else None
    if length is None:
        faults.append("no routed wire")
    elif length > MAX_WIRE_UM:
        faults.append(f"wire {length:.2f} um (at most {MAX_WIRE_UM:g} um)")

    reach = describe(pins[0]) if len(pins) == 1 else "no single partition pin"
    wire_text = f"{length:.2f} um" if length is not None else "unrouted"
    if faults:
        judge(False, f"port {name}: {'; '.join(faults)}")
    else:
        judge(True, f"port {name}: {reach} alone, {wire_text}", show=False)
    return length


def check_ports(block, partition, expected_count):
    die = block.getDieArea()
    west = sorted((bterm for bterm in block.getBTerms() if bterm.getBBox().xMin() <= die.xMin()),
                  key=lambda bterm: bterm.getName())
    judged = 0
    longest = (0.0, None)
    for bterm in west:
        if bterm.getName() in TOP_FED:
            say(f"INFO  port {bterm.getName()}: feeds the top's own cells, not judged here")
            continue
        judged += 1
        length = check_port(block, bterm, partition)
        if length is not None and length > longest[0]:
            longest = (length, bterm.getName())
    judge(judged == expected_count, f"west ports judged: {judged} (expected {expected_count})")
    if longest[1] is not None:
        say(f"INFO  longest west port wire: {longest[0]:.2f} um at {longest[1]} (at most {MAX_WIRE_UM:g} um)")


def main():
    parser = argparse.ArgumentParser(description="West port nets of the top against their partition pins")
    parser.add_argument("--top", required=True, help="barbuda_fhr database (.odb, or .def on the kit's LEFs)")
    parser.add_argument("--lane-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--lane-layout", help="the partition layout that its sign-off run must have read")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF input")
    parser.add_argument("--ports", type=int, required=True, help="number of west ports to judge")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        partition = check_partition_report(args.lane_report, args.lane_layout)
        block = load(args.top, args.lef)
        check_ports(block, partition, args.ports)
    except Exception as error:
        judge(False, f"could not run: {error}")

    verdict = f"PORT NETS FAILED: {len(misses)} misses" if misses else "PORT NETS PASSED"
    say(verdict)
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if misses else 0)


main()
