#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_mapping.py: block buffer mapping and write window proof
# ----------------------------------------------------------------------------

import argparse
import sys

import lzd_model as model

WQ_DEPTH = 8
SIZES = (1, 2, 4)
WRITE_EDGES = 3        # a word chosen in a cycle is written three edges on
STALL_BOUND = 1        # per block, at one word per cycle


def broken_place(size, a):
    # 8-bit words in plain plane order, which breaks the runs of eight
    if size != 1:
        return model.place(size, a)
    p, w = divmod(a, 128)
    row = w // 4
    half = (w // 2) % 2
    return 16 * half + (2 * p + (w % 2) + row) % 16, row


def group_members(size, j):
    """Words that the transposer needs together as group j."""
    planes = 128 // size
    if size == 1:
        pairs = [(p, w) for p in range(8) for w in (2 * j, 2 * j + 1)]
    elif size == 2:
        pairs = [(p, j) for p in range(16)]
    else:
        w = j // 2
        upper = (j % 2) ^ ((w // 4) % 2)
        pairs = [(16 * upper + p, w) for p in range(16)]
    return [p * planes + w for p, w in pairs]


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


# ============================================================================
# Mapping
# ============================================================================

def check_mapping(checks, place):
    for size in SIZES:
        cells = [place(size, a) for a in range(model.BLOCK_WORDS)]
        checks.expect(f"size {size} words in distinct cells", len(set(cells)) == model.BLOCK_WORDS)
        checks.expect(f"size {size} cells within a slot",
                      all(0 <= bank < 32 and 0 <= row < 32 for bank, row in cells))

        bad_groups = []
        for j in range(64):
            members = [cells[a] for a in group_members(size, j)]
            banks = {bank for bank, _ in members}
            rows = {row for _, row in members}
            halves = {bank // 16 for bank in banks}
            if len(members) != 16 or len(banks) != 16 or rows != {j // 2} or halves != {j % 2}:
                bad_groups.append(j)
        checks.expect(f"size {size} groups in 16 banks at one row of half j mod 2",
                      not bad_groups, f"groups {bad_groups[:8]}")

        bad_runs = []
        for m in range(model.BLOCK_WORDS // 8):
            pairs = {(cells[a][0] % 4, cells[a][0] // 16) for a in range(8 * m, 8 * m + 8)}
            if len(pairs) != 8:
                bad_runs.append(m)
        checks.expect(f"size {size} runs of eight cover the eight (bank mod 4, half) pairs",
                      not bad_runs, f"{len(bad_runs)} runs, first {bad_runs[:4]}")


def check_ownership(checks):
    for e in range(8):
        owners = [model.owner(bank, e) for bank in range(32)]
        reserved = [bank for bank in range(32) if owners[bank] is None]
        expected = list(range(16 * ((e % 8) // 4), 16 * ((e % 8) // 4) + 16)) if e % 4 == 0 else []
        checks.expect(f"edge {e} reserved banks", reserved == expected)
        for lane in range(model.LANES):
            owned = [bank for bank in range(32) if owners[bank] == lane]
            classes = {bank % 4 for bank in owned}
            checks.expect(f"edge {e} lane {lane} owns one class",
                          len(classes) == 1 and len(owned) == (4 if e % 4 == 0 else 8))


# ============================================================================
# Write window
# ============================================================================

def simulate(place, size, lane, start, blocks=1):
    """Cycles from the first offered word to the last write, and stalls."""
    banks = [place(size, a)[0] for a in range(model.BLOCK_WORDS)] * blocks
    window = []
    offered = 0
    issued = 0
    stalls = 0
    worst_stalls = 0
    cycle = 0
    while issued < len(banks):
        target = start + cycle + WRITE_EDGES
        was_full = len(window) >= WQ_DEPTH
        for position, word in enumerate(window):
            if model.owner(banks[word], target) == lane:
                del window[position]
                issued += 1
                break
        if offered < len(banks):
            if was_full:
                stalls += 1
            else:
                window.append(offered)
                offered += 1
                if offered % model.BLOCK_WORDS == 0:
                    worst_stalls = max(worst_stalls, stalls)
                    stalls = 0
        cycle += 1
    return cycle, worst_stalls


def check_window(checks, place):
    print("size  lanes x phases  cycles per block  cycles for 4 blocks  stalls per block")
    for size in SIZES:
        single = []
        quad = []
        stalls = []
        for lane in range(model.LANES):
            for start in range(8):
                cycles, stall = simulate(place, size, lane, start)
                single.append(cycles)
                stalls.append(stall)
                cycles, stall = simulate(place, size, lane, start, blocks=4)
                quad.append(cycles)
                stalls.append(stall)
        print(f"{size:4d}  {len(single):14d}  {min(single):7d} to {max(single):4d}"
              f"  {min(quad):10d} to {max(quad):4d}  {max(stalls):16d}")
        checks.expect(f"size {size} block within {model.BLOCK_WORDS + WQ_DEPTH} cycles",
                      max(single) <= model.BLOCK_WORDS + WQ_DEPTH, f"worst {max(single)}")
        checks.expect(f"size {size} four blocks within {4 * model.BLOCK_WORDS + WQ_DEPTH} cycles",
                      max(quad) <= 4 * model.BLOCK_WORDS + WQ_DEPTH, f"worst {max(quad)}")
        checks.expect(f"size {size} stalls per block at most {STALL_BOUND}",
                      max(stalls) <= STALL_BOUND, f"worst {max(stalls)}")


def main():
    parser = argparse.ArgumentParser(description="Prove the block buffer mapping.")
    parser.add_argument("--broken", action="store_true",
                        help="use 8-bit words in plain plane order")
    arguments = parser.parse_args()
    place = broken_place if arguments.broken else model.place

    checks = Checks()
    check_mapping(checks, place)
    check_ownership(checks)
    check_window(checks, place)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
