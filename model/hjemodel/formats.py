"""Beats on the ingest ports and match records on the result port."""

from dataclasses import dataclass

from .constants import R

KEY_MASK = (1 << 64) - 1
WORD_MASK = 0xFFFF_FFFF


@dataclass(frozen=True)
class Beat:
    punctuation: bool
    key: int
    timestamp: int
    payload: int

    @classmethod
    def tuple(cls, key, timestamp, payload=0):
        return cls(False, key & KEY_MASK, timestamp & WORD_MASK, payload & WORD_MASK)

    @classmethod
    def punct(cls, timestamp, key=0, payload=0):
        # Key and payload of a punctuation are ignored by the design
        return cls(True, key & KEY_MASK, timestamp & WORD_MASK, payload & WORD_MASK)

    @property
    def tdata(self):
        return self.key | (self.timestamp << 64) | (self.payload << 96)

    @property
    def tuser(self):
        return int(self.punctuation)

    @classmethod
    def from_port(cls, tuser, tdata):
        return cls(
            bool(tuser & 1),
            tdata & KEY_MASK,
            (tdata >> 64) & WORD_MASK,
            (tdata >> 96) & WORD_MASK,
        )


def make_record(key, r_timestamp, r_payload, s_timestamp, s_payload):
    return (
        (key & KEY_MASK)
        | (r_timestamp & WORD_MASK) << 64
        | (r_payload & WORD_MASK) << 96
        | (s_timestamp & WORD_MASK) << 128
        | (s_payload & WORD_MASK) << 160
    )


def pair_record(probe_stream, probe, entry):
    """Record of a probe tuple and a matching table entry of the other stream."""
    if probe_stream == R:
        r_side, s_side = probe, entry
    else:
        r_side, s_side = entry, probe
    return make_record(probe.key, r_side.timestamp, r_side.payload, s_side.timestamp, s_side.payload)


def split_record(record):
    return {
        "key": record & KEY_MASK,
        "r_timestamp": (record >> 64) & WORD_MASK,
        "r_payload": (record >> 96) & WORD_MASK,
        "s_timestamp": (record >> 128) & WORD_MASK,
        "s_payload": (record >> 160) & WORD_MASK,
    }

