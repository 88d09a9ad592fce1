# Tests of the reference model

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import tns_model as tns  # noqa: E402
from tns_model import (END_OF_FLUSH, Record, StreamError, TnsModel,  # noqa: E402
                       check_stream, config_lane, expected_stream, row_lane)


def run(lanes):
    model = TnsModel()
    flushes = []
    for lane in lanes:
        flushes += model.take_lane(lane)
    return flushes


def keys(records):
    return [record.key for record in records]


def keys_of(pairs):
    return [key for key, _ in pairs]


# Group hash

def test_hash_is_a_bijection():
    locations = [tns.group_location(group) for group in range(tns.GROUPS)]
    assert len(set(locations)) == tns.GROUPS
    assert all(0 <= partition < 8 and 0 <= slot < 256 for partition, slot in locations)


def test_hash_inverse():
    for group in range(tns.GROUPS):
        assert tns.group_of(*tns.group_location(group)) == group
    for partition in range(8):
        for slot in range(256):
            assert tns.group_location(tns.group_of(partition, slot)) == (partition, slot)


def test_first_groups_partitions():
    assert [tns.group_location(group)[0] for group in range(8)] == [0, 4, 1, 6, 3, 0, 5, 2]


def test_hash_spreads_evenly():
    counts = [0] * 8
    for group in range(tns.GROUPS):
        counts[tns.group_location(group)[0]] += 1
    assert counts == [256] * 8


# Lane decode

def test_lane_decode():
    lane = row_lane(0xDEADBEEF, 0x12345678, 2047) | (0x3F << 80) | (0xABC << 112)
    assert tns.decode_lane(lane) == tns.Row(0xDEADBEEF, 0x12345678, 2047)
    packet = config_lane(5, True) | (0xFFFF << 32) | (0x7FF << 64)
    assert tns.decode_lane(packet) == tns.Config(5, True)
    assert tns.decode_lane(row_lane(1, 2, 3) & ~(0b11 << 126)) is None
    assert tns.decode_lane(row_lane(1, 2, 3) | (0b11 << 126)) is None


def test_beat_lane_order():
    beat = tns.join_beat([row_lane(1, 1, 1), 0, config_lane(3, False), row_lane(2, 2, 2)])
    assert tns.split_beat(beat)[2] == config_lane(3, False)
    model = TnsModel()
    [flush] = model.take_beat(beat)
    assert set(flush) == {1}
    assert model.lists[2][0][1:] == (2, 2)


# Results

def test_record_example():
    flushes = run([config_lane(3, False)]
                  + [row_lane(key, row_id, 5) for key, row_id in [(9, 10), (4, 11), (4, 12), (7, 13)]]
                  + [config_lane(8, False)])
    assert flushes[0] == {}
    assert flushes[1] == {5: (Record(5, 0, 4, 11, False),
                              Record(5, 1, 4, 12, False),
                              Record(5, 2, 7, 13, True))}


def test_record_layout():
    word = Record(group=0x7FF, rank=5, key=0x89ABCDEF, row_id=0x01234567, last=True).encode()
    assert word == (0x89ABCDEF | (0x01234567 << 32) | (0x7FF << 64) | (5 << 75) | (1 << 78))
    assert tns.decode_record(word) == Record(0x7FF, 5, 0x89ABCDEF, 0x01234567, True)
    assert END_OF_FLUSH == 1 << 79
    assert tns.decode_record(END_OF_FLUSH) is None


def test_layer_count_case():
    retained = [(key, key) for key in range(2, 17, 2)]
    new = [(key, key) for key in range(1, 16, 2)]
    assert keys_of(tns.merge(retained, new, 3, False)) == [1, 2, 3]

    lanes = [config_lane(3, False)]
    lanes += [row_lane(key, key, 40) for key in range(2, 17, 2)]
    lanes += [row_lane(key, key, 40) for key in range(1, 16, 2)]
    lanes += [config_lane(3, False)]
    assert keys(run(lanes)[1][40]) == [1, 2, 3]


def test_descending_order():
    lanes = [config_lane(4, True)]
    lanes += [row_lane(key, row_id, 8) for row_id, key in enumerate([5, 0xFFFFFFFF, 0, 7, 6])]
    flush = run(lanes + [config_lane(1, False)])[1]
    assert keys(flush[8]) == [0xFFFFFFFF, 7, 6, 5]


def test_ties_by_row_id():
    for descending in (False, True):
        lanes = [config_lane(8, descending)]
        lanes += [row_lane(6, row_id, 1) for row_id in (30, 10, 20)]
        lanes += [row_lane(6, 10, 1), config_lane(1, False)]
        records = run(lanes)[1][1]
        assert [record.row_id for record in records] == [10, 10, 20, 30]
        assert records[0] == Record(1, 0, 6, 10, False)
        assert records[1] == Record(1, 1, 6, 10, False)


def test_n_clamp():
    for field, n in [(0, 1), (1, 1), (7, 7), (8, 8), (9, 8), (15, 8)]:
        lanes = [config_lane(field, False)] + [row_lane(key, 0, 2) for key in range(12, 0, -1)]
        records = run(lanes + [config_lane(0, False)])[1][2]
        assert keys(records) == list(range(1, n + 1))
        assert [record.rank for record in records] == list(range(n))
        assert [record.last for record in records] == [False] * (n - 1) + [True]


def test_reset_settings():
    lanes = [row_lane(key, 0, 0) for key in range(20, 0, -1)] + [config_lane(1, True)]
    assert keys(run(lanes)[0][0]) == list(range(1, 9))


def test_settings_of_ended_query():
    lanes = [config_lane(2, True), row_lane(1, 0, 4), row_lane(3, 0, 4), row_lane(2, 0, 4),
             config_lane(1, False), row_lane(1, 0, 4), row_lane(3, 0, 4), config_lane(8, False)]
    flushes = run(lanes)
    assert keys(flushes[1][4]) == [3, 2]
    assert keys(flushes[2][4]) == [1]


def test_two_configuration_packets_in_one_beat():
    model = TnsModel()
    assert model.take_beat([row_lane(9, 1, 3), row_lane(5, 2, 3), 0, 0]) == []
    first, second = model.take_beat([row_lane(7, 3, 3), config_lane(1, True),
                                     row_lane(4, 4, 6), config_lane(2, False)])
    assert keys(first[3]) == [5, 7, 9]
    assert second == {6: (Record(6, 0, 4, 4, True),)}
    assert (model.n, model.descending) == (2, False)


def test_case_file_two_configuration_packets():
    flushes = tns.run_case(tns.read_case(ROOT / "tests/cases/two_configs_one_beat.txt"))
    assert [sorted(flush) for flush in flushes] == [[3, 9], [3], [3, 1000]]
    assert keys(flushes[0][3]) == [20, 30, 40]
    assert keys(flushes[1][3]) == [60]
    assert keys(flushes[2][3]) == [10]


# Stream checker

def two_group_flush():
    return run([row_lane(3, 0, 1), row_lane(1, 1, 1), row_lane(2, 2, 2), row_lane(9, 3, 2),
                config_lane(8, False)])[0]


def words(*records):
    return [word if isinstance(word, int) else word.encode() for word in records]


def test_checker_accepts_any_group_order():
    flush = two_group_flush()
    group1, group2 = flush[1], flush[2]
    check_stream(words(*group1, *group2, END_OF_FLUSH), [flush])
    check_stream(words(*group2, *group1, END_OF_FLUSH), [flush])


def test_checker_rejects_interleaved_groups():
    flush = two_group_flush()
    group1, group2 = flush[1], flush[2]
    with pytest.raises(StreamError, match="interleaved"):
        check_stream(words(group1[0], group2[0], group1[1], group2[1], END_OF_FLUSH), [flush])


def test_checker_rejects_missing_end_of_flush():
    flushes = [two_group_flush(), {}]
    stream = expected_stream(flushes)
    check_stream(stream, flushes)
    with pytest.raises(StreamError, match="end-of-flush records missing"):
        check_stream(stream[:-1], flushes)


def test_checker_rejects_wrong_rank_order():
    flush = two_group_flush()
    group1, group2 = flush[1], flush[2]
    with pytest.raises(StreamError, match="expected"):
        check_stream(words(group1[1], group1[0], *group2, END_OF_FLUSH), [flush])


def test_checker_rejects_bad_records():
    flush = two_group_flush()
    group1, group2 = flush[1], flush[2]
    stream = words(*group1, *group2, END_OF_FLUSH)
    bad_streams = [
        stream[:1] + stream[2:],
        stream[:-1] + [END_OF_FLUSH | 1],
        [stream[0] | (1 << 100)] + stream[1:],
        [stream[0] ^ (1 << 78)] + stream[1:],
        [stream[0] ^ 1] + stream[1:],
        [END_OF_FLUSH] + stream,
        stream + words(*group1),
        words(*group1, *group1, *group2, END_OF_FLUSH),
    ]
    for stream in bad_streams:
        with pytest.raises(StreamError):
            check_stream(stream, [flush])


# Command line

def model_command(*args):
    return subprocess.run([sys.executable, str(ROOT / "model/tns_model.py"), *args],
                          capture_output=True, text=True)


def test_command_selftest():
    assert model_command("--selftest").returncode == 0


def test_command_check(tmp_path):
    case = ROOT / "tests/cases/record_example.txt"
    result = model_command(str(case))
    assert result.returncode == 0
    lines = result.stdout.split()
    assert lines[1:4] == [f"{record.encode():032x}" for record in
                          (Record(5, 0, 4, 11, False), Record(5, 1, 4, 12, False), Record(5, 2, 7, 13, True))]

    good = tmp_path / "good.txt"
    good.write_text("\n".join(lines) + "\n")
    assert model_command(str(case), "--check", str(good)).returncode == 0

    bad = tmp_path / "bad.txt"
    bad.write_text("\n".join(lines[:2] + lines[3:]) + "\n")
    result = model_command(str(case), "--check", str(bad))
    assert result.returncode == 1
    assert "check failed" in result.stdout


# Queue model

def test_queue_model_partition_rates():
    import queue_model
    assert round(queue_model.hot_group_rate()) == 889
    rate = queue_model.rows_per_kcycle(8, queue_model.ordered_beats(), 8 * 2048, 8 * 2048)
    assert rate >= queue_model.LIMIT
