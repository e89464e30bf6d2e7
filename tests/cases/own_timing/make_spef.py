#!/usr/bin/env python3
from pathlib import Path

HERE = Path(__file__).resolve().parent

DFF = "DFFHQNx1_ASAP7_75t_L"
BUF = "BUFx2_ASAP7_75t_L"

# Net: driver, loads. A driver or load is "port NAME" or "INSTANCE PIN CELL".
PART_NETS = {
    "clk_a": ("port clk_a", ["cka_root A " + BUF]),
    "clk_b": ("port clk_b", ["ckb_root A " + BUF]),
    "d_in": ("port d_in", [r"u_fifo.wr_gray\[0\]\$_DFF_P_ D " + DFF,
                           r"u_fifo.wr_gray\[1\]\$_DFF_P_ D " + DFF]),
    "cka": ("cka_root Y " + BUF, [r"u_fifo.wr_gray\[0\]\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.wr_gray\[1\]\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.g_rd_gray_sync\[0\].u_sync.meta\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.g_rd_gray_sync\[1\].u_sync.meta\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.rd_seen\[0\]\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.rd_seen\[1\]\$_DFF_P_ CLK " + DFF]),
    "ckb": ("ckb_root Y " + BUF, [r"u_fifo.g_wr_gray_sync\[0\].u_sync.meta\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.g_wr_gray_sync\[1\].u_sync.meta\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.rd_gray\[0\]\$_DFF_P_ CLK " + DFF,
                                  r"u_fifo.rd_gray\[1\]\$_DFF_P_ CLK " + DFF]),
    "g0": (r"u_fifo.wr_gray\[0\]\$_DFF_P_ QN " + DFF,
           [r"u_fifo.g_wr_gray_sync\[0\].u_sync.meta\$_DFF_P_ D " + DFF]),
    "g1": (r"u_fifo.wr_gray\[1\]\$_DFF_P_ QN " + DFF,
           [r"u_fifo.g_wr_gray_sync\[1\].u_sync.meta\$_DFF_P_ D " + DFF]),
    "m0": (r"u_fifo.g_wr_gray_sync\[0\].u_sync.meta\$_DFF_P_ QN " + DFF,
           [r"u_fifo.rd_gray\[0\]\$_DFF_P_ D " + DFF]),
    "m1": (r"u_fifo.g_wr_gray_sync\[1\].u_sync.meta\$_DFF_P_ QN " + DFF,
           [r"u_fifo.rd_gray\[1\]\$_DFF_P_ D " + DFF]),
    "r0": (r"u_fifo.rd_gray\[0\]\$_DFF_P_ QN " + DFF,
           [r"u_fifo.g_rd_gray_sync\[0\].u_sync.meta\$_DFF_P_ D " + DFF,
            "out_buffer A " + BUF]),
    "r1": (r"u_fifo.rd_gray\[1\]\$_DFF_P_ QN " + DFF,
           [r"u_fifo.g_rd_gray_sync\[1\].u_sync.meta\$_DFF_P_ D " + DFF]),
    "s0": (r"u_fifo.g_rd_gray_sync\[0\].u_sync.meta\$_DFF_P_ QN " + DFF,
           [r"u_fifo.rd_seen\[0\]\$_DFF_P_ D " + DFF]),
    "s1": (r"u_fifo.g_rd_gray_sync\[1\].u_sync.meta\$_DFF_P_ QN " + DFF,
           [r"u_fifo.rd_seen\[1\]\$_DFF_P_ D " + DFF]),
    "q_out": ("out_buffer Y " + BUF, ["port q_out"]),
}

TOP_NETS = {
    "clk_b": ("port clk_b", ["ckb_top A " + BUF]),
    "ckb": ("ckb_top Y " + BUF, ["u_part0 clk_b", "u_part1 clk_b",
                                 r"out_reg\[0\]\$_DFF_P_ CLK " + DFF,
                                 r"out_reg\[1\]\$_DFF_P_ CLK " + DFF,
                                 r"u_top_fifo.wr_gray\[0\]\$_DFF_P_ CLK " + DFF,
                                 r"u_top_fifo.wr_gray\[1\]\$_DFF_P_ CLK " + DFF]),
    "clk_a0": ("port clk_a0", ["u_part0 clk_a",
                               r"u_top_fifo.g_wr_gray_sync\[0\].u_sync.meta\$_DFF_P_ CLK " + DFF,
                               r"u_top_fifo.g_wr_gray_sync\[1\].u_sync.meta\$_DFF_P_ CLK " + DFF]),
    "clk_a1": ("port clk_a1", ["u_part1 clk_a"]),
    "d_in": ("port d_in", ["u_part0 d_in", "u_part1 d_in",
                           r"u_top_fifo.wr_gray\[0\]\$_DFF_P_ D " + DFF,
                           r"u_top_fifo.wr_gray\[1\]\$_DFF_P_ D " + DFF]),
    "p0": ("u_part0 q_out", [r"out_reg\[0\]\$_DFF_P_ D " + DFF]),
    "p1": ("u_part1 q_out", [r"out_reg\[1\]\$_DFF_P_ D " + DFF]),
    "t0": (r"u_top_fifo.wr_gray\[0\]\$_DFF_P_ QN " + DFF,
           [r"u_top_fifo.g_wr_gray_sync\[0\].u_sync.meta\$_DFF_P_ D " + DFF]),
    "t1": (r"u_top_fifo.wr_gray\[1\]\$_DFF_P_ QN " + DFF,
           [r"u_top_fifo.g_wr_gray_sync\[1\].u_sync.meta\$_DFF_P_ D " + DFF]),
    "q_out0": (r"out_reg\[0\]\$_DFF_P_ QN " + DFF, ["port q_out0"]),
    "q_out1": (r"out_reg\[1\]\$_DFF_P_ QN " + DFF, ["port q_out1"]),
}

# The bad partition gives one write pointer bit (g1) and one clk_a branch a long, loaded wire
# (kohm and fF, before the load named), so that the crossing, skew and setup checks each miss.
BAD_BRANCHES = {
    "g1": (r"u_fifo.g_wr_gray_sync\[1\].u_sync.meta\$_DFF_P_", 25.0, 60.0),
    "cka": (r"u_fifo.rd_seen\[1\]\$_DFF_P_", 8.0, 20.0),
}

WIRE_RES = 0.02
WIRE_CAP = 0.5


def node(end):
    words = end.split()
    if words[0] == "port":
        return words[1]
    return f"{words[0]}:{words[1]}"


def connection(end, direction):
    words = end.split()
    if words[0] == "port":
        return f"*P {words[1]} {direction}"
    if len(words) == 2:
        # pin of a hierarchical instance, written as a port of the partition
        return f"*I {words[0]}:{words[1]} {direction}"
    return f"*I {words[0]}:{words[1]} {direction} *D {words[2]}"


def write(path, design, nets, ports, branches):
    lines = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{design}"',
        '*DATE ""',
        '*VENDOR ""',
        f'*PROGRAM "{Path(__file__).name}"',
        '*VERSION "1.0"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 PS",
        "*C_UNIT 1 FF",
        "*R_UNIT 1 KOHM",
        "*L_UNIT 1 HENRY",
        "",
        "// Generated by make_spef.py in this folder.",
        "",
        "*PORTS",
    ]
    lines += [f"{name} {direction}" for name, direction in ports]
    lines.append("")
    for net, (driver, loads) in nets.items():
        caps = [(f"{net}:0", WIRE_CAP)]
        resistors = [(node(driver), f"{net}:0", WIRE_RES)]
        for load in loads:
            branch = branches.get(net)
            if branch and load.split()[0] == branch[0]:
                caps.append((f"{net}:1", branch[2]))
                resistors.append((f"{net}:0", f"{net}:1", branch[1]))
                resistors.append((f"{net}:1", node(load), WIRE_RES))
            else:
                resistors.append((f"{net}:0", node(load), WIRE_RES))
        total = sum(cap for _, cap in caps)
        lines.append(f"*D_NET {net} {total:g}")
        lines.append("*CONN")
        driver_is_port = driver.split()[0] == "port"
        lines.append(connection(driver, "I" if driver_is_port else "O"))
        for load in loads:
            lines.append(connection(load, "O" if load.split()[0] == "port" else "I"))
        lines.append("*CAP")
        lines += [f"{index} {name} {cap:g}" for index, (name, cap) in enumerate(caps, 1)]
        lines.append("*RES")
        lines += [f"{index} {a} {b} {res:g}" for index, (a, b, res) in enumerate(resistors, 1)]
        lines.append("*END")
        lines.append("")
    path.write_text("\n".join(lines))


PART_PORTS = [("clk_a", "I"), ("clk_b", "I"), ("d_in", "I"), ("q_out", "O")]
TOP_PORTS = [("clk_a0", "I"), ("clk_a1", "I"), ("clk_b", "I"), ("d_in", "I"),
             ("q_out0", "O"), ("q_out1", "O")]

write(HERE / "case_part.spef", "case_part", PART_NETS, PART_PORTS, {})
write(HERE / "case_part_bad.spef", "case_part", PART_NETS, PART_PORTS, BAD_BRANCHES)
write(HERE / "case_top.spef", "case_top", TOP_NETS, TOP_PORTS, {})
