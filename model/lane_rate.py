#!/usr/bin/env python3
import argparse
import random
from collections import deque

GATHER_CYCLES = 4
MULTIPLY_CYCLES = 3
BANKS = 16
HEADER_PERIOD = 16
ROW_WINDOW = 16
ROW_FIFO_DEPTH = 4


class Lane:
    def __init__(self, index, lanes, window, acc_banks):
        self.index = index
        self.lanes = lanes
        self.window_size = window
        self.acc_banks = acc_banks
        self.stream = deque()
        self.window = []
        self.in_flight = deque()
        self.admit_tag = 0
        self.push_tag = 0
        self.row_of_bank = [None] * acc_banks
        self.admitted = [0] * acc_banks
        self.added = [0] * acc_banks
        self.row_end_seen = [False] * acc_banks
        self.done = 0

    def step(self, cycle, row_fifo):
        slot = cycle % self.lanes

        # push the oldest bank once its row is complete
        push_ready = row_fifo is None or len(row_fifo) < ROW_FIFO_DEPTH
        tag = self.push_tag
        room = len(self.window) < self.window_size
        pushed = False
        if (push_ready and self.row_of_bank[tag] is not None and self.row_end_seen[tag]
                and self.added[tag] == self.admitted[tag]):
            if row_fifo is not None:
                row_fifo.append(self.row_of_bank[tag])
            self.done += 1
            pushed = True

        # adds of products issued eight cycles ago, seen by the push a cycle later
        while self.in_flight and self.in_flight[0][0] == cycle:
            _, tag = self.in_flight.popleft()
            self.added[tag] += 1

        # issue the oldest entry whose bank this lane owns
        for position, entry in enumerate(self.window):
            if (entry[0] + slot) % self.lanes == self.index:
                del self.window[position]
                self.in_flight.append((cycle + GATHER_CYCLES + MULTIPLY_CYCLES + 1, entry[1]))
                break

        # admit in order while the window had room at the cycle start, holding a
        # row that finds its bank busy
        if self.stream and room:
            bank, row, row_end = self.stream[0]
            tag = self.admit_tag
            owner = self.row_of_bank[tag]
            if owner is None or owner == row:
                self.stream.popleft()
                self.row_of_bank[tag] = row
                self.admitted[tag] += 1
                self.window.append((bank, tag))
                if row_end:
                    self.row_end_seen[tag] = True
                    self.admit_tag = (tag + 1) % self.acc_banks

        if pushed:
            tag = self.push_tag
            self.row_of_bank[tag] = None
            self.admitted[tag] = 0
            self.added[tag] = 0
            self.row_end_seen[tag] = False
            self.push_tag = (tag + 1) % self.acc_banks


def make_rows(rng, rows, row_length):
    return [[rng.randrange(4096) & (BANKS - 1) for _ in range(row_length)] for _ in range(rows)]


def run_pass(lanes, rows, window, acc_banks, stream_depth, combine, start_cycle):
    units = [Lane(l, len(lanes), window, acc_banks) for l in range(len(lanes))]
    lane_count = len(lanes)
    total_rows = len(rows)
    next_row = [l for l in range(lane_count)]
    next_nonzero = [0] * lane_count
    row_fifos = [deque() for _ in range(lane_count)] if combine else [None] * lane_count
    combine_interval = 8 // lane_count if combine else 0
    combined = 0
    beat = 0
    cycle = start_cycle

    while combined < total_rows:
        # inbound beat, one slot a lane, a header every sixteenth beat
        if beat % HEADER_PERIOD == 0:
            if any(next_row[l] < total_rows for l in range(lane_count)):
                beat += 1
        else:
            lowest_unsent = min(next_row)
            slots = []
            for l in range(lane_count):
                row = next_row[l]
                if row < total_rows and row - ROW_WINDOW <= lowest_unsent:
                    slots.append(l)
            if slots and all(len(units[l].stream) < stream_depth for l in slots):
                for l in slots:
                    row = next_row[l]
                    columns = rows[row]
                    position = next_nonzero[l]
                    row_end = position == len(columns) - 1
                    units[l].stream.append((columns[position], row, row_end))
                    if row_end:
                        next_row[l] += lane_count
                        next_nonzero[l] = 0
                    else:
                        next_nonzero[l] += 1
                beat += 1

        for l in range(lane_count):
            units[l].step(cycle, row_fifos[l])

        # combine pops rows in row order at its own rate
        if combine:
            if (cycle - start_cycle) % combine_interval == 0:
                fifo = row_fifos[combined % lane_count]
                if fifo:
                    fifo.popleft()
                    combined += 1
        else:
            combined = sum(unit.done for unit in units)

        cycle += 1

    return cycle


def measure(lane_count, window, acc_banks, row_length, passes, rows_per_pass, witness_cycles,
            stream_depth, combine, seed):
    rng = random.Random(seed)
    cycle = 0
    nonzeros = 0
    for _ in range(passes):
        cycle += witness_cycles
        rows = make_rows(rng, rows_per_pass, row_length)
        nonzeros += rows_per_pass * row_length
        cycle = run_pass(list(range(lane_count)), rows, window, acc_banks, stream_depth, combine,
                         cycle)
    return nonzeros / lane_count / cycle


def main():
    parser = argparse.ArgumentParser(description="lane throughput under the time-slot gather")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--rows", type=int, default=4096)
    parser.add_argument("--witness-cycles", type=int, default=512,
                        help="cycles a pass spends loading its witness slice")
    parser.add_argument("--stream-depth", type=int, default=512,
                        help="nonzeros a streamer holds, its two lists taken as one queue")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cases = [
        ("W=16, 5 banks", 16, 5),
        ("W=16, 4 banks", 16, 4),
    ]
    print(f"lanes {args.lanes}, {args.passes} passes of {args.rows} rows, "
          f"{args.witness_cycles}-cycle witness load a pass, stream depth {args.stream_depth}")
    print(f"{'window':<16}{'row':>5}{'lanes only':>12}{'with combine':>14}")
    for name, window, acc_banks in cases:
        for row_length in (12, 8, 3):
            figures = []
            for combine in (False, True):
                figures.append(measure(args.lanes, window, acc_banks, row_length, args.passes,
                                       args.rows, args.witness_cycles, args.stream_depth,
                                       combine, args.seed))
            print(f"{name:<16}{row_length:>5}{figures[0]:>12.3f}{figures[1]:>14.3f}")


if __name__ == "__main__":
    main()
