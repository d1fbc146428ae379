#!/usr/bin/env python3
"""BIU compute-phase cycle model"""

import argparse
import os
import re
import sys
from collections import deque

BANKS = 4
STEP_LIMIT = 448
ONE_LANE_LIMIT = 576

# Streamer issue to lane input (table read, position read, hand-over).
# The first read goes out in the cycle after compute_start, and the pair
# intake sees computing from that cycle too.
STREAMER_LATENCY = 4
FIRST_ISSUE = 1
COMPUTING_FROM = 1

# Pair intake stages between a taken beat and its output FIFO
PAIR_STAGES = 3
PAIR_FIFO_DEPTH = 6

# Crossbar queue depth per bank
QUEUE_DEPTH = 6

# Bank stages from bank_valid to the write, and drain_start to force_valid
BANK_WRITE_STAGES = 4
DRAIN_LATENCY = 6

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                       "..", "rtl", "biu_pkg.sv")


def package_constant(name):
    with open(PACKAGE) as source:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)",
                          source.read())
    if match is None:
        raise SystemExit(f"FAIL: {name} not found in {PACKAGE}")
    return int(match.group(1))


def bank_of(particle):
    return particle & 3


# Workloads

def chain_words(count=256):
    return [(n % 256, (n + 1) % 256, (n + 2) % 256) for n in range(count)]


def one_bank_words(count=256):
    return [((4 * n) % 256, (4 * n + 4) % 256, (4 * n + 8) % 256)
            for n in range(count)]


def spread_beats(count=256):
    return [(n % 256, (n + 65) % 256, (n + 130) % 256) for n in range(count)]


def random_beats(count=256, seed=1):
    state = seed
    beats = []
    for n in range(count):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        second0 = (state >> 8) & 255
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        second1 = (state >> 8) & 255
        beats.append((n % 256, second0, second1))
    return beats


def one_bank_beats(count=256):
    return [((4 * n) % 256, (4 * n + 84) % 256, (4 * n + 168) % 256)
            for n in range(count)]


WORKLOADS = {
    "chain": (chain_words, spread_beats),
    "chain-random": (chain_words, random_beats),
    "one-bank": (one_bank_words, spread_beats),
    "one-bank-all": (one_bank_words, one_bank_beats),
}


class Config:
    def __init__(self, **kwargs):
        self.lanes = 2
        self.lane_latency = 30
        self.lane_fifo_depth = 8
        self.queue_depth = QUEUE_DEPTH
        self.combine = "window"
        self.reserve = "exact"
        self.priority = "alternate"
        self.queues = "shared"
        self.pair_queue_depth = 4
        self.stall = "hold"
        self.arbiter = "alternate"
        for key, value in kwargs.items():
            setattr(self, key, value)


def distinct(particles):
    seen = []
    for particle in particles:
        if particle not in seen:
            seen.append(particle)
    return seen


def merge(slots):
    """Add slots that name one particle into the first such slot."""
    kept = []
    for particle, weight in slots:
        for index, held in enumerate(kept):
            if held[0] == particle:
                kept[index] = (particle, held[1] + weight)
                break
        else:
            kept.append((particle, weight))
    return kept


def bank_counts(particles):
    counts = [0] * BANKS
    for particle in particles:
        counts[bank_of(particle)] += 1
    return counts


def run(words, beats, config):
    """Simulate one compute phase from compute_start; return figures."""
    exact = config.reserve == "exact" and config.combine == "window"
    split = config.queues == "split"
    depth = [config.queue_depth, config.pair_queue_depth] if split else [config.queue_depth]
    bond_pool = 0
    pair_pool = 1 if split else 0
    pools = len(depth)
    limit = config.lanes * config.lane_fifo_depth
    total_words = len(words)

    # Streamer and lanes
    issued = 0
    taken_words = 0
    arrival = []
    last_issue = None
    walk_done = total_words == 0

    # Pair intake
    beat_next = 0
    pair_ready = False
    last_taken = False
    stages = [None] * PAIR_STAGES
    pair_fifo = deque()
    pair_done = False

    # Crossbar input registers, combining stage, window and queues
    input_bond = None
    input_pair = None
    stage_bond = None
    stage_pair = None
    bond_stalled = False
    window = []
    reserved = [[0] * pools for _ in range(BANKS)]
    queues = [[deque() for _ in range(pools)] for _ in range(BANKS)]
    bank_turn = [0] * BANKS
    queue_peak = 0
    bond_stall = 0
    pair_stall = 0
    written = 0

    # Bank pipelines
    bank_pipe = [deque([None] * BANK_WRITE_STAGES) for _ in range(BANKS)]

    cycle = 0
    while True:
        # One lane takes a word every other cycle
        issue = (cycle >= FIRST_ISSUE and issued < total_words
                 and issued - taken_words < limit
                 and (config.lanes > 1 or last_issue != cycle - 1))
        if issue:
            last_issue = cycle
        lane_word = None
        if taken_words < issued and arrival[taken_words] <= cycle:
            lane_word = words[taken_words]
        intake_beat = pair_fifo[0] if pair_fifo else None
        fill = len(pair_fifo)

        # Window flush on a gap, or after a stalled cycle
        flush = stage_bond is None and (
            input_bond is None or (config.stall == "flush" and bond_stalled))

        # Reservation need of each group
        need_bond = [0] * BANKS
        need_pair = [0] * BANKS
        if input_bond is not None:
            if exact:
                if stage_bond is not None:
                    target = [p for p, _ in merge(stage_bond)]
                elif flush:
                    target = []
                else:
                    target = [p for p, _ in window]
                fresh = [p for p in distinct(input_bond) if p not in target]
                need_bond = bank_counts(fresh)
            else:
                need_bond = bank_counts(input_bond)
        if input_pair is not None:
            if exact:
                need_pair = bank_counts(distinct(input_pair))
            else:
                need_pair = bank_counts(input_pair)

        # Accept
        if split:
            take_bond = input_bond is not None and all(
                need_bond[b] <= depth[bond_pool] - reserved[b][bond_pool]
                for b in range(BANKS))
            take_pair = input_pair is not None and all(
                need_pair[b] <= depth[pair_pool] - reserved[b][pair_pool]
                for b in range(BANKS))
        else:
            # The second group leaves alone the banks that the first needs
            free = [depth[0] - reserved[b][0] for b in range(BANKS)]
            fits_bond = all(need_bond[b] <= free[b] for b in range(BANKS))
            fits_pair = all(need_pair[b] <= free[b] for b in range(BANKS))
            pair_behind = all(need_pair[b] == 0
                              or need_bond[b] + need_pair[b] <= free[b]
                              for b in range(BANKS))
            bond_behind = all(need_bond[b] == 0
                              or need_bond[b] + need_pair[b] <= free[b]
                              for b in range(BANKS))
            bond_first = config.priority == "bond" or (
                config.priority == "alternate" and cycle % 2 == 0)
            if bond_first:
                take_bond = input_bond is not None and fits_bond
                take_pair = input_pair is not None and (
                    pair_behind if input_bond is not None else fits_pair)
            else:
                take_pair = input_pair is not None and fits_pair
                take_bond = input_bond is not None and (
                    bond_behind if input_pair is not None else fits_bond)
        if input_bond is not None and not take_bond:
            bond_stall += 1
        if input_pair is not None and not take_pair:
            pair_stall += 1

        # Combining stage
        writes = []
        if config.combine == "none":
            for group, pool in ((stage_bond, bond_pool), (stage_pair, pair_pool)):
                if group is not None:
                    writes.extend((slot, pool) for slot in group)
        elif config.combine == "cycle":
            group = (stage_bond or []) + (stage_pair or [])
            writes.extend((slot, bond_pool) for slot in merge(group))
        else:
            if stage_bond is not None:
                new_window = []
                for particle, weight in merge(stage_bond):
                    for held in window:
                        if held[0] == particle:
                            weight += held[1]
                    new_window.append((particle, weight))
                touched = [p for p, _ in new_window]
                writes.extend((h, bond_pool) for h in window if h[0] not in touched)
                window = new_window
            elif flush:
                writes.extend((h, bond_pool) for h in window)
                window = []
            if stage_pair is not None:
                writes.extend((slot, pair_pool) for slot in merge(stage_pair))

        # Bank issue from the queue heads
        pops = [[0] * pools for _ in range(BANKS)]
        for b in range(BANKS):
            bank_pipe[b].pop()
            ready = [q for q in range(pools) if queues[b][q]]
            if len(ready) == 2:
                if config.arbiter == "alternate":
                    chosen = bank_turn[b]
                    bank_turn[b] = 1 - bank_turn[b]
                else:
                    chosen = bond_pool if config.arbiter == "bond" else pair_pool
            elif ready:
                chosen = ready[0]
            else:
                chosen = None
            if chosen is None:
                bank_pipe[b].appendleft(None)
            else:
                bank_pipe[b].appendleft(queues[b][chosen].popleft())
                pops[b][chosen] = 1

        # Queue writes
        for slot, pool in writes:
            queues[bank_of(slot[0])][pool].append(slot)
        written += len(writes)
        queue_peak = max(queue_peak, max(len(q) for qs in queues for q in qs))

        # Reservation counters
        for b in range(BANKS):
            accepted = [0] * pools
            if take_bond:
                accepted[bond_pool] += need_bond[b]
            if take_pair:
                accepted[pair_pool] += need_pair[b]
            held = [len(q) for q in queues[b]]
            held[bond_pool] += sum(1 for p, _ in window if bank_of(p) == b)
            for q in range(pools):
                if exact:
                    reserved[b][q] += accepted[q] - pops[b][q]
                    assert reserved[b][q] == held[q] + accepted[q]
                else:
                    reserved[b][q] = held[q] + accepted[q]
                assert reserved[b][q] <= depth[q]

        # Combining stage and input registers
        bond_stalled = input_bond is not None and not take_bond
        stage_bond = [(p, 1) for p in input_bond] if take_bond else None
        stage_pair = [(p, 1) for p in input_pair] if take_pair else None
        if input_bond is None or take_bond:
            input_bond = lane_word
            if lane_word is not None:
                taken_words += 1
        if input_pair is None or take_pair:
            input_pair = intake_beat
            if intake_beat is not None:
                pair_fifo.popleft()

        # Pair intake pipeline under its FIFO credit, counted without the
        # pop of this cycle
        take_beat = pair_ready and beat_next < len(beats)
        push = stages[-1] is not None
        if push:
            pair_fifo.append(stages[-1])
        assert len(pair_fifo) <= PAIR_FIFO_DEPTH
        inflight = (int(take_beat) + sum(1 for s in stages[:-1] if s is not None)
                    + fill + int(push))
        stages = [beats[beat_next] if take_beat else None] + stages[:-1]
        if take_beat:
            last_taken = beat_next == len(beats) - 1
            beat_next += 1
        pair_ready = (cycle >= COMPUTING_FROM and not last_taken
                      and inflight < PAIR_FIFO_DEPTH)
        pair_done = last_taken and all(s is None for s in stages) and not pair_fifo

        # Streamer issue under the in-flight count
        if issue:
            arrival.append(cycle + STREAMER_LATENCY + config.lane_latency)
            issued += 1
        occupancy = [0] * config.lanes
        for n in range(taken_words, issued):
            if arrival[n] <= cycle + 1:
                occupancy[n % config.lanes] += 1
        assert max(occupancy) <= config.lane_fifo_depth
        if issued == total_words and total_words:
            walk_done = cycle + 1 >= arrival[-1] - config.lane_latency

        cycle += 1

        # Compute end in the first cycle with every unit idle
        lanes_idle = taken_words == total_words
        crossbar_idle = (input_bond is None and input_pair is None
                         and stage_bond is None and stage_pair is None
                         and not window
                         and not any(q for qs in queues for q in qs))
        banks_idle = all(all(s is None for s in pipe) for pipe in bank_pipe)
        if walk_done and pair_done and lanes_idle and crossbar_idle and banks_idle:
            break
        if cycle > 20000:
            raise RuntimeError("no progress")

    return {
        "step": cycle + DRAIN_LATENCY,
        "written": written,
        "queue_peak": queue_peak,
        "bond_stall": bond_stall,
        "pair_stall": pair_stall,
    }


def describe(config):
    if config.queues == "split":
        queues = f"split queues {config.queue_depth}+{config.pair_queue_depth}"
    else:
        queues = f"depth {config.queue_depth}"
    return (f"{queues}, {config.combine} combining, {config.reserve} reservation, "
            f"{config.priority} first, window {config.stall}, "
            f"{config.lanes} lane(s) of latency {config.lane_latency}, "
            f"lane FIFO {config.lane_fifo_depth}")


def table(rows):
    print(f"  {'case':<44} {'limit':>5} {'step':>5} {'margin':>6} {'writes':>6} "
          f"{'peak':>4} {'stall b/p':>9}")
    for label, name, config, limit in rows:
        words, beats = WORKLOADS[name]
        result = run(words(), beats(), config)
        margin = f"{limit - result['step']:>6}" if limit else f"{'':>6}"
        stalls = f"{result['bond_stall']}/{result['pair_stall']}"
        print(f"  {label:<44} {limit or '':>5} {result['step']:>5} {margin} "
              f"{result['written']:>6} {result['queue_peak']:>4} {stalls:>9}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-latency", type=int, default=30)
    parser.add_argument("--lane-fifo-depth", type=int,
                        default=package_constant("LANE_FIFO_DEPTH"))
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--sweep", action="store_true",
                        help="also print the alternatives considered")
    args = parser.parse_args()

    chosen = Config(lane_latency=args.lane_latency,
                    lane_fifo_depth=args.lane_fifo_depth,
                    queue_depth=args.queue_depth)
    one_lane = Config(**dict(vars(chosen), lanes=1))
    print(f"Design point: {describe(chosen)}")
    print(f"Step time in cycles, compute start to the first force_valid")
    rows = [
        ("defined workload, two lanes", "chain", chosen, STEP_LIMIT),
        ("defined workload, one lane", "chain", one_lane, ONE_LANE_LIMIT),
        ("chain words, random second particles", "chain-random", chosen, STEP_LIMIT),
        ("bonded updates in one bank", "one-bank", chosen, None),
        ("every update in one bank", "one-bank-all", chosen, None),
    ]
    words, beats = WORKLOADS["chain"]
    result = run(words(), beats(), chosen)
    single = run(words(), beats(), one_lane)
    table(rows)

    if args.sweep:
        print("\nCombining, reservation and queue depth, defined workload and random pairs")
        sweep = []
        for combine, reserve in (("none", "slots"), ("cycle", "slots"),
                                 ("window", "slots"), ("window", "exact")):
            for depth in (6, 8):
                for priority in ("bond", "pair", "alternate"):
                    config = Config(**dict(vars(chosen), combine=combine,
                                           reserve=reserve, queue_depth=depth,
                                           priority=priority))
                    label = f"{combine}, {reserve}, depth {depth}, {priority} first"
                    sweep.append((label, "chain", config, STEP_LIMIT))
                    sweep.append(("  random pairs", "chain-random", config, STEP_LIMIT))
        table(sweep)
        print("\nWindow rule and queue structure, one-bank cases")
        sweep = []
        for queues, stall, depth, pair_depth in (("shared", "hold", 6, 4),
                                                 ("shared", "flush", 6, 4),
                                                 ("split", "hold", 6, 4),
                                                 ("split", "flush", 4, 4)):
            config = Config(**dict(vars(chosen), queues=queues, stall=stall,
                                   queue_depth=depth, pair_queue_depth=pair_depth))
            label = f"{queues} {depth}" + (f"+{pair_depth}" if queues == "split" else "") + f", {stall}"
            sweep.append((label, "chain-random", config, STEP_LIMIT))
            sweep.append(("  bonded updates in one bank", "one-bank", config, None))
            sweep.append(("  every update in one bank", "one-bank-all", config, None))
        table(sweep)
        print("\nLane FIFO depth against lane latency, defined workload")
        sweep = []
        for latency in (15, 20, 30, 40):
            for fifo_depth in (8, 12, 16, 18, 20, 24):
                config = Config(**dict(vars(chosen), lane_latency=latency,
                                       lane_fifo_depth=fifo_depth))
                sweep.append((f"latency {latency}, lane FIFO {fifo_depth}", "chain",
                              config, STEP_LIMIT))
        table(sweep)

    status = "PASS" if result["step"] <= STEP_LIMIT and single["step"] <= ONE_LANE_LIMIT else "FAIL"
    print(f"{status}: step {result['step']} cycles against {STEP_LIMIT}, "
          f"one lane {single['step']} against {ONE_LANE_LIMIT}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
