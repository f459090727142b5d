"""Power-weighted combination of the branch reports, bit-exact."""

from dataclasses import dataclass

from .arith import trunc_div
from .pilot_unit import FLAG_CLOSED_BY_NEXT, FLAG_MISMATCH, FLAG_MOVED, FLAG_NO_PREVIOUS

UNUSABLE = FLAG_NO_PREVIOUS | FLAG_MISMATCH | FLAG_CLOSED_BY_NEXT


@dataclass
class Combination:
    skipped: bool
    used: int
    weights: tuple
    shift: int
    frequency_error: int = 0
    slope_error: int = 0


def combine(reports, power_min, total_min):
    """reports: one Report or None per branch."""
    used = [r is not None and not r.flags & UNUSABLE and r.power >= power_min for r in reports]
    powers = [r.power if u else 0 for r, u in zip(reports, used)]
    peak = max(powers)
    shift = max(0, peak.bit_length() - 8)
    weights = tuple(p >> shift for p in powers)
    used_mask = sum(1 << b for b, u in enumerate(used) if u)
    total_weight = sum(weights)

    moved = any(r is not None and r.flags & FLAG_MOVED for r in reports)
    if moved or total_weight == 0 or sum(powers) < total_min:
        return Combination(True, used_mask, weights, shift)

    phase = sum(w * r.phase for w, r in zip(weights, reports) if w)
    slope = sum(w * r.slope for w, r in zip(weights, reports) if w)
    return Combination(False, used_mask, weights, shift,
                       trunc_div(phase, total_weight), trunc_div(slope, total_weight))
