"""Sizes, reset values and hash constants shared with rtl/hje_pkg.sv."""

WAYS = 3
BUCKET_BITS = 8
BUCKETS = 1 << BUCKET_BITS
SLICES = 4
BURST_BOUND = 8

SEED_RESET = 0x9E37_79B9_7F4A_7C15
WINDOW_RESET = 0x0000_1000

HASH_CONSTANTS = (
    0xE220_A839_7B1D_CDAF,
    0x6E78_9E6A_A1B9_65F4,
    0x06C4_5D18_8009_454F,
    0xF88B_B8A8_724C_81EC,
    0x1B39_896A_51A8_749B,
    0x53CB_9F0C_747E_A2EA,
    0x2C82_9ABE_1F45_32E1,
    0xC584_133A_C916_AB3C,
    0x3EE5_7890_41C9_8AC3,
    0xF3B8_488C_368C_B0A6,
)
HASH_ROTATIONS = tuple((9 * row) % 64 for row in range(len(HASH_CONSTANTS)))

# Streams, also the probe_stream encoding
R = 0
S = 1
STREAM_NAMES = ("R", "S")

# Register-map order of the counters
COUNTER_NAMES = (
    "R_TUPLES",
    "S_TUPLES",
    "R_PUNCT",
    "S_PUNCT",
    "R_LATE",
    "S_LATE",
    "PROBES",
    "RECORDS",
    "BEATS",
    "OVERWRITES",
)
