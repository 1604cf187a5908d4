#!/usr/bin/env python3
"""Depth bound of the partition's per-bank write queues, by enumeration.

The crop reads one spectrum word per kernel word and writes the field word
seven cycles later. Kernel words may arrive with any gaps, so we bound each
bank's queue for every carrier with a window argument that holds for every
arrival pattern: over any L cycles a bank receives at most the largest number
of its writes among L consecutive elements, and it is busy reading in at most
the largest number of its reads among L consecutive elements, so its queue
never exceeds max over L of (writes + reads - L). The row split and the DC
split run a fixed schedule, which we simulate cycle by cycle. The script exits
with status 1 if any bound exceeds the queue depth.
"""

import argparse
import sys
from collections import deque

import numpy as np

PIPELINE = 7
SPLIT_PIPELINE = 5
WINDOW_BASE = 64


def bank(word):
    word = np.asarray(word)
    even = np.zeros_like(word)
    odd = np.zeros_like(word)
    for bit in range(12):
        if bit % 2:
            odd ^= (word >> bit) & 1
        else:
            even ^= (word >> bit) & 1
    return 2 * odd + even


def reverse6(value):
    value = np.asarray(value)
    result = np.zeros_like(value)
    for bit in range(6):
        result |= ((value >> bit) & 1) << (5 - bit)
    return result


def crop_reads(row, column):
    """Spectrum word of every element of one field, as the RTL addresses it."""
    element = np.arange(1024)
    dv = (element >> 5) - ((element >> 9) & 1) * 32
    du = (element & 31) - ((element >> 4) & 1) * 32
    v = (row + dv) % 64
    q = column + du
    return np.where(q < 0, 64 * -q + reverse6((64 - v) % 64), 64 * q + reverse6(v))


def window_maxima(indicator, longest):
    """Largest count of ones in any window of length 1..longest, per row."""
    sums = np.concatenate([np.zeros((indicator.shape[0], 1), dtype=np.int64),
                           np.cumsum(indicator, axis=1)], axis=1)
    return np.array([(sums[:, length:] - sums[:, :-length]).max() for length in range(1, longest + 1)])


def edge_maxima(indicator, longest):
    """Largest count in the first and in the last n elements, n = 0..longest."""
    prefix = np.concatenate([np.zeros((indicator.shape[0], 1), dtype=np.int64),
                             np.cumsum(indicator, axis=1)], axis=1)
    suffix = np.concatenate([np.zeros((indicator.shape[0], 1), dtype=np.int64),
                             np.cumsum(indicator[:, ::-1], axis=1)], axis=1)
    return prefix[:, :longest + 1].max(axis=0), suffix[:, :longest + 1].max(axis=0)


def longest_run(banks_of_rows):
    """Longest run of one bank among consecutive elements in any row."""
    best = 1
    for row in banks_of_rows:
        same = np.concatenate([[False], row[1:] == row[:-1]])
        run = 1
        for flag in same[1:]:
            run = run + 1 if flag else 1
            best = max(best, run)
    return best


def crop_bound(longest):
    carriers = [(row, column) for row in range(64) for column in range(17)]
    reads = bank(np.array([crop_reads(row, column) for row, column in carriers]))
    writes = bank(0x800 + np.arange(2048))[None, :]
    bounds = []
    for target in range(4):
        read_hits = (reads == target).astype(np.int64)
        write_hits = (writes == target).astype(np.int64)
        write_max = window_maxima(write_hits, longest)
        read_max = window_maxima(read_hits, longest)
        # windows that reach from the end of field 0 into field 1
        first, last = edge_maxima(read_hits, longest)
        for length in range(1, longest + 1):
            across = max(last[part] + first[length - part] for part in range(length + 1))
            read_max[length - 1] = max(read_max[length - 1], across)
        excess = write_max + read_max - np.arange(1, longest + 1)
        bounds.append(excess)
    run = max(longest_run(reads), longest_run(np.concatenate([reads[:, -64:], reads[:, :64]], axis=1)))
    return bounds, run


def split_schedule():
    """(read cycle, word) and (ready cycle, word, first read cycle) of both splits."""
    schedules = {}
    reads = []
    writes = []
    operation = 0
    for packed_row in range(32):
        for bin_index in range(32):
            mirror = 32 if bin_index == 0 else 64 - bin_index
            first = 2 * operation
            reads.append((first, 64 * packed_row + int(reverse6(bin_index))))
            reads.append((first + 1, 64 * packed_row + int(reverse6(mirror))))
            even = 0xA00 ^ (64 * bin_index + 2 * packed_row)
            writes.append((first + SPLIT_PIPELINE, even, first))
            writes.append((first + SPLIT_PIPELINE, even | 1, first))
            operation += 1
    schedules["row split"] = (reads, writes)
    reads = []
    writes = []
    for operation, bin_index in enumerate(range(32)):
        mirror = 32 if bin_index == 0 else 64 - bin_index
        first = 2 * operation
        upper = int(reverse6(bin_index))
        lower = int(reverse6(mirror))
        reads += [(first, upper), (first + 1, lower)]
        writes += [(first + SPLIT_PIPELINE, upper, first), (first + SPLIT_PIPELINE, lower, first)]
    schedules["DC split"] = (reads, writes)
    return schedules


def simulate(reads, writes):
    """Largest queue of any bank and longest read-to-write time."""
    read_bank = {cycle: int(bank(word)) for cycle, word in reads}
    queues = [deque() for _ in range(4)]
    pending = sorted(writes)
    position = 0
    deepest = 0
    slowest = 0
    end = max(cycle for cycle, _ in reads) + 64
    for cycle in range(end):
        while position < len(pending) and pending[position][0] == cycle:
            queues[int(bank(pending[position][1]))].append(pending[position])
            position += 1
        for target in range(4):
            if read_bank.get(cycle) != target and queues[target]:
                slowest = max(slowest, cycle - queues[target].popleft()[2])
        deepest = max(deepest, max(len(queue) for queue in queues))
    return deepest, slowest


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--depth", type=int, default=2, help="queue depth of the RTL (DEPTH)")
    arguments = parser.parse_args()

    failed = False

    bounds, run = crop_bound(2 * WINDOW_BASE)
    for target, excess in enumerate(bounds):
        # f(L1 + L2) <= f(L1) + f(L2), so windows of WINDOW_BASE cycles and
        # more add nothing once every length up to twice that is non-positive
        if excess[WINDOW_BASE - 1:].max() > 0:
            print(f"crop bank {target}: windows of {WINDOW_BASE} cycles or more still fill the queue")
            failed = True
    depth = max(0, max(int(excess.max()) for excess in bounds))
    wait = (depth - 1) * (run + 1) + run if depth else 0
    print(f"crop: at most {depth} queued writes per bank over 1,088 carriers and any kernel gaps")
    print(f"crop: longest run of reads on one bank {run}, so a write lands at most "
          f"{PIPELINE + wait} cycles after its read")
    if depth > arguments.depth:
        failed = True

    for name, (reads, writes) in split_schedule().items():
        deepest, slowest = simulate(reads, writes)
        print(f"{name}: at most {deepest} queued writes per bank, read to write at most {slowest} cycles")
        if deepest > arguments.depth or slowest > PIPELINE:
            failed = True

    print("FAIL" if failed else "PASS", f"queue depth {arguments.depth}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
