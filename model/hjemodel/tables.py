"""R and S tables of one slice: ring order, overwrites and the window check."""

from dataclasses import dataclass

from .constants import BUCKETS, WAYS, R, S
from .formats import pair_record
from .ordering import TS_MASK


def is_live(probe_timestamp, entry_timestamp, window):
    return (probe_timestamp - entry_timestamp) & TS_MASK <= window


@dataclass
class EdgeStats:
    # Key-equal valid entries seen by probes, split by their age against the window
    at_window: int = 0
    one_past_window: int = 0
    expired: int = 0


class SliceTables:
    def __init__(self, ways=WAYS, buckets=BUCKETS):
        self.ways = ways
        self.entries = [[[None] * ways for _ in range(buckets)] for _ in (R, S)]
        self.pointer = [[0] * buckets for _ in (R, S)]
        self.full = [[False] * buckets for _ in (R, S)]
        self.overwrites = 0
        self.edges = EdgeStats()

    def valid_ways(self, stream, bucket):
        if self.full[stream][bucket]:
            return range(self.ways)
        return range(self.pointer[stream][bucket])

    def matches(self, stream, beat, bucket, window):
        """Entries of the other table that a probe of `stream` would match, in way order."""
        other = 1 - stream
        found = []
        for way in self.valid_ways(other, bucket):
            entry = self.entries[other][bucket][way]
            if entry.key == beat.key and is_live(beat.timestamp, entry.timestamp, window):
                found.append(entry)
        return found

    def probe(self, stream, beat, bucket, window):
        """Read the other table, then write the probe into its own table. Returns records."""
        other = 1 - stream
        records = []
        for way in self.valid_ways(other, bucket):
            entry = self.entries[other][bucket][way]
            if entry.key != beat.key:
                continue
            age = (beat.timestamp - entry.timestamp) & TS_MASK
            if age == window:
                self.edges.at_window += 1
            elif age == (window + 1) & TS_MASK:
                self.edges.one_past_window += 1
            if is_live(beat.timestamp, entry.timestamp, window):
                records.append(pair_record(stream, beat, entry))
            else:
                self.edges.expired += 1

        way = self.pointer[stream][bucket]
        if self.full[stream][bucket]:
            self.overwrites += 1
        self.entries[stream][bucket][way] = beat
        way += 1
        if way == self.ways:
            way = 0
            self.full[stream][bucket] = True
        self.pointer[stream][bucket] = way
        return records
