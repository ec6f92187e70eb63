#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slot_occupancy.py  Run slot occupancy model of the workload job
# ----------------------------------------------------------------------------
"""Estimates products per cycle of the workload job for lane arrangements.

The input is the row file that the lifetime monitor writes with
+lifetime_dump=FILE. Each job is replayed twenty times with rows drawn from
that file, and the mean and the lowest figure are printed.
"""

import argparse
import random
import statistics

ROWS_PER_PE = 128
RUNS = 8
PRODUCTS = 64
OUTPUT_BEATS = 31.4
MERGE_CYCLES = 60
DRAIN_CYCLES = 66
WRITE_RESPONSE = 32
SEEDS = range(1, 21)


def read_rows(path):
    pairs = []
    with open(path) as rows:
        for line in rows:
            fields = [int(value) for value in line.split()]
            if len(fields) != 15:
                raise SystemExit(f"{path}: row with {len(fields)} fields: {line.strip()}")
            admit, entry, data = fields[3], fields[6], fields[11]
            if min(admit, entry, data) < 0:
                raise SystemExit(f"{path}: row with a missing event: {line.strip()}")
            pairs.append((entry - admit, data - entry))
    if not pairs:
        raise SystemExit(f"{path}: no rows")
    return pairs


def job(pairs, seed, ahead=False, slots=32, ring=5, buffer=64, write_rate=0.55, table_add=0, data_add=0):
    draw = random.Random(seed)
    end = 0
    for _ in range(4):
        lane_slots = [[], []]
        lane_ring = [[], []]
        lane_leaves = [-10**9, -10**9]
        lane_block = [0, 0]
        write_free = 0
        buffer_rows = []
        next_start = 0
        turn = 0
        for _ in range(ROWS_PER_PE):
            table, data = draw.choice(pairs)
            table += table_add
            data += data_add

            # table entries looked up ahead, in a buffer of their own
            ready = 0
            if ahead:
                start = next_start
                buffer_rows.sort()
                while len(buffer_rows) >= buffer // RUNS:
                    start = max(start, buffer_rows.pop(0))
                next_start = start + RUNS
                ready = start + table

            # admission to the lane that can take the row first
            best = None
            for step in range(2):
                lane = (turn + step) % 2
                held = sorted(lane_slots[lane])
                count = len(held)
                slot_time = 0
                while (count + 1) * RUNS > slots:
                    slot_time = held[len(held) - count]
                    count -= 1
                rows = sorted(lane_ring[lane])
                ring_time = rows[len(rows) - ring] if len(rows) >= ring else 0
                time = max(slot_time, ring_time, ready if ahead else next_start)
                if best is None or time < best[0]:
                    best = (time, lane)
            admit, lane = best
            turn = (lane + 1) % 2

            if ahead:
                buffer_rows.append(admit + RUNS)
                data_in = admit + RUNS + data
            else:
                next_start = admit + RUNS
                data_in = admit + table + data

            # merge in row order; slots freed at leaf load; output shared by the lanes
            leaves = max(data_in + 4, lane_leaves[lane] + MERGE_CYCLES, lane_block[lane])
            lane_leaves[lane] = leaves
            lane_slots[lane] = [time for time in lane_slots[lane] if time > admit] + [leaves + 1]
            begin = max(leaves + 10, write_free)
            write_free = begin + OUTPUT_BEATS / write_rate
            done = max(write_free, leaves + DRAIN_CYCLES)
            lane_block[lane] = done - 8
            lane_ring[lane] = [time for time in lane_ring[lane] if time > admit] + [done]
            end = max(end, done + WRITE_RESPONSE)
    return 4 * ROWS_PER_PE * PRODUCTS / end


CASES = [
    ("as built: 32 slots, 5 rows, 4 W slots", {}),
    ("eight W slots alone", {"write_rate": 0.95}),
    ("table lookup ahead of slots alone", {"ahead": True}),
    ("64 slots and 9 rows a lane alone", {"slots": 64, "ring": 9}),
    ("top path 20 cycles shorter, eight W slots", {"write_rate": 0.95, "table_add": -10, "data_add": -10}),
    ("table ahead, 64 entries, eight W slots, registered ports",
     {"ahead": True, "write_rate": 0.90, "table_add": 2, "data_add": 2}),
    ("  the same, reservation at admission",
     {"ahead": True, "write_rate": 0.90, "table_add": 2, "data_add": -18}),
    ("  reservation at admission, 40 and 20 cycles more queueing",
     {"ahead": True, "write_rate": 0.90, "table_add": 22, "data_add": 22}),
    ("64 slots, 9 rows, eight W slots, registered ports",
     {"slots": 64, "ring": 9, "write_rate": 0.90, "table_add": 2, "data_add": 2}),
    ("  the same, 40 and 20 cycles more queueing",
     {"slots": 64, "ring": 9, "write_rate": 0.90, "table_add": 22, "data_add": 42}),
    ("  the same, W port at 0.8 beats a cycle",
     {"slots": 64, "ring": 9, "write_rate": 0.80, "table_add": 22, "data_add": 42}),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rows", help="row file of the lifetime monitor")
    arguments = parser.parse_args()
    pairs = read_rows(arguments.rows)
    print(f"{len(pairs)} rows, table phase {statistics.mean(p[0] for p in pairs):.1f}, "
          f"data phase {statistics.mean(p[1] for p in pairs):.1f} cycles")
    for name, settings in CASES:
        figures = [job(pairs, seed, **settings) for seed in SEEDS]
        print(f"{name:62s} {statistics.mean(figures):5.2f} {min(figures):5.2f}")


if __name__ == "__main__":
    main()
