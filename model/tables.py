# Table contents

import math

import gb_arith as ga

SEGMENTS = 256

# Descreening kernel
DESCREEN_WIDTH_NM = 0.4
DESCREEN_UNIT = 80000
CUTOFF_NM = 2.0
R2_NM2_PER_SEGMENT = 4.0 / SEGMENTS

# Born kernel
X_PER_SEGMENT = 0.25

# Radius table
REFERENCE_RADIUS_NM = 0.15
S_PER_INVERSE_ROOT_NM = 1 << 13
RADIUS_GROWTH = 4.0
RADIUS_SPAN_SEGMENTS = 16

# Quantization headroom
HEADROOM = 0.95


def descreen_kernel(r2):
    """Descreening kernel of r2 (nm^2): zero with zero slope at the cutoff."""
    taper = max(0.0, 1.0 - r2 / CUTOFF_NM ** 2)
    return taper * taper / (1.0 + r2 / DESCREEN_WIDTH_NM ** 2) ** 2


def born_kernel(x):
    """Born kernel g(x) = 1 / sqrt(x + exp(-x / 4))."""
    return 1.0 / math.sqrt(x + math.exp(-x / 4.0))


def inverse_root_radius(psi):
    """s of the reference atom in s units at descreening fraction psi."""
    return S_PER_INVERSE_ROOT_NM / math.sqrt(REFERENCE_RADIUS_NM * (1.0 + RADIUS_GROWTH * psi))


def fit_segments(function, step):
    """Quadratic (c0, c1, c2) of every segment through its ends and middle."""
    segments = []
    for seg in range(SEGMENTS):
        f0 = function(seg * step)
        fm = function((seg + 0.5) * step)
        f1 = function((seg + 1) * step)
        c2 = 2.0 * (f1 - 2.0 * fm + f0)
        c1 = f1 - f0 - c2
        segments.append((f0, c1, c2))
    return segments


def quantize(segments, amplitude=None):
    """Scale the segments into entries; return (entries, amplitude).

    Without an amplitude the largest that fits every field is taken.
    """
    top0 = max(abs(c0) for c0, _, _ in segments)
    top1 = max(abs(c1) for _, c1, _ in segments)
    top2 = max(abs(c2) for _, _, c2 in segments)
    fit = HEADROOM * min((1 << 23) / top0, (1 << 19) / top1, (1 << 19) / max(top2, 1e-30))
    assert amplitude is None or amplitude <= fit, "table amplitude overflows an entry field"
    amplitude = fit if amplitude is None else amplitude
    entries = [ga.pack_entry(round(amplitude * c0), round(amplitude * c1), round(amplitude * c2))
               for c0, c1, c2 in segments]
    return entries, amplitude


def descreen_table():
    """Descreening table entries and the value of kernel 1.0 in LSBs."""
    return quantize(fit_segments(descreen_kernel, R2_NM2_PER_SEGMENT), DESCREEN_UNIT)


def kernel_table():
    """Born-kernel table entries and the value of g = 1.0 in LSBs."""
    return quantize(fit_segments(born_kernel, X_PER_SEGMENT))


def radius_table():
    """Radius table entries: corr at each segment start and rs to the next."""
    entries = []
    for seg in range(SEGMENTS):
        start = inverse_root_radius(min(seg, RADIUS_SPAN_SEGMENTS) / RADIUS_SPAN_SEGMENTS)
        end = inverse_root_radius(min(seg + 1, RADIUS_SPAN_SEGMENTS) / RADIUS_SPAN_SEGMENTS)
        corr = round(start)
        rs = round(end) - corr
        entries.append(ga.pack_radius_entry(corr, rs))
    return entries
