"""Frequency plan"""

import math

from .constants import DETECTION_RATE, F_LIMIT

MIN_M = 4
SPAN = 1.0e6
BESIDE = 1.5


class PlanError(Exception):
    pass


def step(k):
    return DETECTION_RATE / 2**k


def m_limit(k, span=SPAN):
    return int(math.floor(span / step(k) + 1e-9))


def word(m, k):
    return m * 2 ** (31 - k)


def check(m, k, span=SPAN):
    if m != int(m):
        raise PlanError(f"m = {m} is not a whole number")
    if abs(m) < MIN_M:
        raise PlanError(f"m = {m}: |m| must be at least {MIN_M}, so |f_x| >= {MIN_M * step(k):.1f} Hz")
    if abs(m) > m_limit(k, span) or abs(word(m, k)) > F_LIMIT:
        raise PlanError(f"m = {m}: f_x = {m * step(k):.1f} Hz lies outside ±{span:g} Hz")


def frequency_plan(k, f_rev, points=40, span=SPAN, delta=None, explicit=None):
    """Sorted (m, n) pairs, n the revolution harmonic that a point sits beside or 0"""
    if not 8 <= k <= 22:
        raise PlanError(f"k = {k} outside 8 to 22")
    limit = m_limit(k, span)
    if limit < MIN_M:
        raise PlanError(f"k = {k} leaves no point with {MIN_M} <= |m| <= {limit}")
    chosen = {}
    if explicit:
        for m in explicit:
            check(m, k, span)
            n = int(round(m * step(k) / f_rev))
            chosen[m] = n if n and abs(m * step(k) - n * f_rev) <= BESIDE * step(k) else 0
        return sorted(chosen.items())

    # uniform points on each side of the carrier
    side = max(points // 2, 1)
    for sign in (-1, 1):
        for index in range(side):
            fraction = index / (side - 1) if side > 1 else 1.0
            m = sign * int(round(MIN_M + fraction * (limit - MIN_M)))
            chosen.setdefault(m, 0)

    # two points beside every revolution harmonic in the band
    delta = step(k) if delta is None else delta
    n = 1
    while n * f_rev + delta <= span:
        for sign in (-1, 1):
            for offset in (-delta, delta):
                m = int(round((sign * n * f_rev + offset) / step(k)))
                if MIN_M <= abs(m) <= limit:
                    chosen[m] = sign * n
        n += 1
    for m in chosen:
        check(m, k, span)
    return sorted(chosen.items())
