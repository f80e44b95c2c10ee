#!/usr/bin/env python3
"""Generate the testbench vectors from the reference model: tests/cases/<run>/ at the released
engine's three ways and tests/cases/ways4/<run>/ for the four-way derivative."""

import argparse
import random
import sys
from collections import deque
from pathlib import Path

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parents[1] / "model"))

from hjemodel import (  # noqa: E402
    BURST_BOUND,
    COUNTER_NAMES,
    R,
    S,
    SEED_RESET,
    SLICES,
    WAYS,
    WINDOW_RESET,
    Beat,
    SliceTables,
    bucket_of,
    check_burst_bound,
    hash_bits,
    run,
    slice_of,
)

SEED_SECOND = 0x0F1E_2D3C_4B5A_6978
LEAD = 1 << 30
SUSTAINED_TUPLES = 2400


class Run:
    # Ways per table of the engine whose results are written; build_all sets it.
    ways = WAYS

    def __init__(self, name, r_beats, s_beats, window=WINDOW_RESET, seed=SEED_RESET):
        self.name = name
        self.r_beats = r_beats
        self.s_beats = s_beats
        self.window = window
        self.seed = seed
        self.result = run(r_beats, s_beats, window=window, seed=seed, ways=self.ways)
        self.notes = []

    def files(self):
        result = self.result
        records = sorted(result.records)
        counters = ["ffffffff" if value is None else f"{value:08x}" for value in result.counter_values()]
        return {
            "count.hex": [f"{len(self.r_beats):08x}", f"{len(self.s_beats):08x}",
                          f"{len(records):08x}", f"{len(COUNTER_NAMES):08x}"],
            "cfg.hex": [f"{self.window:08x}", f"{self.seed & 0xFFFF_FFFF:08x}", f"{self.seed >> 32:08x}"],
            "r.hex": [f"{beat.tuser:x}{beat.tdata:032x}" for beat in self.r_beats],
            "s.hex": [f"{beat.tuser:x}{beat.tdata:032x}" for beat in self.s_beats],
            "expected.hex": [f"{record:048x}" for record in records],
            "counters.hex": counters,
        }


# Key sources

def fresh_keys(rng, seed, slice_index=None, used=None):
    """Endless supply of distinct random keys, optionally all hashing to one slice."""
    used = set() if used is None else used
    while True:
        key = rng.getrandbits(64)
        if key in used:
            continue
        if slice_index is not None and slice_of(key, seed) != slice_index:
            continue
        used.add(key)
        yield key


def colliding_keys(rng, seed, count, used):
    """Keys that share one slice and one bucket under `seed`."""
    target = None
    keys = []
    while len(keys) < count:
        key = rng.getrandbits(64)
        if key in used:
            continue
        bits = hash_bits(key, seed)
        if target is None:
            target = bits
        if bits == target:
            keys.append(key)
            used.add(key)
    return keys


# Sustained runs, every tuple to one slice

def build_workload(rng):
    """Blocks of j setup tuples (two per key, no matches) followed by j probes of the
    other stream (two matches each), j in 2..8. Every block averages one match per probe
    and the 8-probe blocks reach n + 8 matches exactly."""
    slice_index = 0
    keys = fresh_keys(rng, SEED_RESET, slice_index)
    r_beats = []
    s_beats = []
    streams = (r_beats, s_beats)
    timestamp = 0x100
    total = 0
    while total < SUSTAINED_TUPLES:
        half = rng.choice((2, 4, 6, 8, 8, 8))

        # Distinct buckets, so no key of the block overwrites another before its probes
        block_keys = []
        buckets = set()
        while len(block_keys) < half // 2:
            key = next(keys)
            bucket = bucket_of(key, SEED_RESET)
            if bucket not in buckets:
                buckets.add(bucket)
                block_keys.append(key)

        setup = rng.choice((R, S))
        for stream in (setup, 1 - setup):
            order = block_keys * 2
            rng.shuffle(order)
            for key in order:
                streams[stream].append(Beat.tuple(key, timestamp, rng.getrandbits(32)))
                timestamp += 1
        total += 2 * half

    # Close both streams, or the last block's probes wait for ever
    r_beats.append(Beat.punct(timestamp))
    s_beats.append(Beat.punct(timestamp))

    workload = Run("workload", r_beats, s_beats)
    counts = workload.result.match_counts(slice_index)
    burst = check_burst_bound(counts)
    assert burst.excess == BURST_BOUND
    assert sum(counts) == len(counts)
    assert set(counts) == {0, 2}
    assert all(not workload.result.probes[other] for other in range(SLICES) if other != slice_index)
    workload.notes.append(
        f"slice {slice_index}, {len(counts)} probes, {sum(counts)} matches, "
        f"worst burst {burst.length} probes with {burst.length + burst.excess} matches"
    )
    return workload


def build_full_burst(rng, ways):
    """Groups of one stream's writes and then three probes from the other stream that
    match ``ways``, ``ways`` and ``ways`` - 1 times: key A written ``ways`` times and
    probed twice, key B written ``ways`` - 1 times and probed once, and ``ways`` - 3
    single writes of other keys. Each group has as many matches as probes, and its three
    probes reach n + 8 matches at four ways (4, 4, 3 after eight writes). There the match
    buffer has no entry to spare for the room flag's one-record error."""
    slice_index = 0
    keys = fresh_keys(rng, SEED_RESET, slice_index)
    r_beats = []
    s_beats = []
    streams = (r_beats, s_beats)
    timestamp = 0x100
    total = 0
    while total < SUSTAINED_TUPLES:
        group_keys = []
        buckets = set()
        while len(group_keys) < ways - 1:
            key = next(keys)
            bucket = bucket_of(key, SEED_RESET)
            if bucket not in buckets:
                buckets.add(bucket)
                group_keys.append(key)
        key_a, key_b, others = group_keys[0], group_keys[1], group_keys[2:]
        setup = rng.choice((R, S))
        writes = [key_a] * ways + [key_b] * (ways - 1) + others
        for key in writes:
            streams[setup].append(Beat.tuple(key, timestamp, rng.getrandbits(32)))
            timestamp += 1
        for key in (key_a, key_a, key_b):
            streams[1 - setup].append(Beat.tuple(key, timestamp, rng.getrandbits(32)))
            timestamp += 1
        total += len(writes) + 3

    r_beats.append(Beat.punct(timestamp))
    s_beats.append(Beat.punct(timestamp))

    burst = Run("workload", r_beats, s_beats)
    counts = burst.result.match_counts(slice_index)
    bound = check_burst_bound(counts)
    assert sum(counts) == len(counts)
    assert bound.excess == 3 * ways - 4 <= BURST_BOUND
    assert set(counts) == {0, ways - 1, ways}
    burst.notes.append(
        f"slice {slice_index}, {len(counts)} probes, {sum(counts)} matches, "
        f"worst burst {bound.length} probes with {bound.length + bound.excess} matches"
    )
    return burst


def build_random02(rng):
    """Every probe has 0 or 2 matches, drawn at random. A 2 needs a key with exactly two
    live entries in the other table, and a 0 preferably completes such a pair, so we
    steer the draw with the slice's own tables."""
    slice_index = 2
    window = WINDOW_RESET
    keys = fresh_keys(rng, SEED_RESET, slice_index)
    tables = SliceTables(Run.ways)
    recent = deque(maxlen=256)
    streams = ([], [])
    timestamp = 0x200
    targets = []

    def count(stream, key, bucket):
        probe = Beat.tuple(key, timestamp)
        return len(tables.matches(stream, probe, bucket, window))

    for _ in range(SUSTAINED_TUPLES):
        target = rng.choice((0, 2))
        stream = rng.choice((R, S))
        chosen = None

        if target == 2:
            for candidate_stream in (stream, 1 - stream):
                candidates = [key for key, bucket in recent if count(candidate_stream, key, bucket) == 2]
                if candidates:
                    chosen = rng.choice(candidates)
                    stream = candidate_stream
                    break
            if chosen is None:
                target = 0

        if target == 0 and rng.random() < 0.7:
            # Second entry of a key that has one entry of this stream and none of the other
            candidates = [
                key for key, bucket in recent
                if count(stream, key, bucket) == 0 and count(1 - stream, key, bucket) == 1
            ]
            if candidates:
                chosen = rng.choice(candidates)

        if chosen is None:
            chosen = next(keys)
            target = 0
            recent.append((chosen, bucket_of(chosen, SEED_RESET)))

        beat = Beat.tuple(chosen, timestamp, rng.getrandbits(32))
        found = tables.probe(stream, beat, bucket_of(chosen, SEED_RESET), window)
        assert len(found) == target
        targets.append(target)
        streams[stream].append(beat)
        timestamp += 1

    streams[R].append(Beat.punct(timestamp))
    streams[S].append(Beat.punct(timestamp))

    random02 = Run("random02", streams[R], streams[S], window=window)
    counts = random02.result.match_counts(slice_index)
    assert counts == targets
    burst = check_burst_bound(counts, bound=1 << 30)
    random02.notes.append(
        f"slice {slice_index}, {len(counts)} probes, {counts.count(2)} with two matches, "
        f"mean {sum(counts) / len(counts):.3f}, worst burst {burst.length} probes "
        f"with {burst.length + burst.excess} matches"
    )
    return random02


# Mixed traffic, all slices

def with_extras(rng, stream_events, late_every, punct_every):
    """Turn sorted (time, key, payload) events into beats, adding punctuations (some of
    them older than the watermark) and late tuples."""
    beats = []
    watermark = None
    previous_key = None
    for index, (time, key, payload) in enumerate(stream_events):
        if watermark is not None and index % punct_every == punct_every // 2:
            # Punctuation up to the next tuple's time, then a tuple that it makes late
            raised = rng.randint(watermark, time)
            beats.append(Beat.punct(raised, rng.getrandbits(64), rng.getrandbits(32)))
            watermark = raised
            if previous_key is not None and rng.random() < 0.5:
                beats.append(Beat.tuple(previous_key, raised - 1, rng.getrandbits(32)))
        if watermark is not None and index % punct_every == 0 and index:
            # Punctuation older than the watermark: counted and discarded
            beats.append(Beat.punct(watermark - rng.randint(1, 40)))
        if watermark is not None and index % late_every == late_every // 3:
            beats.append(Beat.tuple(key, watermark - rng.randint(1, 30), rng.getrandbits(32)))
        beats.append(Beat.tuple(key, time, payload))
        watermark = time
        previous_key = key
    return beats


def build_mixed(rng):
    """Small key set on all slices: six keys collide in one bucket under the reset seed
    and four under the second seed. Opposite-stream tuples are placed at exactly the
    window and one past it, some pairs tie, and timestamps wrap through zero."""
    window = 0x80
    used = set()
    common = [key for key, _ in zip(fresh_keys(rng, SEED_RESET, used=used), range(14))]
    crowded_reset = colliding_keys(rng, SEED_RESET, 6, used)
    crowded_second = colliding_keys(rng, SEED_SECOND, 4, used)
    keys = common + crowded_reset * 2 + crowded_second * 2

    events = []
    time = 0xFFFF_FF00
    for _ in range(440):
        time += rng.choice((0, 0, 1, 1, 2, 3, 5))
        events.append((time, rng.choice((R, S)), rng.choice(keys), rng.getrandbits(32)))

    # Window edges and same-key ties
    for time, stream, key, _ in rng.sample(events, 24):
        events.append((time + window, 1 - stream, key, rng.getrandbits(32)))
        events.append((time + window + 1, 1 - stream, key, rng.getrandbits(32)))
    for time, stream, key, _ in rng.sample(events, 8):
        events.append((time, 1 - stream, key, rng.getrandbits(32)))

    events.sort(key=lambda event: (event[0], event[1]))
    per_stream = [[(time, key, payload) for time, stream, key, payload in events if stream == wanted]
                  for wanted in (R, S)]
    r_beats = with_extras(rng, per_stream[R], late_every=67, punct_every=41)
    s_beats = with_extras(rng, per_stream[S], late_every=59, punct_every=37)

    # Both streams close above the other's last tuple
    close = events[-1][0] + 1
    r_beats.append(Beat.punct(close))
    s_beats.append(Beat.punct(close))

    mixed = Run("mixed", r_beats, s_beats, window=window)
    seed_run = Run("seed", r_beats, s_beats, window=window, seed=SEED_SECOND)

    for label, crowded, other_seed in (("reset", crowded_reset, SEED_SECOND),
                                        ("second", crowded_second, SEED_RESET)):
        own_seed = SEED_RESET if label == "reset" else SEED_SECOND
        assert len({hash_bits(key, own_seed) for key in crowded}) == 1
        spread = len({hash_bits(key, other_seed) for key in crowded})
        assert spread == len(crowded)
        mixed.notes.append(f"{len(crowded)} keys share one bucket under the {label} seed "
                           f"and take {spread} slice-bucket pairs under the other")
    return mixed, seed_run


# Skewed queues

def build_skew(rng):
    """Phase A: R lags at low timestamps on slices 2 and 3 while S fills slice 1's queue
    and then sends key A to slice 0 at 101, with R's key A at 102 behind the lag. Phase B
    mirrors it: S lags on slices 0 and 1, R fills slice 2's queue, then R's key B at 501
    on slice 3 and S's key B at 502."""
    seed = SEED_RESET
    used = set()
    pools = [[key for key, _ in zip(fresh_keys(rng, seed, index, used), range(48))] for index in range(SLICES)]
    key_a = next(fresh_keys(rng, seed, 0, used))
    key_b = next(fresh_keys(rng, seed, 3, used))

    def tuples(count, first, last, slices):
        span = last - first
        return [
            Beat.tuple(rng.choice(pools[rng.choice(slices)]), first + span * index // count, rng.getrandbits(32))
            for index in range(count)
        ]

    r_beats = []
    s_beats = []

    # Phase A
    r_beats += tuples(200, 0, 10, (2, 3))
    r_beats.append(Beat.tuple(key_a, 102, 0xA0A0_0102))
    r_beats += tuples(60, 103, 300, (0, 1, 2, 3))
    s_beats += tuples(80, 10, 90, (1,))
    s_beats.append(Beat.tuple(key_a, 101, 0xA0A0_0101))
    s_beats += tuples(129, 102, 300, (0, 1, 2, 3))

    # Phase B
    r_beats += tuples(80, 400, 480, (2,))
    r_beats.append(Beat.tuple(key_b, 501, 0xB0B0_0501))
    r_beats += tuples(129, 503, 700, (0, 1, 2, 3))
    s_beats += tuples(200, 300, 400, (0, 1))
    s_beats.append(Beat.tuple(key_b, 502, 0xB0B0_0502))
    s_beats += tuples(60, 503, 700, (0, 1, 2, 3))

    r_beats.append(Beat.punct(1000))
    s_beats.append(Beat.punct(1000))

    skew = Run("skew", r_beats, s_beats)
    for key, r_time, s_time in ((key_a, 102, 101), (key_b, 501, 502)):
        pairs = [record for record in skew.result.records
                 if record & ((1 << 64) - 1) == key
                 and (record >> 64) & 0xFFFF_FFFF == r_time
                 and (record >> 128) & 0xFFFF_FFFF == s_time]
        assert len(pairs) == 1
    skew.notes.append("key A pairs R 102 with S 101 on slice 0, key B pairs R 501 with S 502 on slice 3")
    return skew


# Timestamp gaps and an early-ending stream

def build_gap(rng):
    """Window 2^30. S jumps by exactly 2^30 twice; R ends early with punctuations at
    2^30, 2^31 and 3 * 2^30. S tuples at exactly the window after a unique R key match,
    one more does not. The last S tuple, at 3 * 2^30, is never popped because S waits
    until the R watermark is strictly above it."""
    window = LEAD
    used = set()
    keys = [key for key, _ in zip(fresh_keys(rng, SEED_RESET, used=used), range(10))]
    unique = fresh_keys(rng, SEED_RESET, used=used)

    # Section before the gaps
    events = []
    for _ in range(60):
        events.append((rng.randint(16, 600), R, rng.choice(keys)))
    for _ in range(60):
        events.append((rng.randint(16, 300), S, rng.choice(keys)))
    edge_times = sorted(rng.sample(range(301, 600), 8))
    edge_keys = [next(unique) for _ in edge_times]
    for time, key in zip(edge_times, edge_keys):
        events.append((time, R, key))
    events.sort(key=lambda event: (event[0], event[1]))

    r_beats = [Beat.tuple(key, time, rng.getrandbits(32)) for time, stream, key in events if stream == R]
    s_beats = [Beat.tuple(key, time, rng.getrandbits(32)) for time, stream, key in events if stream == S]
    r_beats += [Beat.punct(LEAD), Beat.punct(2 * LEAD), Beat.punct(3 * LEAD)]

    # S runs on
    last = s_beats[-1].timestamp
    s_beats.append(Beat.tuple(rng.choice(keys), last + LEAD, rng.getrandbits(32)))
    for time, key in zip(edge_times, edge_keys):
        s_beats.append(Beat.tuple(key, LEAD + time, rng.getrandbits(32)))
        s_beats.append(Beat.tuple(key, LEAD + time + 1, rng.getrandbits(32)))
    s_beats.append(Beat.tuple(rng.choice(keys), LEAD + 1000, rng.getrandbits(32)))
    s_beats.append(Beat.tuple(rng.choice(keys), 2 * LEAD + 1000, rng.getrandbits(32)))
    s_beats.append(Beat.tuple(rng.choice(keys), 3 * LEAD - 1, rng.getrandbits(32)))
    s_beats.append(Beat.tuple(next(unique), 3 * LEAD, rng.getrandbits(32)))

    gap = Run("gap", r_beats, s_beats, window=window)
    stranded = {place: count for place, count in gap.result.stranded.items() if count}
    assert sum(stranded.values()) == 1
    assert gap.result.edges.at_window >= len(edge_times)
    gap.notes.append("one S tuple (timestamp 3 * 2^30) stays in its queue")
    return gap


def build_all(ways=WAYS):
    Run.ways = ways
    mixed, seed_run = build_mixed(random.Random(3))
    runs = [
        build_workload(random.Random(1)),
        build_random02(random.Random(2)),
        mixed,
        build_skew(random.Random(4)),
        build_gap(random.Random(5)),
        seed_run,
    ]
    for case in runs:
        result = case.result
        assert result.stalled == [None, None], (case.name, result.stalled)
        if case.name != "gap":
            assert not any(result.stranded.values()), (case.name, result.stranded)
    return runs


def full_burst(ways):
    Run.ways = ways
    return [build_full_burst(random.Random(6), ways)]


def summary(case):
    result = case.result
    counters = result.counters
    lines = [
        f"{case.name}: {len(case.r_beats)} R beats, {len(case.s_beats)} S beats, "
        f"{counters['PROBES']} probes, {counters['RECORDS']} records, "
        f"{counters['OVERWRITES']} overwrites, late {counters['R_LATE']}/{counters['S_LATE']}, "
        f"punctuations {counters['R_PUNCT']}/{counters['S_PUNCT']}, "
        f"edges at/past window {result.edges.at_window}/{result.edges.one_past_window}"
    ]
    lines += [f"  {note}" for note in case.notes]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    arguments = parser.parse_args()

    # The full-burst vectors take the workload run's name, so that the bench's workload
    # test measures them when pointed at their folder with +cases.
    sets = [(WAYS, CASES, build_all), (4, CASES / "ways4", build_all), (4, CASES / "ways4_burst", full_burst)]
    stale = []
    for ways, root, build in sets:
        print(f"{ways} ways, in {root.relative_to(CASES.parents[1])}")
        root.mkdir(exist_ok=True)
        for case in build(ways):
            folder = root / case.name
            folder.mkdir(exist_ok=True)
            for name, lines in case.files().items():
                text = "".join(line + "\n" for line in lines)
                path = folder / name
                if arguments.check:
                    if not path.exists() or path.read_text() != text:
                        stale.append(str(path.relative_to(CASES)))
                else:
                    path.write_text(text)
            print(summary(case))

    if stale:
        print("stale vectors: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
