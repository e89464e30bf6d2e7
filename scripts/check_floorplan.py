"""Holds a placed database and the flow settings to the floorplan and scan targets.

Run under OpenROAD: openroad -python -exit scripts/check_floorplan.py --odb FILE --level fhr_lane
An expected value can be replaced with --expect NAME=VALUE. The exit status is 1 on any miss.
"""

import argparse
import re
import sys

import odb

TARGETS = {
    "fhr_lane": {
        "max_utilization_pct": 58.0,
        "max_routing_layer": "M6",
        "supply_pin_layer": "M6",
        "chains": "0:rx_clk 1:clk_core 2:tx_clk",
    },
    "barbuda_fhr": {
        "max_utilization_pct": 0.0,
        "max_routing_layer": "M7",
        "supply_pin_layer": "",
        "chains": "4:clk_core 5:clk_core 6:clk_core 7:clk_core 12:clk_core 13:clk_smp 14:clk_reg 15:tx_clk",
        "keepout_um": "30 40",
        "lane_edge_um": 2.0,
        "lane_channel_um": 12.0,
    },
}

CLOCK_PATH_CELLS = ("BUF", "INV", "CKINV", "ICG")
FIRST_STAGE = re.compile(r"\.meta\\?\[")

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def passed(text):
    print(f"ok    {text}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# EXPECTED VALUES
def expected(level, overrides):
    values = dict(TARGETS[level])
    for item in overrides:
        name, _, value = item.partition("=")
        if name not in values:
            sys.exit(f"unknown expected value {name}")
        values[name] = type(values[name])(value)
    return values


def config_setting(level, name):
    with open(f"flow/{level}/config.mk") as config:
        for line in config:
            found = re.match(rf"\s*export\s+{name}\s*\??=\s*(\S+)", line)
            if found:
                return found.group(1)
    return None


# UTILIZATION
def check_utilization(block, limit):
    if not limit:
        return
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        box = inst.getBBox()
        overlap = odb.Rect(max(box.xMin(), core.xMin()), max(box.yMin(), core.yMin()),
                           min(box.xMax(), core.xMax()), min(box.yMax(), core.yMax()))
        if overlap.xMax() > overlap.xMin() and overlap.yMax() > overlap.yMin():
            used += overlap.dx() * overlap.dy()
    utilization = 100.0 * used / core_area
    text = f"utilization {utilization:.1f}% of the core (at most {limit:.1f}%)"
    (passed if utilization <= limit else miss)(text)


# PIN SIDES
def pin_edge(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if box.xMin() <= die.xMin():
            return "west", box
        if box.xMax() >= die.xMax():
            return "east", box
        if box.yMax() >= die.yMax():
            return "north", box
        if box.yMin() <= die.yMin():
            return "south", box
        return "inside", box
    return "unplaced", None


def lane_side(name):
    if re.match(r"(rx_clk|rx_rst_n|rx_data|tx_data)", name):
        return "west"
    return "east"


def top_side(name):
    if re.match(r"(rx_clk\d|rx_rst\d_n|rx_data\d|tx_data\d|tx_clk$|tx_rst_n$)", name):
        return "west"
    if name.startswith("m_axis"):
        return "east"
    return "north"


def check_pins(block, level):
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge, _ = pin_edge(block, bterm)
        want = lane_side(name) if level == "fhr_lane" else top_side(name)
        if edge != want:
            wrong.append(f"{name} on {edge}, planned {want}")
    text = f"pin sides ({len(wrong)} wrong)" + (": " + "; ".join(wrong[:5]) if wrong else "")
    (miss if wrong else passed)(text)


# ROUTING LAYERS
def check_layers(block, level, values):
    setting = config_setting(level, "MAX_ROUTING_LAYER")
    want = values["max_routing_layer"]
    text = f"MAX_ROUTING_LAYER {setting} in flow/{level}/config.mk (planned {want})"
    (passed if setting == want else miss)(text)

    tech = block.getTech()
    top = tech.findLayer(want).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    pin_layer = values["supply_pin_layer"]
                    if pin_layer and layer.getName() != pin_layer:
                        high.append(f"{bterm.getName()} on {layer.getName()}")
                elif layer.getRoutingLevel() > top:
                    high.append(f"{bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for box in net.getWire().getGeometry():
            layer = box.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(f"net {net.getName()} on {layer.getName()}")
                break
    text = f"pins and signal wires up to {want} ({len(high)} above or off their layer)"
    (miss if high else passed)(text + (": " + "; ".join(high[:5]) if high else ""))


# SCAN CHAINS
def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not master.startswith(CLOCK_PATH_CELLS):
            return None
        net = inst.findITerm("CLK" if master.startswith("ICG") else "A").getNet()
    return None


# The resizer may put buffers on a chain net and on the scan ports, so both are followed.
def buffered_nets(net):
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y").getNet()
                if output is not None and output not in nets and len(nets) < 64:
                    nets.append(output)
    return nets


def scan_loads(net, pin):
    return [iterm for current in buffered_nets(net) for iterm in current.getITerms()
            if iterm.getMTerm().getName() == pin and iterm.getInst().getMaster().getName().startswith("SDFH")]


# A chain may pass through a partition, from its scan_in pin to the scan_out pin of that bit
def lane_pass(net):
    for current in buffered_nets(net):
        for iterm in current.getITerms():
            inst = iterm.getInst()
            found = re.match(r"scan_in\[(\d+)\]$", iterm.getMTerm().getName())
            if found and inst.isBlock():
                return inst, inst.findITerm(f"scan_out[{found.group(1)}]").getNet()
    return None, None


def reached_ports(net):
    return [bterm for current in buffered_nets(net) for bterm in current.getBTerms()]


def check_chains(block, values):
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFHQNx\d", inst.getMaster().getName())]
    text = f"flops without scan ({len(plain)})"
    (miss if plain else passed)(text + (": " + ", ".join(plain[:3]) if plain else ""))

    on_chain = set()
    for entry in values["chains"].split():
        bit, root = entry.split(":")
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        scan_out = block.findBTerm(f"scan_out[{bit}]")
        if scan_in is None or scan_out is None:
            miss(f"chain {bit}: scan_in or scan_out is missing")
            continue
        net = scan_in.getNet()
        length = 0
        last = None
        wrong_clock = 0
        lanes = []
        while True:
            following = scan_loads(net, "SI")
            if not following:
                lane, lane_out = lane_pass(net)
                if lane is None or lane.getName() in lanes:
                    break
                lanes.append(lane.getName())
                net = lane_out
                continue
            if len(following) != 1:
                break
            inst = following[0].getInst()
            if inst.getName() in on_chain:
                miss(f"chain {bit}: loop at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            if clock_root(inst.findITerm("CLK")) != root:
                wrong_clock += 1
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        ends = scan_out in reached_ports(net)
        if length == 0 or not ends:
            miss(f"chain {bit} ({root}): {length} flops, does not reach scan_out[{bit}]")
        elif wrong_clock:
            miss(f"chain {bit} ({root}): {wrong_clock} of {length} flops on another clock")
        elif FIRST_STAGE.search(last.getName()):
            miss(f"chain {bit} ({root}): ends on synchronizer stage {last.getName()}")
        else:
            through = f" through {', '.join(lanes)}" if lanes else ""
            passed(f"chain {bit} ({root}): {length} flops{through}, one clock, scan_in to scan_out")

    scan = [inst.getName() for inst in block.getInsts()
            if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in on_chain]
    text = f"scan flops on no chain ({len(scan)})"
    (miss if scan else passed)(text + (": " + ", ".join(scan[:3]) if scan else ""))


# TOP: KEEP-OUT, LANES AND MACROS
def check_keepout(block, values):
    dbu = block.getDbUnitsPerMicron()
    width, height = (float(value) for value in values["keepout_um"].split())
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    found = None
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        box_width = (box.xMax() - box.xMin()) / dbu
        box_height = (box.yMax() - box.yMin()) / dbu
        if (box.xMin() == die.xMin() and abs(box_width - width) < 0.01
                and abs(box_height - height) < 0.01 and abs((box.yMin() + box.yMax()) / 2 - middle) < dbu):
            found = box
    if found is None:
        miss(f"keep-out: no {width:g} x {height:g} um blockage at mid-height on the west edge")
        return
    x0, y0, x1, y1 = found.xMin(), found.yMin(), found.xMax(), found.yMax()

    def overlaps(box):
        return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0

    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox())]
    inside += [f"row {row.getName()}" for row in block.getRows() if overlaps(row.getBBox())]
    for net in block.getNets():
        for swire in net.getSWires():
            if any(overlaps(box) for box in swire.getWires()):
                inside.append(f"strap of {net.getName()}")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().xMin() <= x0 and obstruction.getBBox().xMax() >= x1
              and obstruction.getBBox().yMin() <= y0 and obstruction.getBBox().yMax() >= y1}
    open_layers = [layer.getName() for layer in block.getTech().getLayers()
                   if layer.getType() == "ROUTING" and layer.getName() not in layers]
    if open_layers:
        inside.append("no obstruction on " + " ".join(open_layers))
    text = f"keep-out {width:g} x {height:g} um at y {y0 / dbu:.2f} ({len(inside)} faults)"
    (miss if inside else passed)(text + (": " + ", ".join(inside[:5]) if inside else ""))


def check_top_macros(block, values):
    dbu = block.getDbUnitsPerMicron()
    lanes = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fhr_lane"),
                   key=lambda inst: inst.getName())
    if len(lanes) != 4:
        miss(f"{len(lanes)} lane partitions placed, planned 4")
        return
    die = block.getDieArea()
    tops = [lane.getBBox().yMax() for lane in lanes]
    order = tops == sorted(tops, reverse=True)
    edge = max((lane.getBBox().xMin() - die.xMin()) / dbu for lane in lanes)
    gaps = [(lanes[index].getBBox().yMin() - lanes[index + 1].getBBox().yMax()) / dbu for index in (0, 2)]
    text = (f"lanes north to south in order, at most {edge:.2f} um from the west edge, "
            f"channels {gaps[0]:.2f} and {gaps[1]:.2f} um")
    good = order and edge <= values["lane_edge_um"] and max(gaps) <= values["lane_channel_um"] and min(gaps) >= 0
    (passed if good else miss)(text)

    wrong = []
    for inst in block.getInsts():
        name = inst.getName()
        master = inst.getMaster().getName()
        orient = inst.getOrient()
        if master == "fakeram7_256x34" and orient != "R0":
            wrong.append(f"{name} {orient}, planned R0 (pins west)")
        if master == "fakeram_256x128":
            antenna = int(re.search(r"g_antenna\\?\[(\d)", name).group(1))
            want = "MY" if antenna % 2 == 0 else "R0"
            if orient != want:
                wrong.append(f"{name} {orient}, planned {want}")
        if inst.isBlock() and not inst.isFixed():
            wrong.append(f"{name} not fixed")
    text = f"macro orientation ({len(wrong)} wrong)"
    (miss if wrong else passed)(text + (": " + "; ".join(wrong[:4]) if wrong else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=VALUE")
    args = parser.parse_args()
    values = expected(args.level, args.expect)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    check_utilization(block, values["max_utilization_pct"])
    check_pins(block, args.level)
    check_layers(block, args.level, values)
    check_chains(block, values)
    if args.level == "barbuda_fhr":
        check_keepout(block, values)
        check_top_macros(block, values)

    if misses:
        print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
