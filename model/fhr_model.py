#!/usr/bin/env python3

import argparse
import os
import sys
import zlib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")
GENERATOR = "python3 model/fhr_model.py"

# GRID AND FRAME CONSTANTS
PRBS_PER_SYMBOL = 106
ELEMENTS_PER_PRB = 12
ELEMENTS_PER_SYMBOL = PRBS_PER_SYMBOL * ELEMENTS_PER_PRB
ANTENNAS = 4
PRB_BYTES = 28
MIN_FRAME = 64
ETHERTYPE_VLAN = 0x8100
ETHERTYPE_ECPRI = 0xAEFE
UD_COMP_HDR = 0x91                      # iqWidth 9, compMeth 1 (BFP)

# REGISTER MAP
REG_DEST_MAC_HI = 0x004
REG_DEST_MAC_LO = 0x005
REG_SRC_MAC_HI = 0x006
REG_SRC_MAC_LO = 0x007
REG_FRAMES = 0x040
REG_FCS_ERRORS = 0x041
REG_FRAMES_LOCAL = 0x042
REG_SECTIONS_LATE = 0x043
REG_WRITES_DROPPED = 0x044
REG_FRAMES_CUT = 0x049
REG_SYMBOLS_MUTED = 0x04A
REG_EAXC_BASE = 0x100
REG_END = 0xFFF
TABLE_ENTRIES = 16

# 64B/66B CODES
SYNC_DATA = 0b10
SYNC_CONTROL = 0b01
TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_TERMINATE = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
CONTROL_IDLE = 0x00
CONTROL_ERROR = 0x1E
PREAMBLE = bytes([0x55] * 6 + [0xD5])
SCRAMBLER_MASK = (1 << 58) - 1


# CRC-32

def _crc_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table()
CRC_RESIDUE = 0x2144DF1C                # CRC-32 of a frame with its own FCS appended


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = CRC_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def fcs_bytes(body):
    return crc32(body).to_bytes(4, "little")


def fcs_good(frame):
    return crc32(frame) == CRC_RESIDUE


# SCRAMBLER

def scramble_bits(bits, state=0):
    out = []
    for bit in bits:
        value = bit ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
        state = ((state << 1) | value) & SCRAMBLER_MASK
        out.append(value)
    return out, state


def descramble_bits(bits, state=0):
    out = []
    for bit in bits:
        out.append(bit ^ ((state >> 38) & 1) ^ ((state >> 57) & 1))
        state = ((state << 1) | bit) & SCRAMBLER_MASK
    return out, state


def _payload_bits(block):
    return [(block >> (2 + i)) & 1 for i in range(64)]


def _with_payload(block, bits):
    payload = 0
    for i, bit in enumerate(bits):
        payload |= bit << i
    return (payload << 2) | (block & 3)


def scramble_blocks(blocks, state=0):
    out = []
    for block in blocks:
        bits, state = scramble_bits(_payload_bits(block), state)
        out.append(_with_payload(block, bits))
    return out, state


def descramble_blocks(blocks, state=0):
    out = []
    for block in blocks:
        bits, state = descramble_bits(_payload_bits(block), state)
        out.append(_with_payload(block, bits))
    return out, state


# 64B/66B BLOCKS

def make_block(sync, payload):
    value = 0
    for k, byte in enumerate(payload):
        value |= byte << (8 * k)
    return (value << 2) | sync


def block_sync(block):
    return block & 3


def block_bytes(block):
    return [(block >> (2 + 8 * k)) & 0xFF for k in range(8)]


def control_block(character):
    characters = 0
    for i in range(8):
        characters |= character << (7 * i)
    payload = [TYPE_IDLE] + [(characters >> (8 * k)) & 0xFF for k in range(7)]
    return make_block(SYNC_CONTROL, payload)


IDLE_BLOCK = control_block(CONTROL_IDLE)
ERROR_BLOCK = control_block(CONTROL_ERROR)


def encode_frame(frame):
    blocks = [make_block(SYNC_CONTROL, [TYPE_START] + list(PREAMBLE))]
    whole = len(frame) - len(frame) % 8
    for offset in range(0, whole, 8):
        blocks.append(make_block(SYNC_DATA, frame[offset:offset + 8]))
    tail = list(frame[whole:])
    blocks.append(make_block(SYNC_CONTROL, [TYPE_TERMINATE[len(tail)]] + tail + [0] * (7 - len(tail))))
    return blocks


def encode_stream(frames, gap=2):
    blocks = [IDLE_BLOCK] * gap
    for frame in frames:
        blocks += encode_frame(frame)
        blocks += [IDLE_BLOCK] * gap
    return blocks


def decode_stream(blocks):
    """Return (bytes, ended_with_error) for every frame in an unscrambled block stream."""
    frames = []
    current = None
    for block in blocks:
        payload = block_bytes(block)
        if block_sync(block) == SYNC_DATA:
            if current is not None:
                current += payload
            continue
        kind = payload[0]
        if kind == TYPE_START:
            current = []
        elif kind in TYPE_TERMINATE and current is not None:
            frames.append((bytes(current + payload[1:1 + TYPE_TERMINATE.index(kind)]), False))
            current = None
        elif current is not None:
            frames.append((bytes(current), True))
            current = None
    return frames


# REGISTERS

class Config:
    def __init__(self, dest_mac, src_mac, entries):
        self.dest_mac = dest_mac
        self.src_mac = src_mac
        self.entries = entries          # list of 16 dicts: valid, match, local, antenna, forward

    def writes(self):
        regs = [
            (REG_DEST_MAC_HI, self.dest_mac >> 32),
            (REG_DEST_MAC_LO, self.dest_mac & 0xFFFFFFFF),
            (REG_SRC_MAC_HI, self.src_mac >> 32),
            (REG_SRC_MAC_LO, self.src_mac & 0xFFFFFFFF),
        ]
        for index, entry in enumerate(self.entries):
            match_word = (entry["valid"] << 31) | entry["match"]
            action_word = (entry["local"] << 31) | (entry["antenna"] << 16) | entry["forward"]
            if match_word or action_word:
                regs.append((REG_EAXC_BASE + 2 * index, match_word))
                regs.append((REG_EAXC_BASE + 2 * index + 1, action_word))
        return regs

    def lookup(self, eaxc):
        for entry in self.entries:
            if entry["valid"] and entry["match"] == eaxc:
                return entry
        return None


def table_entry(valid=0, match=0, local=0, antenna=0, forward=0):
    return {"valid": valid, "match": match, "local": local, "antenna": antenna, "forward": forward}


# FRAME PARSE

def parse_header(frame):
    """Return (eaxc_offset, sections_offset, payload_end) of an eCPRI IQ-data frame, else None."""
    offset = 12
    if len(frame) < offset + 2:
        return None
    ethertype = int.from_bytes(frame[offset:offset + 2], "big")
    if ethertype == ETHERTYPE_VLAN:
        offset += 4
        ethertype = int.from_bytes(frame[offset:offset + 2], "big")
    if ethertype != ETHERTYPE_ECPRI:
        return None
    ecpri = offset + 2
    if len(frame) < ecpri + 12 + 4:
        return None
    if frame[ecpri] & 0xF1 != 0x10 or frame[ecpri + 1] != 0:
        return None
    payload_size = int.from_bytes(frame[ecpri + 2:ecpri + 4], "big")
    payload_end = min(ecpri + 4 + payload_size, len(frame) - 4)
    return ecpri + 4, ecpri + 12, payload_end


def parse_sections(frame, start, end):
    sections = []
    offset = start
    while offset + 6 <= end:
        word = int.from_bytes(frame[offset:offset + 3], "big")
        requested = frame[offset + 3] or PRBS_PER_SYMBOL
        data = offset + 6

        # A section that runs past the payload end keeps only its whole PRBs before it
        num_prb = min(requested, (end - data) // PRB_BYTES)
        length = num_prb * PRB_BYTES
        sections.append({
            "section_id": word >> 12,
            "start_prb": word & 0x3FF,
            "num_prb": num_prb,
            "data": bytes(frame[data:data + length]),
        })
        offset = data + length
        if num_prb < requested:
            break
    return sections


# DECOMPRESSION

def saturate16(value):
    return max(-32768, min(32767, value))


def sign_extend9(value):
    return value - 512 if value & 0x100 else value


def decompress_prb(prb):
    """Return 12 (I, Q) pairs of one 28-byte BFP PRB."""
    exponent = prb[0] & 0x0F
    bits = int.from_bytes(prb[1:28], "big")
    mantissas = [(bits >> (9 * (23 - i))) & 0x1FF for i in range(24)]
    values = [saturate16(sign_extend9(m) << exponent) for m in mantissas]
    return [(values[2 * k], values[2 * k + 1]) for k in range(ELEMENTS_PER_PRB)]


def compress_prb(exponent, mantissas):
    bits = 0
    for m in mantissas:
        bits = (bits << 9) | (m & 0x1FF)
    return bytes([exponent & 0x0F]) + bits.to_bytes(27, "big")


def grid_word(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


# RELAY

def relay_frame(frame, config, grid):
    """Relay one received frame (with FCS). Return (south bytes, fcs_ok, local).

    Local sections of a frame with a good FCS are written into grid[antenna].
    """
    good = fcs_good(frame) and len(frame) >= MIN_FRAME
    body = bytearray(frame[:-4])
    body[0:6] = config.dest_mac.to_bytes(6, "big")
    body[6:12] = config.src_mac.to_bytes(6, "big")
    local = False
    header = parse_header(frame)
    if header is not None:
        eaxc_offset, sections_offset, payload_end = header
        entry = config.lookup(int.from_bytes(frame[eaxc_offset:eaxc_offset + 2], "big"))
        if entry is not None:
            body[eaxc_offset:eaxc_offset + 2] = entry["forward"].to_bytes(2, "big")
            if entry["local"]:
                local = True
                sections = parse_sections(frame, sections_offset, payload_end)
                if good:
                    for section in sections:
                        write_section(grid[entry["antenna"]], section)
    fcs = crc32(body)
    if not good:
        fcs ^= 0xFFFFFFFF
    return bytes(body) + fcs.to_bytes(4, "little"), good, local


def write_section(grid, section):
    for p in range(section["num_prb"]):
        prb = section["start_prb"] + p
        if prb >= PRBS_PER_SYMBOL:
            continue
        elements = decompress_prb(section["data"][PRB_BYTES * p:PRB_BYTES * (p + 1)])
        for k, (i_value, q_value) in enumerate(elements):
            grid[ELEMENTS_PER_PRB * prb + k] = grid_word(i_value, q_value)


def empty_grid():
    return [[0] * ELEMENTS_PER_SYMBOL for _ in range(ANTENNAS)]


def relay_blocks(blocks, config):
    """Block-level relay of an unscrambled stream: idles pass, frames are rewritten.

    A frame with a bad FCS leaves with its inverted FCS and an error block in place of its terminate block.
    """
    out = []
    current = None
    grid = empty_grid()
    for block in blocks:
        payload = block_bytes(block)
        if current is None:
            out.append(block)
            if block_sync(block) == SYNC_CONTROL and payload[0] == TYPE_START:
                current = []
            continue
        if block_sync(block) == SYNC_DATA:
            current += payload
            continue
        if payload[0] in TYPE_TERMINATE:
            frame = bytes(current + payload[1:1 + TYPE_TERMINATE.index(payload[0])])
            south, good, _ = relay_frame(frame, config, grid)
            encoded = encode_frame(south)[1:]
            if not good:
                encoded[-1] = ERROR_BLOCK
            out += encoded
        else:
            whole = len(current) - len(current) % 8
            out += [make_block(SYNC_DATA, current[k:k + 8]) for k in range(0, whole, 8)]
            out.append(ERROR_BLOCK)
        current = None
    return out


# TEST CASE

class Xorshift:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x

    def below(self, limit):
        return self.next() % limit

    def data(self, count):
        return bytes(self.next() & 0xFF for _ in range(count))


def application_header(frame_id, subframe, slot, symbol):
    first = (1 << 7) | (1 << 4)         # downlink, payloadVersion 1, filterIndex 0
    return bytes([first, frame_id, (subframe << 4) | (slot >> 2), ((slot & 3) << 6) | symbol])


def oran_frame(rng, eaxc, sections, vlan=None, seqid=0, symbol=3, bad_fcs=False):
    """Build a received eCPRI IQ-data frame. sections: list of (start_prb, num_prb_field, exponents)."""
    body = bytearray(rng.data(12))
    body[0] &= 0xFE
    body[6] &= 0xFE
    if vlan is not None:
        body += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    body += ETHERTYPE_ECPRI.to_bytes(2, "big")
    payload = bytearray(eaxc.to_bytes(2, "big") + seqid.to_bytes(2, "big"))
    payload += application_header(frame_id=0x21, subframe=0, slot=1, symbol=symbol)
    for index, (start_prb, num_field, exponents) in enumerate(sections):
        section_id = 0x100 + index
        payload += ((section_id << 12) | start_prb).to_bytes(3, "big")
        payload += bytes([num_field, UD_COMP_HDR, 0])
        num_prb = num_field or PRBS_PER_SYMBOL
        for p in range(num_prb):
            mantissas = [rng.below(512) for _ in range(24)]
            if p == 0:
                mantissas[0] = 0x0FF
                mantissas[1] = 0x100
            payload += compress_prb(exponents[p % len(exponents)], mantissas)
    body += bytes([0x10, 0x00]) + len(payload).to_bytes(2, "big") + payload
    fcs = crc32(body)
    if bad_fcs:
        fcs ^= 0x00010000
    return bytes(body) + fcs.to_bytes(4, "little")


def plain_frame(rng, ethertype, length, vlan=None):
    body = bytearray(rng.data(12))
    if vlan is not None:
        body += ETHERTYPE_VLAN.to_bytes(2, "big") + vlan.to_bytes(2, "big")
    body += ethertype.to_bytes(2, "big")
    body += rng.data(length - 4 - len(body))
    return bytes(body) + fcs_bytes(body)


def directed_case():
    entries = [table_entry() for _ in range(TABLE_ENTRIES)]
    entries[0] = table_entry(1, 0x0100, 1, 0, 0x0A00)
    entries[1] = table_entry(1, 0x0101, 1, 1, 0x0A01)
    entries[2] = table_entry(1, 0x0203, 1, 2, 0x0B02)
    entries[3] = table_entry(1, 0x0103, 1, 3, 0x0A03)
    entries[4] = table_entry(1, 0x0300, 0, 0, 0x0C00)
    entries[5] = table_entry(0, 0x0400, 1, 1, 0x0D00)
    entries[9] = table_entry(1, 0x0203, 0, 3, 0x0E09)
    entries[15] = table_entry(1, 0xFFFF, 0, 0, 0x1234)
    config = Config(0x020A0B0C0D0E, 0x0211223344F5, entries)

    rng = Xorshift(0x5EED1234)
    frames = [
        oran_frame(rng, 0x0100, [(0, 3, [0, 1, 2]), (10, 2, [4, 5])], vlan=0x6005, seqid=1),
        oran_frame(rng, 0x0101, [(20, 1, [3]), (40, 4, [8, 9, 12, 15]), (100, 6, [0, 7, 10])], seqid=2),
        plain_frame(rng, 0x0800, 100),
        oran_frame(rng, 0x0400, [(50, 2, [1])], seqid=3),
        oran_frame(rng, 0x0103, [(0, 0, [6, 7, 8, 9, 11, 13])], vlan=0x2064, seqid=4),
        oran_frame(rng, 0x0300, [(5, 2, [2])], vlan=0x0001, seqid=5),
        oran_frame(rng, 0x0300, [(7, 1, [3])], seqid=6, bad_fcs=True),
        oran_frame(rng, 0x0203, [(60, 2, [9]), (63, 1, [14]), (90, 3, [0, 8])], seqid=7),
        oran_frame(rng, 0x0555, [(0, 1, [2])], vlan=0x0FFE, seqid=8),
        oran_frame(rng, 0xFFFF, [(30, 1, [5])], seqid=9),
        plain_frame(rng, 0x88F7, 72, vlan=0x0123),
        oran_frame(rng, 0x0100, [(80, 1, [15]), (82, 2, [11])], seqid=10),
    ]
    return config, frames


def run_case(config, frames):
    grid = empty_grid()
    south = []
    counters = {REG_FRAMES: 0, REG_FCS_ERRORS: 0, REG_FRAMES_LOCAL: 0, REG_SECTIONS_LATE: 0,
                REG_WRITES_DROPPED: 0, REG_FRAMES_CUT: 0, REG_SYMBOLS_MUTED: 0}
    for frame in frames:
        out, good, local = relay_frame(frame, config, grid)
        south.append(out)
        counters[REG_FRAMES] += 1
        counters[REG_FCS_ERRORS] += 0 if good else 1
        counters[REG_FRAMES_LOCAL] += 1 if local else 0
    return south, grid, counters


# FILE WRITERS

def header_line():
    return "// Generated by %s; do not edit.\n" % GENERATOR


def regs_text(pairs):
    lines = [header_line()]
    lines += ["%03X %08X\n" % (address, data) for address, data in pairs]
    lines.append("%03X %08X\n" % (REG_END, 0))
    return "".join(lines)


def frames_text(frames):
    lines = [header_line()]
    for frame in frames:
        lines.append("%02X\n%02X\n" % (len(frame) >> 8, len(frame) & 0xFF))
        lines += ["%02X\n" % byte for byte in frame]
    lines.append("00\n00\n")
    return "".join(lines)


def grid_text(grid):
    lines = [header_line()]
    for antenna in grid:
        lines += ["%08X\n" % element for element in antenna]
    return "".join(lines)


def case_files():
    config, frames = directed_case()
    south, grid, counters = run_case(config, frames)
    return {
        "model_regs.hex": regs_text(config.writes()),
        "model_frames_in.hex": frames_text(frames),
        "model_frames_out.hex": frames_text(south),
        "model_grid.hex": grid_text(grid),
        "model_counters.hex": regs_text(sorted(counters.items())),
    }


# SELF-TESTS

def self_test():
    failures = []

    def expect(name, condition):
        if not condition:
            failures.append(name)

    # crc
    expect("crc32 check value", crc32(b"123456789") == 0xCBF43926)
    body = b"123456789"
    expect("crc32 residue", crc32(body + fcs_bytes(body)) == CRC_RESIDUE)
    sample = Xorshift(11).data(1500)
    expect("crc32 against zlib", crc32(sample) == zlib.crc32(sample))

    # scrambler impulse response
    impulse = [1] + [0] * 119
    scrambled, _ = scramble_bits(impulse)
    ones = [t for t, bit in enumerate(scrambled) if bit]
    expect("scrambler impulse", ones == [0, 39, 58, 78, 116, 117])
    plain, _ = descramble_bits(scrambled)
    expect("descrambler impulse", plain == impulse)

    # descrambler locks from any state after 58 bits
    rng = Xorshift(7)
    data = [rng.next() & 1 for _ in range(400)]
    line, _ = scramble_bits(data, 0x123456789ABCDE & SCRAMBLER_MASK)
    recovered, _ = descramble_bits(line, 0)
    expect("descrambler self-sync", recovered[58:] == data[58:])

    # block codes
    expect("idle block", IDLE_BLOCK == (TYPE_IDLE << 2) | SYNC_CONTROL)
    expect("error block", block_bytes(ERROR_BLOCK) == [0x1E, 0x1E, 0x8F, 0xC7, 0xE3, 0xF1, 0x78, 0x3C])

    # decompression and saturation
    expect("saturate positive", decompress_prb(compress_prb(8, [255] * 24))[0] == (32767, 32767))
    expect("saturate negative", decompress_prb(compress_prb(9, [256] * 24))[0] == (-32768, -32768))
    expect("no saturation at -256 << 7", decompress_prb(compress_prb(7, [256] * 24))[0] == (-32768, -32768))
    expect("largest unsaturated", decompress_prb(compress_prb(7, [255] * 24))[0] == (32640, 32640))
    expect("one << 15", decompress_prb(compress_prb(15, [1, 511] * 12))[0] == (32767, -32768))
    expect("mantissa order", decompress_prb(compress_prb(0, list(range(24))))[11] == (22, 23))
    expect("grid word", grid_word(-1, 2) == 0x0002FFFF)

    # block-level relay agrees with the byte-level relay
    config, frames = directed_case()
    south, _, _ = run_case(config, frames)
    line, _ = scramble_blocks(encode_stream(frames), 0x2A5A5A5A5A5A5A5)
    received, _ = descramble_blocks(line, 0)
    received = [IDLE_BLOCK] + received[1:]
    decoded = decode_stream(relay_blocks(received, config))
    expect("block relay frames", [frame for frame, _ in decoded] == [
        frame if fcs_good(frame) else frame[:len(frame) - len(frame) % 8] for frame in south])
    expect("block relay error ends", [error for _, error in decoded] == [not fcs_good(frame) for frame in south])
    expect("bad frame fits data blocks", all(len(f) % 8 == 0 for f in frames if not fcs_good(f)))
    return failures


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="barbuda-fhr reference model and directed vectors")
    parser.add_argument("--check", action="store_true", help="compare the vector files with the model and fail on a difference")
    parser.add_argument("--dir", default=CASES, help="folder holding the vector files (default tests/cases)")
    parser.add_argument("--self-test", action="store_true", help="run the self-tests only")
    args = parser.parse_args()

    failures = self_test()
    for name in failures:
        print("SELF-TEST FAIL: %s" % name)
    if failures or args.self_test:
        print("self-tests: %d failed" % len(failures))
        return 1 if failures else 0

    files = case_files()
    if args.check:
        stale = []
        for name, text in files.items():
            path = os.path.join(args.dir, name)
            if not os.path.exists(path):
                stale.append("%s: missing" % name)
                continue
            with open(path) as handle:
                committed = handle.read()
            if committed != text:
                lines = committed.splitlines()
                expected = text.splitlines()
                first = next((i for i, (a, b) in enumerate(zip(lines, expected)) if a != b), min(len(lines), len(expected)))
                stale.append("%s: differs from the model at line %d" % (name, first + 1))
        for line in stale:
            print("CHECK FAIL: %s" % line)
        print("check: %d of %d files differ" % (len(stale), len(files)))
        return 1 if stale else 0

    os.makedirs(args.dir, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(args.dir, name), "w") as handle:
            handle.write(text)
    print("wrote %d files to %s" % (len(files), args.dir))
    return 0


if __name__ == "__main__":
    sys.exit(main())
