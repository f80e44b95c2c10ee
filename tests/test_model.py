"""Unit tests of the reference model."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from hjemodel import (  # noqa: E402
    BURST_BOUND,
    SEED_RESET,
    WAYS,
    Beat,
    Segment,
    SliceTables,
    bucket_of,
    check_burst_bound,
    hash_bits,
    make_record,
    run,
    run_segments,
    slice_of,
    split_record,
    worst_burst,
)

SEED_OTHER = 0x0F1E_2D3C_4B5A_6978
WINDOW = 0x100


def keys_in_one_bucket(count, seed=SEED_RESET, start=1):
    """Small keys that share slice and bucket with the first one found."""
    keys = []
    target = None
    key = start
    while len(keys) < count:
        bits = hash_bits(key, seed)
        if target is None:
            target = bits
        if bits == target:
            keys.append(key)
        key += 1
    return keys


def keys_in_one_slice(count, seed=SEED_RESET, start=1):
    """Small keys on one slice, each in a bucket of its own."""
    target = slice_of(start, seed)
    keys = []
    buckets = set()
    key = start
    while len(keys) < count:
        if slice_of(key, seed) == target and bucket_of(key, seed) not in buckets:
            keys.append(key)
            buckets.add(bucket_of(key, seed))
        key += 1
    return keys


def records_of(r_beats, s_beats, **options):
    return sorted(run(r_beats, s_beats, **options).records)


# Hash

def test_hash_hand_values():
    """Worked by hand from the constants table.

    Seed 0 makes row j equal to C[j], so key 1 picks bit 0 of every constant and key 2^63
    picks bit 63 (the top bit of the first hex digit). Seed 1 adds rotl(1, R[j]), which has
    bit 0 set only for R[0] = 0 and bit 63 only for R[7] = 63, so it flips h[0] for key 1
    and h[7] for key 2^63. For the all-ones key every row's parity is the parity of the
    seed (38 ones in SEED_RESET, so even) XOR that of C[j]. Counting ones nibble by nibble
    gives 33, 35, 23, 30, 30, 35, 30, 29, 29, 29, so h = 1,1,1,0,0,1,0,1,1,1 for j = 0..9.
    Slice is {h1, h0} and bucket is h[9:2].
    """
    # key 1, seed 0: h = 1,0,1,0,1,0,1,0,1,0
    assert hash_bits(1, 0) == 0b01_0101_0101
    assert slice_of(1, 0) == 1
    assert bucket_of(1, 0) == 0x55

    # key 2^63, seed 0: h = 1,0,0,1,0,0,0,1,0,1
    assert slice_of(1 << 63, 0) == 1
    assert bucket_of(1 << 63, 0) == 0xA2

    # seed 1 flips h0 for key 1 and h7 for key 2^63
    assert slice_of(1, 1) == 0
    assert bucket_of(1, 1) == 0x55
    assert slice_of(1 << 63, 1) == 1
    assert bucket_of(1 << 63, 1) == 0x82

    # all-ones key under the reset seed: h = 1,1,1,0,0,1,0,1,1,1
    assert slice_of((1 << 64) - 1, SEED_RESET) == 3
    assert bucket_of((1 << 64) - 1, SEED_RESET) == 0xE9

    assert hash_bits(0, SEED_RESET) == 0


@pytest.mark.parametrize("seed", [SEED_RESET, SEED_OTHER])
def test_xor_collision_set_spreads(seed):
    # Keys i * 0x401 land in one bucket for every seed under an XOR-only hash
    keys = [index * 0x401 for index in range(64)]
    assert len({bucket_of(key, seed) for key in keys}) == 64
    assert len({slice_of(key, seed) for key in keys}) == 4


def test_seed_moves_colliding_keys():
    crowded = keys_in_one_bucket(6, SEED_RESET)
    assert len({hash_bits(key, SEED_RESET) for key in crowded}) == 1
    assert len({hash_bits(key, SEED_OTHER) for key in crowded}) > 1


# Formats

def test_beat_and_record_layout():
    beat = Beat.tuple(0x1122_3344_5566_7788, 0x99AA_BBCC, 0xDDEE_FF00)
    assert beat.tdata == 0xDDEE_FF00_99AA_BBCC_1122_3344_5566_7788
    assert beat.tuser == 0
    assert Beat.from_port(0, beat.tdata) == beat
    assert Beat.punct(5).tuser == 1

    record = make_record(0xAB, 1, 2, 3, 4)
    assert record == 0xAB | 1 << 64 | 2 << 96 | 3 << 128 | 4 << 160
    assert split_record(record) == {
        "key": 0xAB, "r_timestamp": 1, "r_payload": 2, "s_timestamp": 3, "s_payload": 4,
    }


# Ordering

def test_tie_puts_r_before_s():
    key = 0x1234
    # S is listed first in time at the ports, but R and S tie at timestamp 10
    r_beats = [Beat.tuple(key, 10, 0xAAAA)]
    s_beats = [Beat.tuple(key, 10, 0x5555)]
    close = [Beat.punct(11)]
    result = run(r_beats + close, s_beats + close)

    slice_index = slice_of(key, SEED_RESET)
    streams = [probe.stream for probe in result.probes[slice_index]]
    assert streams == [0, 1]
    assert result.match_counts(slice_index) == [0, 1]
    assert result.records == [make_record(key, 10, 0xAAAA, 10, 0x5555)]


def test_s_waits_for_r_watermark_strictly_above():
    key = 0x77
    r_beats = [Beat.tuple(0x1, 5), Beat.punct(20)]
    at_watermark = run(r_beats, [Beat.tuple(key, 20)])
    below_watermark = run(r_beats, [Beat.tuple(key, 19)])
    assert at_watermark.counters["PROBES"] == 1
    assert sum(at_watermark.stranded.values()) == 1
    assert below_watermark.counters["PROBES"] == 2


def test_late_tuple_is_dropped():
    key = 0x42
    r_beats = [Beat.tuple(0x1, 10), Beat.tuple(0x2, 20), Beat.tuple(key, 15), Beat.punct(40)]
    s_beats = [Beat.tuple(key, 30), Beat.punct(40)]
    result = run(r_beats, s_beats)
    assert result.counters["R_LATE"] == 1
    assert result.counters["R_TUPLES"] == 2
    assert result.records == []

    # The same tuple in time order is joined
    in_order = [Beat.tuple(0x1, 10), Beat.tuple(key, 15), Beat.tuple(0x2, 20), Beat.punct(40)]
    assert len(run(in_order, s_beats).records) == 1


def test_first_beat_is_never_late():
    result = run([Beat.tuple(0x5, 0x9000_0000), Beat.punct(0x9000_0010)],
                 [Beat.tuple(0x5, 0x9000_0008), Beat.punct(0x9000_0010)])
    assert result.counters["R_LATE"] == 0
    assert result.counters["S_LATE"] == 0
    assert len(result.records) == 1


def test_punctuation_raises_watermark():
    key = 0x99
    s_beats = [Beat.tuple(key, 45)]

    # Without the punctuation S waits for ever on the R watermark of 30
    r_plain = [Beat.tuple(0x1, 30)]
    plain = run(r_plain, s_beats)
    assert plain.counters["PROBES"] == 1
    assert plain.watermarks[0] == (True, 30)

    # A punctuation at 50 lets S pop, and makes a later R tuple at 40 late
    r_punct = [Beat.tuple(0x1, 30), Beat.punct(50), Beat.tuple(key, 40), Beat.tuple(key, 50)]
    raised = run(r_punct, s_beats + [Beat.punct(60)])
    assert raised.watermarks[0] == (True, 50)
    assert raised.counters["R_PUNCT"] == 1
    assert raised.counters["R_LATE"] == 1
    assert raised.counters["PROBES"] == 3
    assert [split_record(record)["r_timestamp"] for record in raised.records] == [50]


def test_old_punctuation_is_counted_and_discarded():
    r_beats = [Beat.tuple(0x1, 30), Beat.punct(20)]
    result = run(r_beats, [Beat.tuple(0x2, 25)])
    assert result.counters["R_PUNCT"] == 1
    assert result.watermarks[0] == (True, 30)


def test_stream_without_partner_stalls():
    result = run([Beat.tuple(0x1, 1), Beat.tuple(0x2, 2), Beat.tuple(0x3, 3)], [])
    assert result.stalled == [1, None]
    assert result.counters["R_TUPLES"] == 1


def test_lead_over_2_30_waits_for_other_stream():
    lead = 1 << 30
    # R at exactly 2^30 ahead passes, one more is held until S moves on
    exact = run([Beat.tuple(0x1, 0), Beat.tuple(0x1, lead)], [Beat.tuple(0x2, 0)])
    assert exact.stalled == [None, None]
    beyond = run([Beat.tuple(0x1, 0), Beat.tuple(0x1, lead + 1)], [Beat.tuple(0x2, 0)])
    assert beyond.stalled == [1, None]
    caught_up = run([Beat.tuple(0x1, 0), Beat.tuple(0x1, lead + 1)],
                    [Beat.tuple(0x2, 0), Beat.tuple(0x2, 1)])
    assert caught_up.stalled == [None, None]


# Tables

@pytest.mark.parametrize("start", [100, 0xFFFF_FFF0])
def test_window_edge(start):
    key = 0x3C
    r_beats = [Beat.tuple(key, start)]
    close = [Beat.punct(start + WINDOW + 2)]
    inside = records_of(r_beats + close, [Beat.tuple(key, start + WINDOW)] + close, window=WINDOW)
    outside = records_of(r_beats + close, [Beat.tuple(key, start + WINDOW + 1)] + close, window=WINDOW)
    assert len(inside) == 1
    assert outside == []


def test_lookup_agrees_with_probe():
    tables = SliceTables()
    key = 0x3C
    bucket = bucket_of(key, SEED_RESET)
    for timestamp in (0, 1, 2):
        tables.probe(0, Beat.tuple(key, timestamp), bucket, WINDOW)
    probe = Beat.tuple(key, WINDOW + 1)
    found = tables.matches(1, probe, bucket, WINDOW)
    assert [entry.timestamp for entry in found] == [1, 2]
    assert len(tables.probe(1, probe, bucket, WINDOW)) == 2


def test_window_change_at_probe_index():
    key = 0x3C
    r_beats = [Beat.tuple(key, 0), Beat.punct(200)]
    s_beats = [Beat.tuple(key, 50), Beat.tuple(key, 60), Beat.punct(200)]
    # Probe order R 0, S 50, S 60, and the window shrinks from the third probe on
    result = run(r_beats, s_beats, window=100, window_changes=[(2, 55)])
    assert [probe.window for probe in result.probes[slice_of(key, SEED_RESET)]] == [100, 100, 55]
    assert [split_record(record)["s_timestamp"] for record in result.records] == [50]

    unchanged = run(r_beats, s_beats, window=100)
    assert len(unchanged.records) == 2


def test_ring_overwrite_and_count():
    keys = keys_in_one_bucket(WAYS + 2)
    r_beats = [Beat.tuple(key, 10 + index) for index, key in enumerate(keys)]
    s_beats = [Beat.tuple(key, 100) for key in keys]
    close = [Beat.punct(200)]
    result = run(r_beats + close, s_beats + close, window=WINDOW)

    # Writes 5 and 6 go to ways 0 and 1 over the first two keys, in each table
    assert result.counters["OVERWRITES"] == 4
    joined = {split_record(record)["key"] for record in result.records}
    assert joined == set(keys[2:])

    slice_index = slice_of(keys[0], SEED_RESET)
    assert result.overwrites_per_slice[slice_index] == 4


def test_same_key_keeps_last_ways():
    key = 0x5A5A
    r_beats = [Beat.tuple(key, index, payload=index) for index in range(7)]
    close = [Beat.punct(50)]
    result = run(r_beats + close, [Beat.tuple(key, 20)] + close, window=WINDOW)
    assert result.counters["OVERWRITES"] == 7 - WAYS
    # Way w keeps the last write whose index is w modulo WAYS (at four ways payloads 4, 5,
    # 6, 3), and records leave in way order
    kept = [max(index for index in range(7) if index % WAYS == way) for way in range(WAYS)]
    assert [split_record(record)["r_payload"] for record in result.records] == kept


# Burst bound

def test_burst_bound_holds_at_bound():
    counts = [0] * BURST_BOUND + [2] * BURST_BOUND
    burst = check_burst_bound(counts * 3)
    assert burst.excess == BURST_BOUND
    assert burst.length == BURST_BOUND


def test_burst_bound_fails_above_bound():
    counts = [0] * 10 + [2] * (BURST_BOUND + 1)
    assert worst_burst(counts).excess == BURST_BOUND + 1
    with pytest.raises(ValueError):
        check_burst_bound(counts)


def test_burst_bound_fails_on_a_real_stream():
    # Three R entries per key, then S probes that match three each
    keys = keys_in_one_slice(5)
    r_beats = []
    s_beats = []
    timestamp = 0
    for key in keys:
        for _ in range(3):
            r_beats.append(Beat.tuple(key, timestamp))
            timestamp += 1
    for key in keys:
        s_beats.append(Beat.tuple(key, timestamp))
        timestamp += 1
    close = [Beat.punct(timestamp)]
    result = run(r_beats + close, s_beats + close)
    counts = result.match_counts(slice_of(keys[0], SEED_RESET))
    assert counts == [0] * 15 + [3] * 5
    assert worst_burst(counts).excess == 10
    with pytest.raises(ValueError):
        check_burst_bound(counts)


# Resets

def test_reset_separates_segments():
    key = 0xC0DE
    before = Segment([Beat.tuple(key, 10), Beat.punct(30)], [Beat.punct(30)])
    after = Segment([Beat.punct(40)], [Beat.tuple(key, 20), Beat.punct(40)], seed=SEED_OTHER)
    results = run_segments([before, after])
    assert [len(result.records) for result in results] == [0, 0]
    assert results[1].counters["R_TUPLES"] == 0
    assert results[1].counters["S_TUPLES"] == 1

    joined = run([Beat.tuple(key, 10), Beat.punct(40)], [Beat.tuple(key, 20), Beat.punct(40)])
    assert len(joined.records) == 1


def test_beats_counter_is_unchecked():
    result = run([Beat.punct(1)], [Beat.punct(1)])
    assert result.counters["BEATS"] is None
    assert result.counters["R_PUNCT"] == 1


# Vectors

def test_vectors_match_generator():
    generator = ROOT / "tests" / "cases" / "generate.py"
    completed = subprocess.run(
        [sys.executable, str(generator), "--check"], capture_output=True, text=True
    )
    assert completed.returncode == 0, completed.stdout + completed.stderr
