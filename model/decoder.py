"""Estimate-decode rounds of one codeword: LLR load, layered offset min-sum with stored rotations, syndrome stop."""

from dataclasses import dataclass, field

import numpy as np

from model import estimator
from model.channel import split_counts
from model.code import BLOCKS, DEGREE, LAYER_COLUMNS, LAYER_EDGES, LAYER_SHIFTS
from model.base_matrix import COLUMNS, ROWS, Z

POSTERIOR_MAX = 127
MESSAGE_MAX = 31
MIN_START = 255


@dataclass(frozen=True)
class Config:
    """Configuration registers, already clamped to their ranges."""
    rounds: int = 3
    iterations: int = 18
    background: int = 64
    offset: int = 2
    kp_shift: int = 4
    ki_shift: int = 6


DEFAULT_CONFIG = Config()


ROTATION_INDEX = (np.arange(Z)[None, :] + np.arange(Z)[:, None]) % Z


def shift_network(word, delta):
    """Cyclic rotator between the memories and the lanes: out[m] = in[(m + delta) mod 32]."""
    return word[ROTATION_INDEX[delta]]


class Memories:
    """Posterior and edge-message memories as stored, with the rotation of each posterior word."""

    def __init__(self):
        self.posterior = np.zeros((COLUMNS, Z), dtype=np.int16)
        self.rotation = np.zeros(COLUMNS, dtype=np.int64)
        self.edge = np.zeros((len(BLOCKS), Z), dtype=np.int16)

    def load(self, llrs):
        self.posterior[:] = np.asarray(llrs, dtype=np.int16).reshape(COLUMNS, Z)
        self.rotation[:] = 0

    def read_block(self, column, shift):
        return shift_network(self.posterior[column], (shift - int(self.rotation[column])) % Z)

    def unrotated(self):
        """Posterior in bit order, read through the shift network as the hard-decision passes do."""
        return np.stack([self.read_block(column, 0) for column in range(COLUMNS)]).reshape(-1)

    def decisions(self):
        return (self.unrotated() < 0).astype(np.uint8)

    def posterior_words(self):
        """Stored posterior words as the contents of u_post0..u_post3, one list of four per column."""
        values = self.posterior.astype(np.int64) & 0xFF
        words = []
        for column in range(COLUMNS):
            macros = []
            for macro in range(4):
                word = 0
                for lane in range(8):
                    word |= int(values[column, 8 * macro + lane]) << (8 * lane)
                macros.append(word)
            words.append(macros)
        return words

    def edge_words(self):
        """Stored edge messages as the contents of u_edge0..u_edge2, one list of three per edge word."""
        values = self.edge.astype(np.int64) & 0x3F
        words = []
        for index in range(len(BLOCKS)):
            macros = [0, 0, 0]
            for macro, first_lane in enumerate((0, 8, 24)):
                for lane in range(8):
                    macros[macro] |= int(values[index, first_lane + lane]) << (6 * lane)

            # lanes 16 to 23 share bits 63:48 of all three macros
            shared = 0
            for lane in range(8):
                shared |= int(values[index, 16 + lane]) << (6 * lane)
            for macro in range(3):
                macros[macro] |= ((shared >> (16 * macro)) & 0xFFFF) << 48
            words.append(macros)
        return words


class Observer:
    """Hooks for the debug trace; the decoder calls them as it goes."""

    def round_start(self, round_index, signal, background, bound, step, table, memories):
        pass

    def layer_done(self, iteration, layer, parity_held, changes, memories):
        pass

    def iteration_done(self, iteration, round_index, parity_held, changes, memories):
        pass


@dataclass
class RoundRecord:
    signal: int
    background: int
    bound: bool
    step: int
    table: list
    iterations: int = 0


@dataclass
class DecodeResult:
    decisions: np.ndarray
    stopped: bool
    iterations: int
    rounds: int
    bound: bool
    timing_error: int
    posterior: np.ndarray
    round_records: list = field(default_factory=list)

    @property
    def no_pulse(self):
        """No slot decided a pulse in the final decisions."""
        return not self.decisions.any()

    @property
    def decoded(self):
        """The status word's success flag: the syndrome stop was taken on a word with some pulse."""
        return self.stopped and not self.no_pulse

    @property
    def information_bits(self):
        return self.decisions[:512]

    def output_words(self):
        """The 16 information words, bit m of word i being decision 32i + m."""
        words = []
        for index in range(16):
            chunk = self.decisions[32 * index:32 * (index + 1)].astype(np.int64)
            words.append(int((chunk << np.arange(32, dtype=np.int64)).sum()))
        return words

    def status_bits(self):
        """Status bits 8:0 and 12, the part that depends on this codeword alone."""
        return (int(self.decoded) | (self.iterations << 1) | (self.rounds << 6) | (int(self.bound) << 8)
                | (int(self.no_pulse) << 12))


def round_schedule(config):
    rounds = config.rounds
    share = config.iterations // rounds
    return [share] * (rounds - 1) + [config.iterations - (rounds - 1) * share]


def run_layer(memories, layer, offset, first_iteration):
    """One layer through the 32 lanes. Returns (parity held, number of lanes and blocks whose sign changed)."""
    columns = LAYER_COLUMNS[layer]
    shifts = LAYER_SHIFTS[layer]
    edges = LAYER_EDGES[layer]

    # read half
    posterior = np.stack([memories.read_block(c, s) for c, s in zip(columns, shifts)]).astype(np.int64)
    if first_iteration:
        messages = np.zeros_like(posterior)
    else:
        messages = memories.edge[edges].astype(np.int64)
    q = posterior - messages
    magnitude = np.abs(q)

    min1 = np.full(Z, MIN_START, dtype=np.int64)
    min2 = np.full(Z, MIN_START, dtype=np.int64)
    index = np.zeros(Z, dtype=np.int64)
    for j in range(DEGREE):
        below_first = magnitude[j] < min1
        below_second = ~below_first & (magnitude[j] < min2)
        min2 = np.where(below_first, min1, np.where(below_second, magnitude[j], min2))
        min1 = np.where(below_first, magnitude[j], min1)
        index = np.where(below_first, j, index)
    q_negative = q < 0
    sign_product = np.bitwise_xor.reduce(q_negative, axis=0)
    parity = np.bitwise_xor.reduce(posterior < 0, axis=0)

    # write half
    chosen = np.where(index[None, :] == np.arange(DEGREE)[:, None], min2[None, :], min1[None, :])
    chosen = np.minimum(np.maximum(chosen - offset, 0), MESSAGE_MAX)
    message_sign = sign_product[None, :] ^ q_negative
    new_messages = np.where(message_sign, -chosen, chosen)
    new_posterior = np.clip(q + new_messages, -POSTERIOR_MAX, POSTERIOR_MAX)
    changes = int(((new_posterior < 0) != (posterior < 0)).sum())

    for j, (column, shift, edge) in enumerate(zip(columns, shifts, edges)):
        memories.posterior[column] = new_posterior[j]
        memories.rotation[column] = shift
        memories.edge[edge] = new_messages[j]
    return not parity.any(), changes


def run_iteration(memories, offset, first_iteration, observer=None, iteration=0):
    """All 32 layers in order. Returns each layer's parity result and sign-change count."""
    observer = observer or Observer()
    parity_held = []
    changes = []
    for layer in range(ROWS):
        held, changed = run_layer(memories, layer, offset, first_iteration)
        parity_held.append(held)
        changes.append(changed)
        observer.layer_done(iteration, layer, held, changed, memories)
    return parity_held, changes


def syndrome_stop(parity_held, changes):
    """Every layer's parity held on the values read and no written posterior changed sign."""
    return all(parity_held) and not any(changes)


def decode(slot_bytes, config=DEFAULT_CONFIG, observer=None):
    """Decode one codeword from its 1,536 slot bytes with the configuration captured for it."""
    observer = observer or Observer()
    early, late = split_counts(slot_bytes)
    counts = early + late
    total = int(counts.sum())

    memories = Memories()
    records = []
    stopped = False
    iterations = 0
    bound = False
    signal = background = 0
    for round_index, round_iterations in enumerate(round_schedule(config)):
        if round_index == 0:
            signal, background, held = estimator.first_means(total, config.background)
        else:
            signal, background, held = estimator.class_means(counts, memories.decisions(), (signal, background))
        bound |= held
        table, step = estimator.llr_table(signal, background)
        memories.load(np.asarray(table, dtype=np.int16)[counts])
        record = RoundRecord(signal, background, held, step, table)
        records.append(record)
        observer.round_start(round_index, signal, background, held, step, table, memories)

        for iteration in range(round_iterations):
            parity_held, changes = run_iteration(memories, config.offset, iteration == 0, observer, iterations)
            observer.iteration_done(iterations, round_index, parity_held, changes, memories)
            iterations += 1
            record.iterations += 1
            if syndrome_stop(parity_held, changes):
                stopped = True
                break
        if stopped:
            break

    posterior = memories.unrotated()
    decisions = (posterior < 0).astype(np.uint8)
    error = estimator.timing_error(early, late, decisions)
    return DecodeResult(decisions, stopped, iterations, len(records), bound, error, posterior, records)
