#!/usr/bin/env python3
"""Reference model of Heliotrope-TNS."""

import argparse
import bisect
import random
import sys
from dataclasses import dataclass

LANES = 4
LANE_BITS = 128
LANE_MASK = (1 << LANE_BITS) - 1
GROUPS = 2048
MAX_N = 8
WORD_MASK = 0xFFFF_FFFF

KIND_ROW = 0b01
KIND_CONFIG = 0b10


# Lanes

@dataclass(frozen=True)
class Row:
    key: int
    row_id: int
    group: int


@dataclass(frozen=True)
class Config:
    n: int
    descending: bool


def clamp_n(field):
    return min(max(field, 1), MAX_N)


def decode_lane(lane):
    kind = (lane >> 126) & 0b11
    if kind == KIND_ROW:
        return Row(key=lane & WORD_MASK,
                   row_id=(lane >> 32) & WORD_MASK,
                   group=(lane >> 64) & (GROUPS - 1))
    if kind == KIND_CONFIG:
        return Config(n=clamp_n(lane & 0xF), descending=bool((lane >> 4) & 1))
    return None


def row_lane(key, row_id, group):
    return (KIND_ROW << 126) | (group << 64) | (row_id << 32) | key


def config_lane(n_field, descending):
    return (KIND_CONFIG << 126) | (int(descending) << 4) | n_field


def split_beat(data):
    return [(data >> (LANE_BITS * i)) & LANE_MASK for i in range(LANES)]


def join_beat(lanes):
    lanes = list(lanes) + [0] * (LANES - len(lanes))
    return sum(lane << (LANE_BITS * i) for i, lane in enumerate(lanes))


# Ordering

def rank_key(key, row_id, descending):
    """Sort key under which the better record is the smaller one."""
    return (-key if descending else key, row_id)


def merge(retained, new, n, descending):
    """Best n of two lists of (key, row_id) pairs, best first."""
    both = list(retained) + list(new)
    both.sort(key=lambda pair: rank_key(pair[0], pair[1], descending))
    return both[:n]


# Group hash

def group_location(group):
    x = (group * 1265) % GROUPS
    h = x ^ (x >> 6)
    return h >> 8, h & 0xFF


def group_of(partition, slot):
    h = (partition << 8) | slot
    x = h ^ (h >> 6)
    return (x * 1041) % GROUPS


# Result records

END_OF_FLUSH = 1 << 79


@dataclass(frozen=True)
class Record:
    group: int
    rank: int
    key: int
    row_id: int
    last: bool

    def encode(self):
        return (self.key
                | (self.row_id << 32)
                | (self.group << 64)
                | (self.rank << 75)
                | (int(self.last) << 78))


class StreamError(Exception):
    pass


def decode_record(word):
    """Record for a result word, None for the end-of-flush record."""
    if word >> 80:
        raise StreamError(f"bits 127:80 not zero in {word:032x}")
    if word & END_OF_FLUSH:
        if word != END_OF_FLUSH:
            raise StreamError(f"end-of-flush record with other bits set: {word:032x}")
        return None
    return Record(group=(word >> 64) & (GROUPS - 1),
                  rank=(word >> 75) & 0b111,
                  key=word & WORD_MASK,
                  row_id=(word >> 32) & WORD_MASK,
                  last=bool((word >> 78) & 1))


def group_records(group, pairs):
    return tuple(Record(group, rank, key, row_id, rank == len(pairs) - 1)
                 for rank, (key, row_id) in enumerate(pairs))


# Unit model

class TnsModel:
    """Takes lanes in port order and returns, for each flush, the records of every group."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.n = MAX_N
        self.descending = False
        self.lists = {}

    def take_lane(self, lane):
        item = decode_lane(lane)
        if isinstance(item, Row):
            self.take_row(item)
            return []
        if isinstance(item, Config):
            return [self.flush(item)]
        return []

    def take_row(self, row):
        order = rank_key(row.key, row.row_id, self.descending)
        entries = self.lists.setdefault(row.group, [])
        if len(entries) == self.n and order >= entries[-1][0]:
            return
        bisect.insort(entries, (order, row.key, row.row_id))
        del entries[self.n:]

    def flush(self, config):
        result = {group: group_records(group, [(key, row_id) for _, key, row_id in entries])
                  for group, entries in self.lists.items()}
        self.lists = {}
        self.n = config.n
        self.descending = config.descending
        return result

    def take_beat(self, beat):
        lanes = split_beat(beat) if isinstance(beat, int) else beat
        flushes = []
        for lane in lanes:
            flushes += self.take_lane(lane)
        return flushes


def expected_stream(flushes):
    """One legal output stream: groups in ascending order, end-of-flush after each query."""
    words = []
    for flush in flushes:
        for group in sorted(flush):
            words += [record.encode() for record in flush[group]]
        words.append(END_OF_FLUSH)
    return words


# Stream checker

class StreamChecker:
    """Checks output words against expected flushes, with any order of groups."""

    def __init__(self, flushes=()):
        self.pending = []
        self.remaining = None
        self.current = None
        self.next_rank = 0
        self.count = 0
        for flush in flushes:
            self.expect(flush)

    def expect(self, flush):
        self.pending.append(dict(flush))

    def fail(self, message):
        raise StreamError(f"word {self.count}: {message}")

    def take(self, word):
        try:
            record = decode_record(word)
        except StreamError as error:
            self.fail(str(error))
        if not self.pending:
            self.fail(f"{word:032x} arrived with no flush outstanding")
        flush = self.pending[0]

        # end of flush
        if record is None:
            if self.current is not None:
                self.fail(f"end-of-flush inside group {self.current}")
            if flush:
                self.fail(f"end-of-flush with groups {sorted(flush)[:8]} not reported")
            self.pending.pop(0)
            self.count += 1
            return

        # first record of a group
        if self.current is None:
            if record.group not in flush:
                self.fail(f"group {record.group} not expected or already reported")
            self.current = record.group
            self.next_rank = 0
        elif record.group != self.current:
            self.fail(f"group {record.group} interleaved with group {self.current}")

        # record against the model
        wanted = flush[self.current][self.next_rank]
        if record != wanted:
            self.fail(f"got {record}, expected {wanted}")
        self.next_rank += 1
        if record.last:
            del flush[self.current]
            self.current = None
        self.count += 1

    def finish(self):
        if self.current is not None:
            self.fail(f"stream ends inside group {self.current}")
        if self.pending:
            self.fail(f"stream ends with {len(self.pending)} end-of-flush records missing")


def check_stream(words, flushes):
    checker = StreamChecker(flushes)
    for word in words:
        checker.take(word)
    checker.finish()


# Case files

def parse_lane(token):
    fields = token.split(":")
    if token == "-":
        return 0
    if fields[0] == "row" and len(fields) == 4:
        key, row_id, group = (int(field, 0) for field in fields[1:])
        if not (0 <= key <= WORD_MASK and 0 <= row_id <= WORD_MASK and 0 <= group < GROUPS):
            raise ValueError(f"field out of range in {token!r}")
        return row_lane(key, row_id, group)
    if fields[0] == "cfg" and len(fields) == 3 and fields[2] in ("asc", "desc"):
        n_field = int(fields[1], 0)
        if not 0 <= n_field <= 15:
            raise ValueError(f"N field out of range in {token!r}")
        return config_lane(n_field, fields[2] == "desc")
    if len(token) == 32:
        return int(token, 16)
    raise ValueError(f"cannot read lane {token!r}")


def read_case(path):
    """Beats of a case file: one beat a line, lanes 0 to 3, '#' starts a comment."""
    beats = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            tokens = line.split("#")[0].split()
            if not tokens:
                continue
            if len(tokens) > LANES:
                raise ValueError(f"{path}:{number}: more than {LANES} lanes")
            try:
                beats.append([parse_lane(token) for token in tokens])
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
    return beats


def read_words(path):
    with open(path) as file:
        return [int(line, 16) for line in file.read().split()]


def run_case(beats):
    model = TnsModel()
    flushes = []
    for beat in beats:
        flushes += model.take_beat(beat)
    return flushes


# Self-test

def selftest(seed=1, rounds=2000):
    locations = {group_location(group) for group in range(GROUPS)}
    assert len(locations) == GROUPS
    assert all(group_of(*group_location(group)) == group for group in range(GROUPS))
    assert [group_location(group)[0] for group in range(8)] == [0, 4, 1, 6, 3, 0, 5, 2]

    # incremental top-N against a full sort
    rng = random.Random(seed)
    for _ in range(rounds):
        n_field = rng.randrange(16)
        descending = rng.random() < 0.5
        model = TnsModel()
        model.take_lane(config_lane(n_field, descending))
        pairs = [(rng.randrange(6), rng.randrange(6)) for _ in range(rng.randrange(1, 20))]
        for key, row_id in pairs:
            model.take_lane(row_lane(key, row_id, 7))
        [flush] = model.take_lane(config_lane(8, False))
        best = merge([], pairs, clamp_n(n_field), descending)
        assert flush == {7: group_records(7, best)}
        check_stream(expected_stream([flush]), [flush])


def main():
    parser = argparse.ArgumentParser(description="Heliotrope-TNS reference model")
    parser.add_argument("case", nargs="?", help="case file: one beat a line")
    parser.add_argument("--check", metavar="WORDS",
                        help="check a file of output records (hex, one a line) against the case")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        selftest()
        print("selftest passed")
    if args.case is None:
        if not args.selftest:
            parser.error("give a case file or --selftest")
        return 0

    flushes = run_case(read_case(args.case))
    if args.check is None:
        for word in expected_stream(flushes):
            print(f"{word:032x}")
        return 0
    try:
        check_stream(read_words(args.check), flushes)
    except StreamError as error:
        print(f"check failed: {error}")
        return 1
    print(f"check passed: {len(flushes)} flushes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
