#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

WORD_MASK = 0xFFFFFFFF
ADDRESS_MASK = (1 << 28) - 1
CHANNELS = 8
LANES = 32
ACTIVATION_CHANNEL = 8
GOLDEN = 0x9E3779B9
SEED_TRIES = 256
NEAR_ROWS = 64
MERGE_ROWS = 512
GENERATOR = "make cases"


# TEST DATA

def mix(value):
    value &= WORD_MASK
    value ^= value >> 16
    value = (value * 0x7FEB352D) & WORD_MASK
    value ^= value >> 15
    value = (value * 0x846CA68B) & WORD_MASK
    value ^= value >> 16
    return value


def beat_value(seed, channel, address):
    base = mix(seed ^ ((channel & 0xF) << 28) ^ (address & ADDRESS_MASK))
    value = 0
    for word in range(8):
        value |= mix(base + word * GOLDEN) << (32 * word)
    return value


def beat_bytes(value):
    elements = []
    for index in range(LANES):
        byte = (value >> (8 * index)) & 0xFF
        elements.append(byte - 256 if byte & 0x80 else byte)
    return elements


def weight_beat(seed, channel, address):
    return beat_value(seed, channel, address)


def activation_beat(seed, index):
    return beat_value(seed, ACTIVATION_CHANNEL, index)


# GEMV

@dataclass
class Job:
    name: str
    rows: int
    slice: int
    wbase: int
    seed: int


def partial_sums(job, seed):
    activations = [beat_bytes(activation_beat(seed, index)) for index in range(CHANNELS * job.slice)]
    sums = []
    for row in range(job.rows):
        row_sums = []
        for partition in range(CHANNELS):
            total = 0
            for beat in range(job.slice):
                address = (job.wbase + row * job.slice + beat) & ADDRESS_MASK
                weights = beat_bytes(weight_beat(seed, partition, address))
                operand = activations[partition * job.slice + beat]
                total += sum(w * a for w, a in zip(weights, operand))
            assert abs(total) <= 1 << 25
            row_sums.append(total)
        sums.append(row_sums)
    return sums


def merge(sums):
    results = []
    for row_sums in sums:
        total = sum(row_sums)
        assert abs(total) <= 1 << 28
        sign_extended = total & ((1 << 31) - 1)
        if sign_extended & (1 << 30):
            sign_extended -= 1 << 31
        results.append(sign_extended & WORD_MASK)
    return results


def pack(results):
    beats = []
    for first in range(0, len(results), 8):
        value = 0
        for lane, result in enumerate(results[first:first + 8]):
            value |= result << (32 * lane)
        beats.append(value)
    return beats


# Every partial sum must be non-zero, differ from the other sums of its row,
# and differ from the sums of its partition in the rows that can be confused
# with it: rows less than 64 apart and rows that share a merge entry.
def signatures_hold(sums):
    for row_sums in sums:
        if 0 in row_sums or len(set(row_sums)) != CHANNELS:
            return False
    for partition in range(CHANNELS):
        rows_by_value = {}
        for row, row_sums in enumerate(sums):
            rows_by_value.setdefault(row_sums[partition], []).append(row)
        for rows in rows_by_value.values():
            for first, second in zip(rows, rows[1:]):
                if second - first < NEAR_ROWS:
                    return False
            if any((second - first) % MERGE_ROWS == 0 for first in rows for second in rows if second > first):
                return False
    return True


# CASES

JOBS = [
    Job("workload", 128, 16, 0x0001000, 0x1001),
    Job("registers", 24, 4, 0x0000400, 0x1002),
    Job("status_even", 8, 1, 0x0000200, 0x1003),
    Job("status_odd", 8, 1, 0x0000300, 0x1004),
    Job("window", 600, 1, 0xFFFFF00, 0x1038),
    Job("handshake", 48, 13, 0x0200000, 0x1013),
    Job("slice_wide", 12, 64, 0x0100000, 0x1006),
    Job("slice_narrow", 100, 1, 0xFFFFFD0, 0x1014),
    Job("slice_odd", 45, 7, 0x0ABCDE1, 0x1007),
    Job("core_first", 96, 8, 0x0002000, 0x1008),
    Job("core_second", 40, 6, 0x0003000, 0x1009),
    Job("cfg_first", 64, 4, 0x0004000, 0x100A),
    Job("cfg_second", 16, 3, 0x0005000, 0x100B),
    Job("channel_first", 80, 8, 0x0006000, 0x100C),
    Job("channel_second", 33, 5, 0x0007000, 0x100D),
    Job("stop_first", 80, 8, 0x0008000, 0x100E),
    Job("stop_second", 20, 9, 0x0009000, 0x100F),
    Job("abort_first", 96, 8, 0x000A000, 0x1010),
    Job("abort_second", 30, 5, 0x000B000, 0x1011),
    Job("abort_third", 17, 11, 0x000C000, 0x1012),
    Job("sweep", 48, 2, 0x000D000, 0x1050),
    Job("recovery", 37, 3, 0x000E000, 0x1051),
    Job("merge_stall", 32, 16, 0x000F000, 0x1052),
    Job("stall_reuse", 32, 8, 0x0010000, 0x1053),
    Job("pack_twelve", 12, 2, 0x0011000, 0x1054),
    Job("pack_next", 16, 3, 0x0012000, 0x1055),
    Job("pack_abort", 11, 2, 0x0013000, 0x1056),
    Job("pack_eight", 8, 4, 0x0014000, 0x1057),
    Job("slice_sixteen", 20, 16, 0x0015000, 0x1058),
    Job("late_slots", 136, 16, 0x0016000, 0x1059),
]


def build(job):
    for seed in range(job.seed, job.seed + SEED_TRIES):
        sums = partial_sums(job, seed)
        if signatures_hold(sums):
            break
    else:
        raise RuntimeError(f"{job.name}: no seed from {job.seed:#x} gives distinct partial sums")
    # Header fields: ROWS 15:0, SLICE 31:16, WBASE 59:32, data seed 95:64
    header = job.rows | (job.slice << 16) | (job.wbase << 32) | (seed << 64)
    lines = [f"// {GENERATOR} ({job.name})", f"{header:064x}"]
    lines += [f"{activation_beat(seed, index):064x}" for index in range(CHANNELS * job.slice)]
    lines += [f"{beat:064x}" for beat in pack(merge(sums))]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--job", action="append", help="only these jobs")
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    stale = []
    for job in JOBS:
        if arguments.job and job.name not in arguments.job:
            continue
        text = build(job)
        path = folder / f"{job.name}.hex"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            path.write_text(text)
    if stale:
        print("stale cases: " + " ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
