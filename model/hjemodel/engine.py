"""Untimed model of one engine run from the two input streams."""

from dataclasses import dataclass, field

from .constants import (
    COUNTER_NAMES,
    R,
    S,
    SEED_RESET,
    SLICES,
    WAYS,
    WINDOW_RESET,
)
from .hashing import bucket_of
from .ordering import ingest, pick_order
from .tables import EdgeStats, SliceTables

COUNTER_MASK = 0xFFFF_FFFF


@dataclass
class Probe:
    stream: int
    beat: object
    bucket: int
    window: int
    records: list


@dataclass
class RunResult:
    records: list
    counters: dict
    # probes[slice] in the order that slice processes them
    probes: list
    # Tuples written to a queue but never popped, per (stream, slice)
    stranded: dict
    stalled: list
    overwrites_per_slice: list
    edges: EdgeStats
    watermarks: list = field(default_factory=list)

    def match_counts(self, slice_index):
        return [len(probe.records) for probe in self.probes[slice_index]]

    def counter_values(self):
        """Counter values in register-map order; None where the value depends on timing."""
        return [self.counters[name] for name in COUNTER_NAMES]


def window_schedule(window, window_changes):
    """Sorted (probe index, window) list starting at probe 0."""
    schedule = {0: window}
    for index, value in window_changes:
        schedule[index] = value
    return sorted(schedule.items())


def run(r_beats, s_beats, window=WINDOW_RESET, seed=SEED_RESET, ways=WAYS, window_changes=()):
    """Model one run between core resets.

    window_changes is a list of (probe index, window): a slice uses the new window from
    its own probe with that index on (counting from 0 after the reset). Results do not
    depend on timing, because every slice processes its tuples in (timestamp, stream)
    order whatever the lead hold and back-pressure do.
    """
    admitted = ingest((r_beats, s_beats), seed)
    r_state, s_state = admitted.states

    schedule = window_schedule(window, window_changes)
    records = []
    probes = []
    stranded = {}
    overwrites = []
    edges = EdgeStats()
    for slice_index in range(SLICES):
        order, left = pick_order(
            admitted.queues[R][slice_index], admitted.queues[S][slice_index], r_state, s_state
        )
        stranded[(R, slice_index)] = left[R]
        stranded[(S, slice_index)] = left[S]

        tables = SliceTables(ways)
        slice_probes = []
        step = 0
        current_window = schedule[0][1]
        for index, (stream, beat) in enumerate(order):
            while step + 1 < len(schedule) and schedule[step + 1][0] <= index:
                step += 1
                current_window = schedule[step][1]
            bucket = bucket_of(beat.key, seed)
            found = tables.probe(stream, beat, bucket, current_window)
            slice_probes.append(Probe(stream, beat, bucket, current_window, found))
            records.extend(found)

        probes.append(slice_probes)
        overwrites.append(tables.overwrites)
        edges.at_window += tables.edges.at_window
        edges.one_past_window += tables.edges.one_past_window
        edges.expired += tables.edges.expired

    counters = {
        "R_TUPLES": r_state.tuples,
        "S_TUPLES": s_state.tuples,
        "R_PUNCT": r_state.punctuations,
        "S_PUNCT": s_state.punctuations,
        "R_LATE": r_state.late,
        "S_LATE": s_state.late,
        "PROBES": sum(len(slice_probes) for slice_probes in probes),
        "RECORDS": len(records),
        "BEATS": None,
        "OVERWRITES": sum(overwrites),
    }
    counters = {
        name: None if value is None else value & COUNTER_MASK for name, value in counters.items()
    }

    return RunResult(
        records=records,
        counters=counters,
        probes=probes,
        stranded=stranded,
        stalled=admitted.stalled,
        overwrites_per_slice=overwrites,
        edges=edges,
        watermarks=[(state.started, state.watermark) for state in admitted.states],
    )


@dataclass
class Segment:
    """Traffic between two core resets, with the configuration taken at the reset release."""

    r_beats: list
    s_beats: list
    window: int = WINDOW_RESET
    seed: int = SEED_RESET
    window_changes: tuple = ()


def run_segments(segments, ways=WAYS):
    """A core reset empties queues, tables and watermarks and clears the counters, so no
    pair spans a reset and every segment is modelled on its own. The testbench must let
    each segment drain before the reset."""
    return [
        run(
            segment.r_beats,
            segment.s_beats,
            window=segment.window,
            seed=segment.seed,
            ways=ways,
            window_changes=segment.window_changes,
        )
        for segment in segments
    ]
