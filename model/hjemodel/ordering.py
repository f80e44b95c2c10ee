"""Queue-write stage, watermarks, late drop, lead hold and the per-slice head pick."""

from dataclasses import dataclass, field

from .constants import R, S, SLICES
from .hashing import slice_of

TS_MASK = 0xFFFF_FFFF
TS_SIGN = 0x8000_0000
LEAD_LIMIT = 0x4000_0000


def older(a, b):
    """a is older than b: (a - b) mod 2^32 has bit 31 set."""
    return bool((a - b) & TS_SIGN)


def leads(a, b):
    """a is more than 2^30 ahead of b: (a - b) mod 2^32 lies between 2^30 and 3 * 2^30."""
    difference = (a - b) & TS_MASK
    return LEAD_LIMIT < difference < TS_MASK + 1 - LEAD_LIMIT


@dataclass
class StreamState:
    started: bool = False
    watermark: int = 0
    tuples: int = 0
    punctuations: int = 0
    late: int = 0


@dataclass
class IngestResult:
    # queues[stream][slice] holds the tuples written to that queue, in write order
    queues: list
    states: list
    # Index of the first beat that is held for ever, per stream, or None
    stalled: list = field(default_factory=lambda: [None, None])


def is_late(state, beat):
    return state.started and older(beat.timestamp, state.watermark)


def is_held(state, other, beat):
    # Lead rule a: X has started and Y has not
    if state.started and not other.started:
        return True

    # Lead rule b: more than 2^30 ahead of Y's watermark
    return other.started and leads(beat.timestamp, other.watermark)


def write_stage(state, beat):
    """Apply one beat at the queue-write stage. Returns True when a tuple is queued."""
    late = is_late(state, beat)
    state.started = True
    if beat.punctuation:
        state.punctuations += 1
        if not late:
            state.watermark = beat.timestamp
        return False
    if late:
        state.late += 1
        return False
    state.tuples += 1
    state.watermark = beat.timestamp
    return True


def ingest(beats, seed, slices=SLICES):
    """Run both streams through their write stages.

    The lead hold (and a full queue) only delays a beat, except where the other stream
    can never catch up, so we advance whichever stream may move until neither can. The
    held-for-ever beats are reported in `stalled`; the testbench would hang on them.
    Lead rule c (queue heads) clears once the heads pop, so it never stalls a run that
    keeps the stream rules.
    """
    states = [StreamState(), StreamState()]
    queues = [[[] for _ in range(slices)] for _ in (R, S)]
    positions = [0, 0]

    progress = True
    while progress:
        progress = False
        for stream in (R, S):
            state = states[stream]
            other = states[1 - stream]
            stream_beats = beats[stream]
            while positions[stream] < len(stream_beats):
                beat = stream_beats[positions[stream]]
                if not is_late(state, beat) and is_held(state, other, beat):
                    break
                if write_stage(state, beat):
                    queues[stream][slice_of(beat.key, seed)].append(beat)
                positions[stream] += 1
                progress = True

    stalled = [
        positions[stream] if positions[stream] < len(beats[stream]) else None
        for stream in (R, S)
    ]
    return IngestResult(queues, states, stalled)


def pick_order(r_queue, s_queue, r_state, s_state):
    """Order in which one slice pops its two queues, from the final write-stage state.

    Returns the popped (stream, beat) list and the number of tuples left in each queue.
    A head that waits on a queue that will get no more tuples is compared with that
    stream's final watermark, as the pick does once everything has drained.
    """
    order = []
    r_index = 0
    s_index = 0
    while True:
        r_head = r_queue[r_index] if r_index < len(r_queue) else None
        s_head = s_queue[s_index] if s_index < len(s_queue) else None

        if r_head is not None and s_head is not None:
            pop_r = not older(s_head.timestamp, r_head.timestamp)
        elif r_head is not None:
            pop_r = s_state.started and not older(s_state.watermark, r_head.timestamp)
            if not pop_r:
                break
        elif s_head is not None:
            if not (r_state.started and older(s_head.timestamp, r_state.watermark)):
                break
            pop_r = False
        else:
            break

        if pop_r:
            order.append((R, r_head))
            r_index += 1
        else:
            order.append((S, s_head))
            s_index += 1

    left = (len(r_queue) - r_index, len(s_queue) - s_index)
    return order, left
