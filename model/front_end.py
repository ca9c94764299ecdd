"""Detector front end of the closed timing loop: photons split into early and late halves by the slot offset."""

from collections import namedtuple

import numpy as np

from model.code import encode
from model.decoder import decode
from model.estimator import clamp
from model.stream import BEAT_SPACING, CODEWORD_BEATS, Beat, config_beats, run_stream

# offsets and displacements in 1/1024 slot
HALF_SLOT = 512
COUNT_MAX = 15

# A fixed rounding puts a lone photon in the same half for every small offset, and the loop then rings. An odd
# step makes the dither visit every value of 0 to 511 once in each 512 slots.
DITHER_STEP = 317

LoopSlot = namedtuple("LoopSlot", "edge signal background slot tlast")


def dither(slot):
    """Rounding offset of the signal split, spread over 0 to 511 along the codeword."""
    return DITHER_STEP * slot % HALF_SLOT


def split_slot(signal, background, slot, residual):
    """The tdata byte of slot number `slot` of a codeword, with its pulse `residual` units ahead of the slot's centre.

    Signal photons go early in proportion to the pulse's share of the early half, rounded with a dither that
    changes from slot to slot. Background photons are split evenly, the odd one early in odd slots and late in
    even ones.
    """
    share = clamp(residual + HALF_SLOT // 2, 0, HALF_SLOT)
    early_signal = (signal * share + dither(slot)) // HALF_SLOT
    early_background = (background + 1) // 2 if slot % 2 else background // 2
    early = min(early_signal + early_background, COUNT_MAX)
    late = min(signal - early_signal + background - early_background, COUNT_MAX)
    return (early << 4) | late


def front_end_offset(phases, edge):
    """Offset of the slot boundaries for a beat sampled at this edge: the last correction strobed before it."""
    offset = 0
    for phase in phases:
        if phase.edge < edge:
            offset = phase.corr
    return offset


class DecodeCache:
    """Decodes each codeword once, however often the stream model is run over it."""

    def __init__(self, decode_function=decode):
        self.decode_function = decode_function
        self.results = {}

    def __call__(self, slot_bytes, config):
        key = (bytes(np.asarray(slot_bytes, dtype=np.uint8)), config)
        if key not in self.results:
            self.results[key] = self.decode_function(slot_bytes, config)
        return self.results[key]


def closed_loop(beats, loop_slots, displacement, resets=(), bist=(), decode_function=decode):
    """The block's outputs with its correction fed back through the front end.

    `beats` go to the block as they are. Each of `loop_slots` becomes a data beat split with the residual
    displacement - offset, where the offset is replaced by phase_corr at every phase_valid. A slot depends only
    on the corrections of codewords that ended before its own, so the stream model runs once for each group of
    slots up to a tlast, over the beats before the group. Returns the stream result, the loop slots' beats and
    the offset that each of them used.
    """
    decoder = DecodeCache(decode_function)
    beats = sorted((Beat(*beat) for beat in beats), key=lambda beat: beat.edge)
    slots = sorted((LoopSlot(*slot) for slot in loop_slots), key=lambda slot: slot.edge)
    sent = []
    offsets = []

    groups = []
    for slot in slots:
        if not groups or groups[-1][-1].tlast:
            groups.append([])
        groups[-1].append(slot)

    for group in groups:
        start = group[0].edge
        earlier = [beat for beat in beats + sent if beat.edge < start]
        phases = run_stream(earlier, resets, bist, decoder).phases
        for slot in group:
            offset = front_end_offset(phases, slot.edge)
            tdata = split_slot(slot.signal, slot.background, slot.slot, displacement - offset)
            sent.append(Beat(slot.edge, tdata, 0, int(slot.tlast)))
            offsets.append(offset)

    return run_stream(beats + sent, resets, bist, decoder), sent, offsets


def settling_run(seed, displacement, signal, background, kp_shift, ki_shift, codewords=10):
    """Largest |displacement - offset| in each of `codewords` back-to-back random codewords of a closed loop.

    The gains come in a packet before the first codeword. For each codeword the draws are the information bits,
    then Poisson signal photons for every slot, kept in pulse slots, then Poisson background photons, each slot
    held to 15 photons. The testbench's closed-loop cases draw in the same order.
    """
    rng = np.random.default_rng(seed)
    beats = config_beats(1, kp_shift=kp_shift, ki_shift=ki_shift)
    first = beats[-1].edge + BEAT_SPACING
    slots = []
    for index in range(codewords):
        codeword = encode(rng.integers(0, 2, 512, dtype=np.uint8))
        photons = np.minimum(np.where(codeword == 1, rng.poisson(signal, CODEWORD_BEATS), 0), COUNT_MAX)
        stray = np.minimum(rng.poisson(background, CODEWORD_BEATS), COUNT_MAX - photons)
        start = first + BEAT_SPACING * CODEWORD_BEATS * index
        slots += [LoopSlot(start + BEAT_SPACING * slot, int(photons[slot]), int(stray[slot]), slot,
                           slot == CODEWORD_BEATS - 1) for slot in range(CODEWORD_BEATS)]

    _, _, offsets = closed_loop(beats, slots, displacement)
    largest = [0] * codewords
    for index, offset in enumerate(offsets):
        codeword = index // CODEWORD_BEATS
        largest[codeword] = max(largest[codeword], abs(displacement - offset))
    return largest
