"""Reference model of the Callicarpa-HJE hash-join engine."""

from .burst import Burst, check_burst_bound, worst_burst
from .constants import (
    BURST_BOUND,
    BUCKETS,
    COUNTER_NAMES,
    HASH_CONSTANTS,
    HASH_ROTATIONS,
    R,
    S,
    SEED_RESET,
    SLICES,
    WAYS,
    WINDOW_RESET,
)
from .engine import RunResult, Segment, run, run_segments
from .formats import Beat, make_record, pair_record, split_record
from .hashing import bucket_of, hash_bits, hash_rows, rotate_left, slice_of
from .ordering import ingest, leads, older, pick_order
from .tables import SliceTables, is_live
