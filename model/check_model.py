#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_model.py: reference model against lz4 and bitshuffle
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

import lzd_model as model

DTYPES = {1: np.dtype("u1"), 2: np.dtype("<u2"), 4: np.dtype("<u4")}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}".rstrip())


def swapped(shuffle):
    # Planes 0 and 1 traded, to show that the comparisons can fail
    def wrong(raw, size):
        planes = bytearray(shuffle(raw, size))
        length = model.BLOCK_BYTES // (8 * size)
        first = planes[:length]
        planes[:length] = planes[length:2 * length]
        planes[length:2 * length] = first
        return bytes(planes)
    return wrong


def bit_of_plane(planes, size, p, w, i):
    words = model.BLOCK_WORDS // (8 * size)
    a = p * words + w
    word = int.from_bytes(planes[8 * a:8 * a + 8], "little")
    return (word >> i) & 1


def bit_of_element(raw, size, element, p):
    return (raw[element * size + p // 8] >> (p % 8)) & 1


# ============================================================================
# Transform
# ============================================================================

def check_hand_cases(checks, shuffle):
    cases = [
        (1, 0, 0x01, 0 * 1024 + 0, 0x01),
        (1, 9, 0x80, 7 * 1024 + 1, 0x02),
        (2, 197, 0x8000, 15 * 512 + 24, 0x20),
        (2, 4095, 0x0001, 0 * 512 + 511, 0x80),
        (4, 2047, 0x00010000, 16 * 256 + 255, 0x80),
        (4, 64, 0x80000000, 31 * 256 + 8, 0x01),
    ]
    for size, element, value, byte, expected in cases:
        raw = bytearray(model.BLOCK_BYTES)
        raw[element * size:(element + 1) * size] = value.to_bytes(size, "little")
        planes = shuffle(bytes(raw), size)
        others = sum(1 for k, b in enumerate(planes) if b and k != byte)
        checks.expect(f"hand size {size} element {element}",
                      planes[byte] == expected and others == 0,
                      f"byte {byte} is {planes[byte]:#04x}, {others} other bytes set")


def check_definition(checks, shuffle, rng):
    for size in (1, 2, 4):
        raw = rng.integers(0, 256, model.BLOCK_BYTES, dtype=np.uint8).tobytes()
        planes = shuffle(raw, size)
        words = model.BLOCK_WORDS // (8 * size)
        mismatches = 0
        for _ in range(2000):
            p = int(rng.integers(0, 8 * size))
            w = int(rng.integers(0, words))
            i = int(rng.integers(0, 64))
            if bit_of_plane(planes, size, p, w, i) != bit_of_element(raw, size, 64 * w + i, p):
                mismatches += 1
        checks.expect(f"plane bit definition size {size}", mismatches == 0, f"{mismatches} bits")


def check_against_bitshuffle(checks, shuffle, bitshuffle, blocks):
    for size, label, raw in blocks:
        elements = np.frombuffer(raw, dtype=DTYPES[size])
        reference = bitshuffle.bitshuffle(elements).tobytes()
        checks.expect(f"bitshuffle {label} size {size}", shuffle(raw, size) == reference)
        restored = bitshuffle.bitunshuffle(np.frombuffer(reference, dtype=DTYPES[size])).tobytes()
        checks.expect(f"bitunshuffle {label} size {size}",
                      model.unshuffle_block(reference, size) == restored == raw)


def check_round_trips(checks, shuffle, blocks):
    for size, label, raw in blocks:
        checks.expect(f"round trip {label} size {size}",
                      model.unshuffle_block(shuffle(raw, size), size) == raw)


# ============================================================================
# LZ4
# ============================================================================

def check_against_lz4(checks, lz4_block, blocks):
    for size, label, raw in blocks:
        compressed = model.compress_block(raw, size)
        reference = lz4_block.decompress(compressed, uncompressed_size=model.BLOCK_BYTES)
        decoded, error = model.decode_block(compressed, model.CODE_OF_SIZE[size])
        checks.expect(f"decode {label} size {size}", decoded == reference and not error,
                      f"error {error}")
        checks.expect(f"decode then unshuffle {label} size {size}",
                      model.unshuffle_block(decoded, size) == raw)


def check_streams(checks, bitshuffle, blocks):
    # Each block of the stream is a 4-byte big-endian length and the block
    for size, label, raw in blocks:
        stream = bitshuffle.compress_lz4(np.frombuffer(raw, dtype=DTYPES[size])).tobytes()
        length = int.from_bytes(stream[:4], "big")
        checks.expect(f"stream framing {label} size {size}", length + 4 == len(stream))
        decoded, error = model.decode_block(stream[4:4 + length], model.CODE_OF_SIZE[size])
        checks.expect(f"stream decode {label} size {size}",
                      not error and model.unshuffle_block(decoded, size) == raw)


def check_malformed(checks):
    block = model.BLOCK_BYTES
    text = b"ABCDE"
    zeros = bytes(block)
    short = model.encode_sequence(text, 5, 8)

    # Hand-computed outputs: kept bytes, then zeros
    cases = [
        ("good minimal", model.encode_sequence(b"Z", 1, block - 2) + model.encode_sequence(b"Y"),
         b"Z" * (block - 1) + b"Y", False),
        ("size code 3", None, zeros, True),
        ("literal length past the block",
         model.encode_sequence(b"Q" * 8000, 1, 100) + model.encode_sequence(b"R" * 93),
         b"Q" * 8100, True),
        ("offset 0", model.encode_sequence(text, 0, 8), text, True),
        ("offset before the block", model.encode_sequence(text, 6, 8), text, True),
        ("offset equal to the output",
         model.encode_sequence(text, 5, block - 6) + model.encode_sequence(b"F"),
         (text * 1700)[:block - 1] + b"F", False),
        ("match length past the block", model.encode_sequence(text, 1, block - 4), text, True),
        ("end inside a literal extension", bytes([0xF0, 0xFF]), b"", True),
        ("end inside the literals", model.encode_sequence(b"0123456789")[:-4], b"012345", True),
        ("end inside the offset", model.encode_sequence(text, 2, 8)[:-1], text, True),
        ("end after a match", short, text + b"ABCDEABC", True),
        ("empty packet", b"", b"", True),
        ("short block", short + model.encode_sequence(b"xyz"), text + b"ABCDEABC" + b"xyz", True),
        ("bytes after a full block",
         model.encode_sequence(b"Z", 1, block - 2) + model.encode_sequence(b"Y") + b"\x00",
         b"Z" * (block - 1) + b"Y", True),
        ("last token of no literals after a full match",
         model.encode_sequence(b"Z", 1, block - 1) + model.encode_sequence(b""),
         b"Z" * block, False),
        ("literals after a full match",
         model.encode_sequence(b"Z", 1, block - 1) + model.encode_sequence(b"W"),
         b"Z" * block, True),
    ]
    for name, packet, kept, error in cases:
        if packet is None:
            decoded, flag = model.decode_block(model.compress_block(zeros, 1), 3)
        else:
            decoded, flag = model.decode_block(packet, 0)
        expected = kept + bytes(block - len(kept))
        checks.expect(f"malformed {name}", decoded == expected and flag == error,
                      f"flag {flag}, first difference at "
                      f"{next((k for k in range(block) if decoded[k] != expected[k]), None)}")

    # A chain of 255 that a 14-bit length would wrap into range
    prefix = model.encode_sequence(b"P", 1, 7985)
    chain = bytes([0xF0]) + bytes([255] * 65) + bytes([0]) + bytes(206)
    decoded, flag = model.decode_block(prefix + chain, 0)
    checks.expect("malformed literal chain of 255", flag and decoded == b"P" * 7986 + bytes(206))
    prefix = model.encode_sequence(b"M", 1, 7976)
    chain = bytes([0x0F, 1, 0]) + bytes([255] * 65) + bytes([0]) + model.encode_sequence(b"L" * 5)
    decoded, flag = model.decode_block(prefix + chain, 0)
    checks.expect("malformed match chain of 255", flag and decoded == b"M" * 7977 + bytes(215))


# ============================================================================
# Tile output
# ============================================================================

def check_tile_output(checks, rng):
    raw = {}
    packets = []
    for lane in range(model.LANES):
        packets.append([])
        for index in range(2):
            size = (1, 2, 4)[(lane + index) % 3]
            block = model.workload_blocks(100 * lane + index, size, 1)[0]
            raw[(lane, index)] = (block, size)
            packets[lane].append((model.compress_block(block, size), model.CODE_OF_SIZE[size]))
    packets[2][1] = (packets[2][1][0], 3)

    blocks = model.tile_output(packets)
    checks.expect("tile output count", len(blocks) == 8)
    for n, (beats, tuser) in enumerate(blocks):
        lane, index = n % 4, n // 4
        block, size = raw[(lane, index)]
        data = b"".join(beat.to_bytes(32, "little") for beat in beats)
        if (lane, index) == (2, 1):
            checks.expect("tile output size code 3", data == bytes(8192) and tuser == (2 << 3) | 4)
        else:
            checks.expect(f"tile output block {n}", len(beats) == 256 and data == block
                          and tuser == (lane << 3) | model.CODE_OF_SIZE[size])


# ============================================================================
# Error status
# ============================================================================

def check_error_status(checks):
    status = model.ErrorStatus()

    # Set, hold and write-1-to-clear
    status.edge(events=0b0100)
    checks.expect("error status set by lane 2", status.value == 0b0100, f"{status.value:#x}")
    for _ in range(1000):
        status.edge()
    checks.expect("error status held", status.value == 0b0100, f"{status.value:#x}")
    status.edge(events=0b1001)
    response = status.edge(access=("write", 0))
    checks.expect("error status write of 0", status.value == 0b1101 and response == (0, 0),
                  f"{status.value:#x} {response}")
    response = status.edge(access=("write", 0xFFFF_FFF0))
    checks.expect("error status bits 31:4 ignore writes", status.value == 0b1101, f"{status.value:#x}")
    response = status.edge(access=("read", 0))
    checks.expect("error status bits 31:4 read 0", response == (0, 0b1101), f"{response}")
    status.edge(access=("write", 0b0101))
    checks.expect("error status write of 1 clears", status.value == 0b1000, f"{status.value:#x}")
    status.edge(events=0b0010, access=("write", 0b0010))
    checks.expect("error status set wins at its own edge", status.value == 0b1010, f"{status.value:#x}")
    response = status.edge(events=0b0001, access=("read", 0))
    checks.expect("error status read sees the value before its edge",
                  response == (0, 0b1010) and status.value == 0b1011, f"{response} {status.value:#x}")
    status.edge(access=("write", 0xFFFF_FFFF))
    checks.expect("error status write of all ones", status.value == 0, f"{status.value:#x}")

    # Core reset and refusal
    status.edge(events=0b1111)
    response = status.edge(access=("read", 0), core_reset=True)
    checks.expect("error status refused read", response == (1, 0) and status.value == 0,
                  f"{response} {status.value:#x}")
    response = status.edge(events=0b0110, access=("write", 0xF), core_reset=True)
    checks.expect("error status refused write", response == (1, 0xF) and status.value == 0,
                  f"{response} {status.value:#x}")
    status.edge(events=0b0110)
    response = status.edge(access=("read", 0))
    checks.expect("error status set after a core reset", response == (0, 0b0110), f"{response}")

    # Race of an event and a clear, against the table of interface section 6.4
    table = {-1: (False, True), 0: (True, True), 1: (True, False)}
    for order, want in table.items():
        got = model.race_outcome(100 + order, 100)
        checks.expect(f"error status race, event {order:+d} edge from the clear", got == want, f"{got}")

    # Sweeps as the testbench makes them: one write per ring cycle of 5 core
    # edges, from 5 phases of the event
    same_edge = 0
    for phase in range(5):
        outcomes = [model.race_outcome(200 + phase, 180 + 5 * step) for step in range(9)]
        violations = model.sweep_violations(outcomes)
        bits = {bit for bit, _ in outcomes}
        checks.expect(f"error status sweep phase {phase}", not violations and bits == {False, True},
                      "; ".join(violations))
        same_edge += sum(1 for bit, counted in outcomes if bit and counted)
    checks.expect("error status sweeps meet the event at its own edge", same_edge == 1, f"{same_edge}")

    # The scoreboard must see the outcomes that the rules forbid
    broken = {
        "set again": [(True, False), (False, True), (True, True)],
        "lost event": [(True, False), (False, False), (False, True)],
        "two same edges": [(True, False), (True, True), (True, True), (False, True)],
    }
    for name, outcomes in broken.items():
        checks.expect(f"error status scoreboard finds {name}", model.sweep_violations(outcomes) != [])

    checks.expect("identification", model.ID_VALUE == 0x4C5A4432 and model.ID_REVISION_1 == 0x4C5A4431)


# ============================================================================
# Committed test cases
# ============================================================================

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATORS = ("generate.py", "generate_bench.py")
HEADERS = {f"// generated by tests/cases/{name}, do not edit" for name in GENERATORS}


def read_hex(path, digits):
    lines = path.read_text().splitlines()
    values = [int(line, 16) for line in lines[1:] if len(line) == digits]
    shape_ok = lines[0] in HEADERS and len(values) == len(lines) - 1
    return values, shape_ok


def read_lane(path):
    values, shape_ok = read_hex(path, 20)
    packets = []
    packet = bytearray()
    size_code = None
    format_ok = shape_ok and values[-1] == 1 << 79
    for value in values[:-1]:
        keep = (value >> 64) & 0xFF
        last = (value >> 74) & 1
        format_ok &= (value >> 75) == 0
        if size_code is None:
            size_code = (value >> 72) & 3
        data = (value & ((1 << 64) - 1)).to_bytes(8, "little")
        if last:
            format_ok &= (keep & (keep + 1)) == 0
            packet += data[:keep.bit_length()]
            packets.append((bytes(packet), size_code))
            packet = bytearray()
            size_code = None
        else:
            format_ok &= keep == 0xFF
            packet += data
    return packets, format_ok and not packet


def check_cases(checks):
    folders = sorted(path for path in CASES.iterdir() if (path / "out.hex").exists())
    checks.expect("test cases present", len(folders) >= 6, f"{len(folders)} folders")
    for folder in folders:
        lanes = [read_lane(folder / f"lane{lane}.hex") for lane in range(model.LANES)]
        packets = [packets for packets, _ in lanes]
        checks.expect(f"case {folder.name} lane format", all(ok for _, ok in lanes))
        checks.expect(f"case {folder.name} equal packet counts",
                      len({len(lane) for lane in packets}) == 1)
        values, shape_ok = read_hex(folder / "out.hex", 66)
        expected = []
        for beats, tuser in model.tile_output(packets):
            for index, data in enumerate(beats):
                expected.append(data | (tuser << 256) | (int(index == 255) << 261))
        expected.append(1 << 263)
        checks.expect(f"case {folder.name} output matches the model", shape_ok and values == expected)


# ============================================================================
# Main
# ============================================================================

def test_blocks(rng):
    blocks = []
    for size in (1, 2, 4):
        blocks.append((size, "random", rng.integers(0, 256, 8192, dtype=np.uint8).tobytes()))
        blocks.append((size, "constant", bytes([0x5A]) * 8192))
        for n, block in enumerate(model.workload_blocks(7 + size, size, 4)):
            blocks.append((size, f"workload {n}", block))
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--swap-planes", action="store_true",
                        help="swap planes 0 and 1 of the model's transform")
    arguments = parser.parse_args()

    try:
        import bitshuffle
    except ImportError:
        bitshuffle = None
    import lz4.block

    shuffle = model.bitshuffle_block
    if arguments.swap_planes:
        shuffle = swapped(shuffle)

    rng = np.random.default_rng(2024)
    checks = Checks()
    blocks = test_blocks(rng)

    check_hand_cases(checks, shuffle)
    check_definition(checks, shuffle, rng)
    check_round_trips(checks, shuffle, blocks)
    if bitshuffle is None:
        print("bitshuffle is not installed: transform checked against hand cases only")
    else:
        check_against_bitshuffle(checks, shuffle, bitshuffle, blocks)
        check_streams(checks, bitshuffle, blocks)
    check_against_lz4(checks, lz4.block, blocks)
    check_malformed(checks)
    check_tile_output(checks, rng)
    check_error_status(checks)
    check_cases(checks)

    ratios = []
    for size in (1, 2, 4):
        workload = model.workload_blocks(1, size, 64)
        ratios.append(f"{8 * size}-bit {model.compression_ratio(workload, size):.2f}")
    print("workload LZ4 ratio: " + ", ".join(ratios))

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
