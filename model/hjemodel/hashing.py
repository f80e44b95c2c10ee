"""Seeded AND-XOR hash of a 64-bit key: slice and bucket."""

from functools import lru_cache

from .constants import HASH_CONSTANTS, HASH_ROTATIONS

MASK64 = (1 << 64) - 1


def rotate_left(value, amount):
    amount %= 64
    value &= MASK64
    return ((value << amount) | (value >> (64 - amount))) & MASK64


@lru_cache(maxsize=64)
def hash_rows(seed):
    return tuple(
        rotate_left(seed, rotation) ^ constant
        for rotation, constant in zip(HASH_ROTATIONS, HASH_CONSTANTS)
    )


def hash_bits(key, seed):
    """Return h[9:0] as an integer, h[j] in bit j."""
    bits = 0
    for row_index, row in enumerate(hash_rows(seed)):
        bits |= ((key & row).bit_count() & 1) << row_index
    return bits


def slice_of(key, seed):
    return hash_bits(key, seed) & 0x3


def bucket_of(key, seed):
    return (hash_bits(key, seed) >> 2) & 0xFF
