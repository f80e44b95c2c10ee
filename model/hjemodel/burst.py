"""Burst bound: any n consecutive probes of a slice yield at most n + bound matches."""

from dataclasses import dataclass

from .constants import BURST_BOUND


@dataclass
class Burst:
    excess: int
    start: int
    length: int


def worst_burst(match_counts):
    """Largest sum of (matches - 1) over a non-empty run of consecutive probes."""
    best = None
    current = 0
    current_start = 0
    for index, count in enumerate(match_counts):
        if index == 0 or current < 0:
            current = 0
            current_start = index
        current += count - 1
        if best is None or current > best.excess:
            best = Burst(current, current_start, index - current_start + 1)
    return best


def check_burst_bound(match_counts, bound=BURST_BOUND):
    """Raise ValueError when some run of probes exceeds the bound."""
    burst = worst_burst(match_counts)
    if burst is not None and burst.excess > bound:
        raise ValueError(
            f"{burst.length} probes from probe {burst.start} yield "
            f"{burst.length + burst.excess} matches, above n + {bound}"
        )
    return burst
