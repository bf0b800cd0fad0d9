"""Reference of the band mixer and decimator, from the interface's band datapath."""

import math

PHASE_BITS = 32
CIC_WIDTH = 38
CIC_STAGES = 5
FRAME = 20
TAPS = (-5, 10, 54, 10, -5)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


SINE = [math.floor(32767 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5) for i in range(256)]


def sine_cosine(phase):
    quadrant = phase >> 30
    i = (phase >> 22) & 0xFF
    a = SINE[i]
    b = SINE[255 - i]
    return {
        0: (a, b),
        1: (b, -a),
        2: (-a, -b),
        3: (-b, a),
    }[quadrant]


def mix(n, freq, xi, xq):
    phase = (n * freq) % (1 << PHASE_BITS)
    sin, cos = sine_cosine(phase)
    ui = (xi * cos + xq * sin) >> 14
    uq = (xq * cos - xi * sin) >> 14
    return ui, uq


def decimate(u):
    """Decimated samples s(k) of one channel for every complete frame of u."""
    integrators = [0] * CIC_STAGES
    previous = [0] * CIC_STAGES
    history = [0] * len(TAPS)
    out = []
    for n, sample in enumerate(u):
        integrators[0] = wrap(integrators[0] + sample, CIC_WIDTH)
        for k in range(1, CIC_STAGES):
            integrators[k] = wrap(integrators[k] + integrators[k - 1], CIC_WIDTH)
        if n % FRAME != FRAME - 1:
            continue
        value = integrators[-1]
        for k in range(CIC_STAGES):
            value, previous[k] = wrap(value - previous[k], CIC_WIDTH), value
        history = [value >> 22] + history[:-1]
        e = sum(tap * d for tap, d in zip(TAPS, history))
        out.append(sat16(e >> 6))
    return out


def sweeps(restart):
    """(start, end) cycle of every sweep, end being the next restart or the end."""
    starts = [c for c, r in enumerate(restart) if r]
    ends = starts[1:] + [len(restart)]
    return list(zip(starts, ends))
