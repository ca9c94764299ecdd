"""Photon-counting channel: on-off keying with Poisson counts per half slot."""

import numpy as np

COUNT_MAX = 15


def transmit(codeword, signal, background, offset=0.0, seed=0):
    """Counts for each coded bit, as the s_axis_tdata bytes {early[3:0], late[3:0]}.

    A pulse (bit 1) brings `signal` photons on average, a fraction 0.5 + offset of them in the early
    half. Background brings `background` photons a slot, split evenly. Each half saturates at 15.
    """
    if not -0.5 <= offset <= 0.5:
        raise ValueError("timing offset must lie in [-0.5, 0.5]")
    bits = np.asarray(codeword, dtype=np.uint8) & 1
    rng = np.random.default_rng(seed)

    early_mean = bits * signal * (0.5 + offset) + background / 2.0
    late_mean = bits * signal * (0.5 - offset) + background / 2.0
    early = np.minimum(rng.poisson(early_mean), COUNT_MAX)
    late = np.minimum(rng.poisson(late_mean), COUNT_MAX)
    return ((early << 4) | late).astype(np.uint8)


def split_counts(slot_bytes):
    """Early and late counts of each slot byte."""
    slot_bytes = np.asarray(slot_bytes, dtype=np.int64)
    return slot_bytes >> 4, slot_bytes & 15
