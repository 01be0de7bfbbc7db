# ============================================================================
# hag_queue.py : distributor queue model and accepted row rate
# ============================================================================

import random

BANKS      = 4
SLOTS      = 4
FIFO_DEPTH = 8


# ----------------------------------------------------------------------------
# Key patterns, as the bank of each slot of a beat
# ----------------------------------------------------------------------------

def uniform_beats(rng):
    while True:
        yield [rng.randrange(BANKS) for _ in range(SLOTS)]


def spread_even_beats(rng):
    while True:
        banks = list(range(BANKS))
        rng.shuffle(banks)
        yield banks


def one_key_beats(rng):
    bank = rng.randrange(BANKS)
    while True:
        yield [bank] * SLOTS


PATTERNS = {
    "uniform": uniform_beats,
    "spread even": spread_even_beats,
    "one key": one_key_beats,
}


# ----------------------------------------------------------------------------
# Distributor
# ----------------------------------------------------------------------------

def accepted_rate(depth, pattern="uniform", cycles=100_000, seed=1):
    """Rows accepted per cycle with per-bank FIFOs of the given depth.

    A full beat is offered every cycle. It is taken only when every FIFO has
    room for all of its rows, judged on the occupancy at the start of the
    cycle. A FIFO sends one row to its bank in a cycle only if it held a row
    at the start of that cycle, so a row leaves no earlier than the cycle
    after it is written.
    """
    rng = random.Random(seed)
    beats = PATTERNS[pattern](rng)
    occupancy = [0] * BANKS
    beat = next(beats)
    accepted = 0
    warmup = min(1000, cycles // 10)

    for cycle in range(warmup + cycles):
        load = [0] * BANKS
        for bank in beat:
            load[bank] += 1
        drain = [1 if occupancy[bank] else 0 for bank in range(BANKS)]

        if all(occupancy[bank] + load[bank] <= depth for bank in range(BANKS)):
            for bank in range(BANKS):
                occupancy[bank] += load[bank]
            if cycle >= warmup:
                accepted += len(beat)
            beat = next(beats)

        for bank in range(BANKS):
            occupancy[bank] -= drain[bank]

    return accepted / cycles


def rate_table(depths=(4, 8, 16), cycles=100_000):
    table = {}
    for pattern in PATTERNS:
        for depth in depths:
            table[(pattern, depth)] = accepted_rate(depth, pattern, cycles)
    return table


def format_rate_table(table, depths=(4, 8, 16)):
    header = f"{'keys':<12}" + "".join(f"{'depth ' + str(depth):>10}" for depth in depths)
    lines = ["Accepted rows per cycle, 4x4 distributor", header, "-" * len(header)]
    for pattern in PATTERNS:
        lines.append(f"{pattern:<12}" + "".join(f"{table[(pattern, depth)]:>10.3f}" for depth in depths))
    return "\n".join(lines)
