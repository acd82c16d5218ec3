"""Cycle model of the grid-cache fill path while a pass reads at full rate.

Fill beats are offered on every cycle, so each tile loads as fast as the banks, fill buffers and
credits allow, while one visibility every 4 cycles reads its support. For each pattern of positions
we take the slowest tile load in beats per cycle and the longest wait from a tile's last accepted
beat to the write of its last word, and the command fails if either misses its bound.
"""

import argparse
import itertools
import multiprocessing
import random
import sys
from functools import lru_cache
from typing import NamedTuple

from model.aquifer_model import BEATS_PER_TILE, beat_bank, grid_reads

MIN_RATE = 0.5
N_FILL = 16
FIRST_READ = 4
TRANSPORT = 2
WRITE_DELAY = 2
CREDIT_DELAY = 2
BUFFER_WORDS = 2
STUCK_EDGES = 1000


class FillResult(NamedTuple):
    rate: float
    load_cycles: int
    last_write: int


@lru_cache(maxsize=None)
def read_masks(col0, row0):
    masks = []
    for reads in grid_reads(col0, row0):
        mask = 0
        for read in reads:
            mask |= 1 << read.bank
        masks.append(mask)
    return tuple(masks)


def simulate(positions, tiles=3, offset=0, stall=None, buffer_words=None):
    """Fill a stream of tiles while visibility k, at positions[k] repeated, reads from edge 4 k + 4.

    stall, if given, is a repeating list of fill_valid values. The result holds the slowest tile and
    the longest wait; last_write counts edges from the acceptance of beat 511 to the tile's last write.
    """
    buffer_words = buffer_words or BUFFER_WORDS
    schedule = [read_masks(col0, row0) for col0, row0 in positions]
    total = tiles * BEATS_PER_TILE
    credits = [buffer_words] * 8
    buffers = [[] for _ in range(8)]
    arrivals = {}
    returns = {}
    accepted = [0] * total
    written = [0] * total
    beat = 0
    ready = True
    edge = 0
    progress = 0

    while beat < total or arrivals or any(buffers):
        if edge - progress > STUCK_EDGES:
            raise RuntimeError(f"fill stuck from edge {progress}")

        # grid reads of the pass
        mask = 0
        if edge >= FIRST_READ:
            visibility, pair = divmod(edge - FIRST_READ, 4)
            mask = schedule[visibility % len(schedule)][pair]

        # beats reach the fill buffers
        for bank, index in arrivals.pop(edge, ()):
            buffers[bank].append((edge, index))
            if len(buffers[bank]) > buffer_words:
                raise AssertionError(f"fill buffer of bank {bank} overflows at edge {edge}")

        # writes into banks left idle
        for bank in range(8):
            queue = buffers[bank]
            if queue and not mask >> bank & 1 and queue[0][0] + WRITE_DELAY <= edge:
                _, index = queue.pop(0)
                written[index] = max(written[index], edge)
                progress = edge
                returns.setdefault(edge + CREDIT_DELAY, []).append(bank)

        # fill port
        valid = edge >= offset and (stall is None or stall[edge % len(stall)])
        if ready and valid and beat < total:
            bank = beat_bank(beat % BEATS_PER_TILE)
            accepted[beat] = edge
            arrivals[edge + TRANSPORT] = [(bank, beat), (bank + 4, beat)]
            credits[bank] -= 1
            credits[bank + 4] -= 1
            beat += 1
            progress = edge

        # credits and the registered ready
        for bank in returns.pop(edge, ()):
            credits[bank] += 1
        if beat < total:
            bank = beat_bank(beat % BEATS_PER_TILE)
            ready = credits[bank] > 0 and credits[bank + 4] > 0
        else:
            ready = False
        edge += 1

    rate = 1.0
    load_cycles = 0
    last_write = 0
    for tile in range(tiles):
        first = tile * BEATS_PER_TILE
        last = first + BEATS_PER_TILE - 1
        cycles = accepted[last] - accepted[first] + 1
        load_cycles = max(load_cycles, cycles)
        rate = min(rate, BEATS_PER_TILE / cycles)
        last_write = max(last_write, max(written[first:last + 1]) - accepted[last])
    return FillResult(rate, load_cycles, last_write)


# Position patterns

def bank_classes():
    """One in-tile position for each distinct read pattern of a visibility."""
    classes = {}
    for col0 in range(16):
        for row0 in range(8):
            classes.setdefault(read_masks(col0, row0), (col0, row0))
    return list(classes.values())


def edge_positions():
    positions = []
    for near in (-7, -5, -3, -1, 57, 59, 61, 63):
        for far in range(8):
            positions.append((near, far))
            positions.append((far, near))
    positions.append((-8, -8))
    positions.append((64, 20))
    return positions


def random_positions(seed, count, low, high):
    generator = random.Random(seed)
    return [(generator.randint(low, high), generator.randint(low, high)) for _ in range(count)]


def random_stall(seed, count, probability):
    generator = random.Random(seed)
    return [generator.random() < probability for _ in range(count)]


class Case(NamedTuple):
    family: str
    positions: tuple
    offset: int = 0
    stall: tuple = None


def sweep_cases(quick=False, seed=1):
    classes = bank_classes()
    cases = []

    # constant positions, every start column and row
    for col0 in range(16):
        for row0 in range(8):
            offsets = (0,) if quick else range(4)
            for offset in offsets:
                cases.append(Case("constant", ((col0, row0),), offset))

    # supports partly off the tile
    for position in edge_positions():
        cases.append(Case("edge", (position,)))

    # alternating pairs and every repeating pattern of three
    lengths = (2,) if quick else (2, 3)
    for length in lengths:
        family = "alternating" if length == 2 else "repeating 3"
        for pattern in itertools.product(classes, repeat=length):
            cases.append(Case(family, pattern))

    # random positions, in the tile and across its edges
    runs = 4 if quick else 32
    for index in range(runs):
        cases.append(Case("random", tuple(random_positions(seed * 1000 + index, 900, 0, 56))))
        cases.append(Case("random edge", tuple(random_positions(seed * 2000 + index, 900, -8, 64))))

    # source stalls move the last beat against the reads
    for index in range(runs):
        stall = tuple(random_stall(seed * 3000 + index, 997, 0.3 + 0.4 * (index % 2)))
        positions = tuple(random_positions(seed * 4000 + index, 900, 0, 56))
        cases.append(Case("random stall", positions, index % 4, stall))
    return cases


def run_case(case):
    return simulate(case.positions, offset=case.offset, stall=case.stall)


def search_worst(seed, rounds, start=None, lengths=(4, 5, 6, 8, 12, 16)):
    """Hill climb over repeating patterns, once for the rate and once for the wait.

    A climb begins with start repeated to its length, or with random classes when start is None.
    """
    classes = bank_classes()
    generator = random.Random(seed)
    found = []
    for target in ("rate", "last_write"):
        for length in lengths:
            if start:
                pattern = [start[index % len(start)] for index in range(length)]
            else:
                pattern = [generator.choice(classes) for _ in range(length)]
            result = simulate(pattern, tiles=2)
            for _ in range(rounds):
                trial = list(pattern)
                for _ in range(generator.randint(1, 2)):
                    trial[generator.randrange(length)] = generator.choice(classes)
                outcome = simulate(trial, tiles=2)
                if target == "rate":
                    worse = outcome.rate <= result.rate
                else:
                    worse = outcome.last_write >= result.last_write
                if worse:
                    pattern, result = trial, outcome
            found.append(Case(f"search {target}", tuple(pattern)))
    return found


def describe(case):
    text = " ".join(f"({col0},{row0})" for col0, row0 in case.positions[:8])
    if len(case.positions) > 8:
        text += f" ... {len(case.positions)} positions"
    if case.offset:
        text += f", fill from edge {case.offset}"
    if case.stall:
        text += ", random source stalls"
    return text


def main(argv=None):
    parser = argparse.ArgumentParser(description="Fill-rate sweep of the grid cache.")
    parser.add_argument("--quick", action="store_true", help="fewer patterns")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=None, help="hill-climb steps for each pattern length")
    args = parser.parse_args(argv)

    rounds = args.rounds or (60 if args.quick else 300)
    cases = sweep_cases(args.quick, args.seed)
    pool = multiprocessing.Pool(args.jobs) if args.jobs > 1 else None
    starmap = pool.starmap if pool else itertools.starmap
    results = list(starmap(run_case, [(case,) for case in cases]))

    # climbs from random patterns and from the slowest pattern of the sweep
    slowest = min((result.rate, case.positions) for case, result in zip(cases, results) if not case.stall)[1]
    tasks = [(args.seed * 7, rounds, None), (args.seed * 7 + 1, rounds, slowest)]
    searched = [case for group in starmap(search_worst, tasks) for case in group]
    cases += searched
    results += list(starmap(run_case, [(case,) for case in searched]))
    if pool:
        pool.close()

    families = {}
    for case, result in zip(cases, results):
        families.setdefault(case.family, []).append((case, result))

    print(f"{'patterns':<18} {'runs':>5} {'min rate':>9} {'max load':>9} {'last write':>11}")
    for family, entries in families.items():
        wait = max(result.last_write for _, result in entries)
        if entries[0][0].stall:
            rate = load = "-"
        else:
            rate = f"{min(result.rate for _, result in entries):.4f}"
            load = max(result.load_cycles for _, result in entries)
        print(f"{family:<18} {len(entries):>5} {rate:>9} {load:>9} {'T + ' + str(wait):>11}")

    # A stalled source sets its own rate, so those runs count only for the wait.
    full_rate = [(case, result) for case, result in zip(cases, results) if not case.stall]
    slowest_case, slowest = min(full_rate, key=lambda entry: entry[1].rate)
    longest_case, longest = max(zip(cases, results), key=lambda entry: entry[1].last_write)
    bound = N_FILL + FIRST_READ
    print()
    print(f"minimum fill rate {slowest.rate:.4f} beats per cycle, {slowest.load_cycles} cycles a tile "
          f"({slowest_case.family}: {describe(slowest_case)})")
    print(f"worst last write T + {longest.last_write}, first read of the pass at T + {bound} "
          f"({longest_case.family}: {describe(longest_case)})")

    failed = False
    if slowest.rate < MIN_RATE:
        print(f"FAIL: fill rate below {MIN_RATE}")
        failed = True
    if longest.last_write >= bound:
        print(f"FAIL: a tile's last write is not before the first read at T + {bound}")
        failed = True
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
