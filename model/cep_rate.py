"""Cycle model of the cep_top crossbar and bank pipelines, printing sustained rates."""

import argparse
import random
import sys
from collections import deque

from cep_model import WINDOW_ROWS, bank_of

SOURCES = 4
BANK_COUNTS = (6, 8, 10, 12)


# position streams, one bank number per position

def uniform(n_banks, source, seed):
    rng = random.Random(seed * 16 + source)
    while True:
        yield bank_of(rng.randrange(16 * n_banks), rng.randrange(WINDOW_ROWS), n_banks)


def peak(n_banks, source, seed):
    index = 0
    while True:
        yield (source + index) % n_banks
        index += 1


def one_column(n_banks, source, seed):
    rng = random.Random(seed * 16 + source)
    while True:
        yield bank_of(0, rng.randrange(WINDOW_ROWS), n_banks)


def one_row(n_banks, source, seed):
    rng = random.Random(seed * 16 + source)
    while True:
        yield bank_of(rng.randrange(16 * n_banks), 0, n_banks)


def own_bank(n_banks, source, seed):
    while True:
        yield source


def one_bank(n_banks, source, seed):
    while True:
        yield 0


def one_column_by_x(n_banks, source, seed):
    # bank = p mod N, the mapping before the row term was added
    rng = random.Random(seed * 16 + source)
    while True:
        rng.randrange(WINDOW_ROWS)
        yield 0


# crossbar with a queue per source in every bank

def simulate_queued(n_banks, workload, cycles, warmup, depth=6, forward=2, back=3, seed=1):
    """Returns the updates of each source. A launch at cycle t can be picked at
    t + forward, and the credit of an entry picked at cycle t can be used again
    at t + back."""
    streams = [workload(n_banks, source, seed) for source in range(SOURCES)]
    heads = [next(stream) for stream in streams]
    credits = [[depth] * n_banks for _ in range(SOURCES)]
    queues = [[deque() for _ in range(SOURCES)] for _ in range(n_banks)]
    pointers = [0] * n_banks
    returns = [[] for _ in range(back + 1)]
    served = [0] * SOURCES

    for cycle in range(warmup + cycles):

        # credits back at the sources
        slot = returns[cycle % (back + 1)]
        for source, bank in slot:
            credits[source][bank] += 1
        slot.clear()

        # round-robin pick, one update per bank
        for bank in range(n_banks):
            bank_queues = queues[bank]
            start = pointers[bank]
            for step in range(SOURCES):
                source = (start + step) % SOURCES
                queue = bank_queues[source]
                if queue and queue[0] <= cycle:
                    queue.popleft()
                    pointers[bank] = (source + 1) % SOURCES
                    returns[(cycle + back) % (back + 1)].append((source, bank))
                    if cycle >= warmup:
                        served[source] += 1
                    break

        # launch on the lanes
        for source in range(SOURCES):
            bank = heads[source]
            if credits[source][bank]:
                credits[source][bank] -= 1
                queues[bank][source].append(cycle + forward)
                heads[source] = next(streams[source])

    return served


def run_queued(n_banks, workload, cycles, warmup, **options):
    return sum(simulate_queued(n_banks, workload, cycles, warmup, **options)) / cycles


# crossbar without queues, where the losers wait

def run_unqueued(n_banks, workload, cycles, warmup, seed=1):
    streams = [workload(n_banks, source, seed) for source in range(SOURCES)]
    heads = [next(stream) for stream in streams]
    pointers = [0] * n_banks
    updates = 0

    for cycle in range(warmup + cycles):
        requests = {}
        for source in range(SOURCES):
            requests.setdefault(heads[source], []).append(source)

        for bank, sources in requests.items():
            start = pointers[bank]
            winner = min(sources, key=lambda source: (source - start) % SOURCES)
            pointers[bank] = (winner + 1) % SOURCES
            heads[winner] = next(streams[winner])
            if cycle >= warmup:
                updates += 1

    return updates / cycles


ROWS = (
    ("uniform", "6 entries", run_queued, uniform, {}),
    ("peak", "6 entries", run_queued, peak, {}),
    ("one column", "6 entries", run_queued, one_column, {}),
    ("one row", "6 entries", run_queued, one_row, {}),
    ("own bank per source", "6 entries", run_queued, own_bank, {}),
    ("uniform", "4 entries", run_queued, uniform, {"depth": 4}),
    ("peak", "4 entries", run_queued, peak, {"depth": 4}),
    ("own bank per source", "4 entries", run_queued, own_bank, {"depth": 4}),
    ("uniform", "no queues", run_unqueued, uniform, {}),
    ("peak", "no queues", run_unqueued, peak, {}),
    ("one column", "6 entries, bank by x", run_queued, one_column_by_x, {}),
)


def main(argv=None):
    parser = argparse.ArgumentParser(description="sustained positions per cycle of the cep_top crossbar")
    parser.add_argument("--cycles", type=int, default=50000, help="measured cycles per run")
    parser.add_argument("--warmup", type=int, default=1000, help="cycles before measuring")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    print(f"positions per cycle, {args.cycles} cycles after {args.warmup}, seed {args.seed}, "
          f"credit round trip 5 cycles")
    header = f"{'stimulus':<21} {'crossbar':<21}" + "".join(f" {'N=' + str(n):>6}" for n in BANK_COUNTS)
    print(header)
    print("-" * len(header))
    for stimulus, crossbar, runner, workload, options in ROWS:
        rates = [runner(n, workload, args.cycles, args.warmup, seed=args.seed, **options)
                 for n in BANK_COUNTS]
        print(f"{stimulus:<21} {crossbar:<21}" + "".join(f" {rate:>6.3f}" for rate in rates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
