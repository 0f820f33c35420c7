"""Manifold rows whose scores tie, and the one-bit arithmetic variants that they tell apart."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aoa_model as model  # noqa: E402

# VARIANTS
# Each stands for one bit of a split multiplier's partial product that is wrong: the
# imaginary squares of the eigen norm (bit 8), the real product of eigen row 1 (bit 2),
# and the search's imaginary product of antennas 1 and 3 (bit 6, only when clear).
NORM_SQUARE = "norm_square"
ROW1_PRODUCT = "row1_product"
SEARCH_PRODUCT = "search_product"


def bit(value, position):
    return (value >> position) & 1


def eigen_step(matrix, v, variant):
    w = []
    for i, row in enumerate(matrix):
        re = im = 0
        for (rr, ri), (vr, vi) in zip(row, v):
            re += rr * vr - ri * vi
            im += rr * vi + ri * vr
            if variant == ROW1_PRODUCT and i == 1:
                re += -4 if bit((rr + ri) * vi, 2) == 0 else 4
        w.append((re, im))
    components = [value for pair in w for value in pair]
    peak = max(abs(value) for value in components)
    if peak == 0:
        return list(v)
    sh = peak.bit_length() - 14
    u = [value >> sh if sh >= 0 else value << -sh for value in components]
    n2 = sum(value * value for value in u)
    if variant == NORM_SQUARE:
        for value in u[1::2]:
            n2 += 256 if bit(value * (value & 0xFF), 8) == 0 else -256
    e = 20 if n2 < 1 << 28 else 22 if n2 < 1 << 30 else 24
    rs = model.RS_TABLE[n2 >> e]
    s = 4 + e // 2
    scaled = []
    for position, value in enumerate(u):
        product = value * rs
        if variant == ROW1_PRODUCT and position == 2:
            product += -4 if bit(rs * u[3], 2) == 0 else 4
        scaled.append((product + (1 << (s - 1))) >> s)
    return [(scaled[2 * i], scaled[2 * i + 1]) for i in range(4)]


def eigen(terms, variant):
    matrix = model.hermitian(terms)
    v = model.start_vector(terms)
    for _ in range(model.STEPS):
        v = eigen_step(matrix, v, variant)
    return v


def row_score(row, v, variant):
    re = im = 0
    for antenna, ((mi, mq), (vi, vq)) in enumerate(zip(row, v)):
        re += mi * vi + mq * vq
        im += mi * vq - mq * vi
        if variant == SEARCH_PRODUCT and antenna % 2 == 1:
            if bit(((vq - vi) * (mi & 0xFF)) & ((1 << 25) - 1), 6) == 0:
                im += 64
    sr = re >> 16
    si = im >> 16
    return sr * sr + si * si


def search(v, rows, variant):
    best_row = 0
    best_score = -1
    for index, row in enumerate(rows):
        score = row_score(row, v, variant)
        if score > best_score:
            best_row, best_score = index, score
    return best_row


def variant_angle(result, rows, variant):
    if variant == SEARCH_PRODUCT:
        return search(result.v, rows, variant)
    return model.search(eigen(result.entry.terms, variant), rows)


# TIED ROWS
def aligned_row(v, peak=30000):
    top = max(max(abs(re), abs(im)) for re, im in v)
    return [(round(re * peak / top), round(im * peak / top)) for re, im in v]


def tied_rows(result, variants, rng, tries=400000, spread=3):
    """Rows (first, second) near v: the exact scores take first, every variant second."""
    v = result.v
    others = {variant: eigen(result.entry.terms, variant) for variant in variants if variant != SEARCH_PRODUCT}
    base = aligned_row(v)
    for _ in range(tries):
        first = [(re + rng.randint(-spread, spread), im + rng.randint(-spread, spread)) for re, im in base]
        second = [(re + rng.randint(-spread, spread), im + rng.randint(-spread, spread)) for re, im in first]
        if model.row_score(first, v) < model.row_score(second, v):
            continue
        for variant in variants:
            if variant == SEARCH_PRODUCT:
                moved = row_score(second, v, variant) > row_score(first, v, variant)
            else:
                moved = model.row_score(second, others[variant]) > model.row_score(first, others[variant])
            if not moved:
                break
        else:
            return first, second
    raise RuntimeError(f"no tied rows for tag {result.tag}")


def weighted_rows(v, antenna, share=0.95, peak=20000):
    """Rows (first, second): first aligned with v, second without one antenna at share of its score."""
    first = aligned_row(v, peak)
    rest = [(0, 0) if index == antenna else element for index, element in enumerate(first)]
    scale = math.sqrt(share * model.row_score(first, v) / model.row_score(rest, v))
    second = [(round(re * scale), round(im * scale)) for re, im in rest]
    return first, second
