#!/usr/bin/env python3
"""Cycle model of the request path, used to choose the depth of the spine's request queues."""

import argparse
import itertools
import random
import sys
from collections import deque

from tns_model import GROUPS, group_location

PARTITIONS = 8
SLOTS = 256
LANES = 4
LIMIT = 3960

# Partition
REQUEST_BUFFER = 6
BANKS = 8
PENDING_LIST = 8
SCOREBOARD = 5
MERGE_SPAN = 9
RETAINED_CLASH = 5
SAME_SLOT_GAP = 6

# Latencies from a decision to the first cycle that can use its effect, with nodes 2 and 3
# behind the mid-spine register in both directions. A queue entry is read into the output
# register and sent in the next cycle, and the send itself is the dispatcher's credit pulse.
# A returned partition credit can start a send in the cycle after the node registers it.
LANE_BUS_DELAY = (2, 2, 3, 3)
QUEUE_CREDIT_DELAY = (2, 2, 3, 3)
NODE_TO_INPUT_REGISTER = 2
PARTITION_CREDIT_DELAY = 2


class DelayLine:
    """Whatever is put in cycle t comes out in cycle t + delay."""

    def __init__(self, delay, empty):
        self.items = deque([empty] * delay)

    def take(self):
        return self.items.popleft()

    def put(self, item):
        self.items.append(item)


class Partition:
    def __init__(self):
        self.buffer = deque()
        self.fill = [0] * SLOTS
        self.pending = deque()
        self.issues = deque()
        self.last_issue = {}
        self.appended = 0

    def may_issue(self, cycle):
        while self.issues and cycle - self.issues[0] >= MERGE_SPAN:
            self.issues.popleft()
        if not self.pending or len(self.issues) >= SCOREBOARD:
            return False
        if cycle - RETAINED_CLASH in self.issues:
            return False
        return cycle - self.last_issue.get(self.pending[0], -MERGE_SPAN) >= SAME_SLOT_GAP

    def step(self, cycle, arrivals):
        """Returns the number of request buffer entries freed in this cycle."""
        freed = 0

        # merge issue takes the banks
        if self.may_issue(cycle):
            slot = self.pending.popleft()
            self.fill[slot] = 0
            self.issues.append(cycle)
            self.last_issue[slot] = cycle

        # append
        elif self.buffer:
            slot = self.buffer[0]
            fill = self.fill[slot]
            if fill < BANKS - 1 or (fill == BANKS - 1 and len(self.pending) < PENDING_LIST):
                self.buffer.popleft()
                self.fill[slot] = fill + 1
                if fill == BANKS - 1:
                    self.pending.append(slot)
                self.appended += 1
                freed = 1

        self.buffer.extend(arrivals)
        assert len(self.buffer) <= REQUEST_BUFFER, "request buffer overflow"
        return freed


class Queue:
    """One request queue of a spine node, with the node's credits for its partition."""

    def __init__(self, partition, depth, extra_cycles):
        node = partition % 4
        self.depth = depth
        self.storage = deque()
        self.output_full = False
        self.credits = REQUEST_BUFFER
        self.lane_bus = DelayLine(LANE_BUS_DELAY[node], [])
        self.dispatch_credits = DelayLine(QUEUE_CREDIT_DELAY[node] + extra_cycles, 0)
        self.requests = DelayLine(NODE_TO_INPUT_REGISTER, [])
        self.returned = DelayLine(PARTITION_CREDIT_DELAY, 0)

    def step(self):
        self.storage.extend(self.lane_bus.take())
        self.credits += self.returned.take()
        assert len(self.storage) + self.output_full <= self.depth, "queue overflow"

        # read into the output register, which drives req_valid for one cycle
        self.output_full = bool(self.storage) and self.credits > 0
        if self.output_full:
            self.credits -= 1
            self.requests.put([self.storage.popleft()])
            self.dispatch_credits.put(1)
        else:
            self.requests.put([])
            self.dispatch_credits.put(0)


class Unit:
    def __init__(self, depth, beats, extra_cycles=0):
        self.beats = beats
        self.queues = [Queue(partition, depth, extra_cycles) for partition in range(PARTITIONS)]
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.credits = [depth] * PARTITIONS
        self.ingress = deque()
        self.in_ready = True
        self.accepted = 0
        self.cycle = 0

    def step(self):
        # credits home at the dispatcher
        for partition, queue in enumerate(self.queues):
            self.credits[partition] += queue.dispatch_credits.take()

        # dispatch the oldest beat when every queue it targets has room for its rows
        sends = [[] for _ in range(PARTITIONS)]
        if self.ingress:
            for partition, slot in self.ingress[0]:
                sends[partition].append(slot)
            if all(len(sends[p]) <= self.credits[p] for p in range(PARTITIONS)):
                self.ingress.popleft()
            else:
                sends = [[] for _ in range(PARTITIONS)]
        for partition, queue in enumerate(self.queues):
            self.credits[partition] -= len(sends[partition])
            queue.lane_bus.put(sends[partition])

        # nodes and partitions
        for queue, partition in zip(self.queues, self.partitions):
            queue.step()
            freed = partition.step(self.cycle, queue.requests.take())
            queue.returned.put(freed)

        # ingress with its beat register and skid; in_ready is registered
        if self.in_ready:
            self.ingress.append(next(self.beats))
            self.accepted += LANES
        self.in_ready = len(self.ingress) < 2
        self.cycle += 1

    def rows_in_flight(self):
        count = sum(len(beat) for beat in self.ingress)
        for queue, partition in zip(self.queues, self.partitions):
            count += sum(len(item) for item in queue.lane_bus.items)
            count += len(queue.storage)
            count += sum(len(item) for item in queue.requests.items)
            count += len(partition.buffer)
        return count


def random_beats(seed):
    rng = random.Random(seed)
    while True:
        yield [group_location(rng.randrange(GROUPS)) for _ in range(LANES)]


def ordered_beats():
    groups = itertools.cycle(range(GROUPS))
    while True:
        yield [group_location(next(groups)) for _ in range(LANES)]


def rows_per_kcycle(depth, beats, warm_rows, window_rows, extra_cycles=0):
    """Rate over a window that starts and ends at an accepted beat."""
    unit = Unit(depth, beats, extra_cycles)
    while unit.accepted < warm_rows:
        unit.step()
    start_cycle, start_rows = unit.cycle, unit.accepted
    while unit.accepted < warm_rows + window_rows:
        unit.step()
    appended = sum(partition.appended for partition in unit.partitions)
    assert appended + unit.rows_in_flight() == unit.accepted, "rows lost"
    return 1000 * (unit.accepted - start_rows) / (unit.cycle - start_cycle)


def hot_group_rate(cycles=9000):
    partition = Partition()
    for cycle in range(cycles):
        partition.step(cycle, [0] if len(partition.buffer) < REQUEST_BUFFER else [])
    return 1000 * partition.appended / cycles


def main():
    parser = argparse.ArgumentParser(description="request queue depth study")
    parser.add_argument("--depths", type=int, nargs="+", default=list(range(5, 11)))
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--periods", type=int, default=8,
                        help="measured periods of 8 x 2048 rows, after one warm-up period")
    parser.add_argument("--extra-cycles", type=int, default=0,
                        help="cycles added to the dispatcher's credit return, may be negative")
    args = parser.parse_args()
    extra_cycles = args.extra_cycles
    if min(QUEUE_CREDIT_DELAY) + extra_cycles < 1:
        parser.error("the credit return needs at least one cycle")

    period = BANKS * GROUPS
    warm_rows = period
    window_rows = args.periods * period
    print(f"partition alone, one hot group: {hot_group_rate():.0f} rows per 1000 cycles")
    loops = [LANE_BUS_DELAY[node] + QUEUE_CREDIT_DELAY[node] + extra_cycles for node in (0, 3)]
    print(f"dispatcher credit loop: {loops[0]} cycles to nodes 0 and 1, {loops[1]} to nodes 2 and 3")
    print(f"window: {window_rows} rows after {warm_rows}, {args.seeds} random seeds")
    print()
    print("depth  random mean  random min  groups in order  limit met")
    for depth in args.depths:
        spread = [rows_per_kcycle(depth, random_beats(seed), warm_rows, window_rows, extra_cycles)
                  for seed in range(1, args.seeds + 1)]
        ordered = rows_per_kcycle(depth, ordered_beats(), warm_rows, window_rows, extra_cycles)
        met = min(min(spread), ordered) >= LIMIT
        print(f"{depth:5}  {sum(spread) / len(spread):11.0f}  {min(spread):10.0f}"
              f"  {ordered:15.0f}  {'yes' if met else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
