"""Unit tests of the reference model."""

import math
import unittest

import numpy as np

from model import estimator
from model.base_matrix import INFO_COLUMNS, ROWS, Z
from model.channel import transmit
from model.code import BITS, BLOCKS, INFO_BITS, LAYER_COLUMNS, LAYER_SHIFTS, SHIFTS, encode, four_cycles
from model.code import is_codeword, syndrome
from model.decoder import Config, Memories, decode, round_schedule, run_iteration, run_layer, syndrome_stop
from model.front_end import LoopSlot, closed_loop, dither, settling_run, split_slot
from model.stream import LATENCY, codeword_beats, config_beats, packet_beats, packet_config, run_stream

SPACING = 12288


def random_codeword(seed):
    info = np.random.default_rng(seed).integers(0, 2, INFO_BITS)
    return encode(info)


def float_llr_table(signal, background):
    """Poisson LLR in floating point, quantized to quarter steps with ties away from zero."""
    table = []
    for k in range(31):
        x = (signal - k * math.log(1.0 + signal / background)) * 4
        magnitude = math.floor(abs(x) + 0.5)
        table.append(max(-31, min(31, -magnitude if x < 0 else magnitude)))
    return table


class LlrTableTest(unittest.TestCase):

    def test_log_table_error(self):
        # the 64-entry table takes the middle of each 1/64 interval, so the error is at most
        # ln(1 + 1/64) - ln(1 + 0.5/64), plus the rounding of the entries and of ln 2
        bound = 4096 * (math.log(1 + 1 / 64) - math.log(1 + 0.5 / 64)) + 0.5 + 13 * 0.14
        for value in range(1, 1 << 14):
            self.assertLessEqual(abs(estimator.lnfx(value) - 4096 * math.log(value)), bound, value)

    def test_quantizer_ties_away_from_zero(self):
        self.assertEqual(estimator.quantize(511), 0)
        self.assertEqual(estimator.quantize(512), 1)
        self.assertEqual(estimator.quantize(-512), -1)
        self.assertEqual(estimator.quantize(-1535), -1)
        self.assertEqual(estimator.quantize(-1536), -2)
        self.assertEqual(estimator.quantize(31 * 1024 + 511), 31)
        self.assertEqual(estimator.quantize(40 * 1024), 31)
        self.assertEqual(estimator.quantize(-40 * 1024), -31)

    def test_table_against_poisson_llr(self):
        # The log table is within 0.0083 of ln, so the step L is within 0.017 and x_k within 0.017 k.
        # Entries saturate at -31 before k = 13 at these points, which keeps the error below a quarter
        # step, so rounding can move an entry by one step at most. One step is the tolerance.
        for signal, background in ((1.0, 0.5), (2.0, 0.1), (0.5, 0.5)):
            fixed_signal = round(signal * 256)
            fixed_background = round(background * 256)
            table, _ = estimator.llr_table(fixed_signal, fixed_background)
            reference = float_llr_table(signal, background)
            differences = [abs(a - b) for a, b in zip(table, reference)]
            self.assertLessEqual(max(differences), 1, (signal, background, table, reference))
            self.assertLessEqual(sum(differences), 2, (signal, background, table, reference))

    def test_one_photon_llr_at_r4_point(self):
        # 1,536 slots, half pulses, signal 1 and background 0.5: T = 1,536
        signal, background, bound = estimator.first_means(1536, 128)
        self.assertEqual((signal, background, bound), (256, 128, False))
        table, step = estimator.llr_table(signal, background)
        self.assertEqual(table[0], 4)
        self.assertEqual(table[1], 0)
        self.assertEqual(step, estimator.lnfx(384) - estimator.lnfx(128))


class EstimatorTest(unittest.TestCase):

    def test_first_means_background_held(self):
        signal, background, bound = estimator.first_means(3072, 512)
        self.assertEqual((signal, background, bound), (1024 - 512, 256, True))

    def test_first_means_floors(self):
        self.assertEqual(estimator.first_means(30, 64), (6, 2, True))
        self.assertEqual(estimator.first_means(5, 64), (1, 1, True))
        self.assertEqual(estimator.first_means(0, 64), (1, 1, True))
        self.assertEqual(estimator.first_means(46080, 8191), (15360 - 2 * 3840, 3840, True))
        self.assertEqual(estimator.first_means(46080, 64), (8191, 64, True))

    def test_class_means(self):
        counts = np.zeros(1536, dtype=np.int64)
        decisions = np.zeros(1536, dtype=np.uint8)
        decisions[:512] = 1
        counts[:512] = 3
        counts[512:612] = 1
        signal, background, bound = estimator.class_means(counts, decisions, (999, 99))
        self.assertEqual(background, (100 * 256) // 1024)
        self.assertEqual(signal, 3 * 256 - (100 * 256) // 1024)
        self.assertFalse(bound)

    def test_class_means_empty_class_keeps_previous(self):
        counts = np.ones(1536, dtype=np.int64)
        self.assertEqual(estimator.class_means(counts, np.zeros(1536), (500, 60)), (500, 60, False))
        self.assertEqual(estimator.class_means(counts, np.ones(1536), (500, 60)), (500, 60, False))

    def test_class_means_negative_signal_held(self):
        counts = np.zeros(1536, dtype=np.int64)
        decisions = np.zeros(1536, dtype=np.uint8)
        decisions[:10] = 1
        counts[10:] = 2
        signal, background, bound = estimator.class_means(counts, decisions, (500, 60))
        self.assertEqual((signal, background, bound), (1, 512, True))

    def test_timing_filter(self):
        self.assertEqual(estimator.timing_update(0, 100, 4, 6), (1, 6))
        self.assertEqual(estimator.timing_update(1000, 0, 4, 6), (1000, 62))
        self.assertEqual(estimator.timing_update(0, -100, 4, 6), (-2, -8))
        self.assertEqual(estimator.timing_update(32767, 23040, 0, 0), (32767, 2047))
        self.assertEqual(estimator.timing_update(-32767, -23040, 15, 0), (-32767, -2048))

    def test_phase_limit(self):
        # the specification's table, at kp 0, ki 15 and an integrator of 0
        rows = [(2047, 0, 2047, False), (2048, 0, 2047, True), (-2047, -1, -2048, False), (-2048, -1, -2048, True)]
        for error, integrator, correction, limited in rows:
            self.assertEqual(estimator.timing_step(0, error, 0, 15), (integrator, correction, limited), error)

        # a saturated integrator alone gives 2047 or -2048 without the flag
        self.assertEqual(estimator.timing_step(32767, 100, 15, 15), (32767, 2047, False))
        self.assertEqual(estimator.timing_step(-32767, 100, 15, 15), (-32767, -2048, False))
        self.assertEqual(estimator.timing_step(-32767, -100, 15, 15), (-32767, -2048, True))
        self.assertEqual(estimator.timing_step(32767, 23040, 0, 0), (32767, 2047, True))

    def test_timing_error_sign(self):
        codeword = random_codeword(5)
        early_heavy = decode(transmit(codeword, 6.0, 0.2, 0.2, seed=5))
        late_heavy = decode(transmit(codeword, 6.0, 0.2, -0.2, seed=5))
        self.assertGreater(early_heavy.timing_error, 400)
        self.assertLess(late_heavy.timing_error, -400)


class CodeTest(unittest.TestCase):

    def test_shape_of_base_matrix(self):
        self.assertEqual(len(BLOCKS), 160)
        for row in range(ROWS):
            degree = sum(1 for value in SHIFTS[row] if value >= 0)
            self.assertEqual(degree, 5)
            self.assertEqual(SHIFTS[row][INFO_COLUMNS + row], 0)
            if row:
                self.assertEqual(SHIFTS[row][INFO_COLUMNS + row - 1], 0)
            self.assertEqual(LAYER_COLUMNS[row], sorted(LAYER_COLUMNS[row]))

    def test_no_four_cycles(self):
        self.assertEqual(four_cycles(), [])

    def test_four_cycle_found_when_planted(self):
        shifts = [list(row) for row in SHIFTS]
        row, other = 1, 2
        shared = INFO_COLUMNS + 1
        first = next(c for c in range(INFO_COLUMNS) if shifts[row][c] >= 0 and shifts[other][c] < 0)
        shifts[other][first] = (shifts[row][first] - shifts[row][shared] + shifts[other][shared]) % Z
        self.assertIn((row, other, first, shared), four_cycles(shifts))

    def test_encoder_gives_zero_syndrome(self):
        for seed in range(20):
            codeword = random_codeword(seed)
            self.assertEqual(codeword.shape, (BITS,))
            self.assertTrue(is_codeword(codeword), seed)

    def test_single_error_is_seen(self):
        codeword = random_codeword(1)
        for bit in (0, 511, 512, 1535):
            damaged = codeword.copy()
            damaged[bit] ^= 1
            self.assertFalse(is_codeword(damaged), bit)

    def test_circulant_convention(self):
        # check m of layer r sees bit 32c + ((m + s) mod 32)
        for edge in (0, 5, 77):
            row, column, shift = BLOCKS[edge]
            bits = np.zeros(BITS, dtype=np.uint8)
            bits[32 * column + (3 + shift) % Z] = 1
            checks = syndrome(bits)
            self.assertEqual(checks[row, 3], 1)
            self.assertEqual(int(checks[row].sum()), 1)


def reference_decode(slot_bytes, config):
    """Layered offset min-sum on bit-ordered arrays, without the memories or the shift network."""
    early, late = slot_bytes >> 4, slot_bytes & 15
    counts = (early + late).astype(np.int64)
    posterior = np.zeros(BITS, dtype=np.int64)
    messages = np.zeros((len(BLOCKS), Z), dtype=np.int64)
    signal = background = 0
    iterations = 0
    for round_index, round_iterations in enumerate(round_schedule(config)):
        if round_index == 0:
            signal, background, _ = estimator.first_means(int(counts.sum()), config.background)
        else:
            signal, background, _ = estimator.class_means(counts, posterior < 0, (signal, background))
        table, _ = estimator.llr_table(signal, background)
        posterior = np.array(table)[counts]
        for iteration in range(round_iterations):
            stable = True
            edge = 0
            for row in range(ROWS):
                positions = [32 * c + (np.arange(Z) + s) % Z
                             for c, s in zip(LAYER_COLUMNS[row], LAYER_SHIFTS[row])]
                for m in range(Z):
                    p = [int(posterior[index[m]]) for index in positions]
                    r = [0 if iteration == 0 else int(messages[edge + j, m]) for j in range(5)]
                    q = [a - b for a, b in zip(p, r)]
                    order = sorted(range(5), key=lambda j: (abs(q[j]), j))
                    low, second = abs(q[order[0]]), abs(q[order[1]])
                    negative = sum(1 for value in q if value < 0) % 2
                    if sum(1 for value in p if value < 0) % 2:
                        stable = False
                    for j in range(5):
                        magnitude = min(max((second if j == order[0] else low) - config.offset, 0), 31)
                        sign = negative ^ (q[j] < 0)
                        message = -magnitude if sign else magnitude
                        updated = max(-127, min(127, q[j] + message))
                        if (updated < 0) != (p[j] < 0):
                            stable = False
                        posterior[positions[j][m]] = updated
                        messages[edge + j, m] = message
                edge += 5
            iterations += 1
            if stable:
                return posterior, iterations
    return posterior, iterations


class DecoderTest(unittest.TestCase):

    def test_layer_by_hand(self):
        memories = Memories()
        values = [20, -6, 9, -40, 127]
        for column, value in zip(LAYER_COLUMNS[0], values):
            memories.posterior[column] = value
        held, changes = run_layer(memories, 0, 2, first_iteration=True)
        expected = [24, -13, 13, -44, 127]
        for column, value in zip(LAYER_COLUMNS[0], expected):
            self.assertEqual(memories.posterior[column].tolist(), [value] * Z)
        self.assertEqual(memories.edge[:5, 0].tolist(), [4, -7, 4, -4, 4])
        self.assertTrue(held)
        self.assertEqual(changes, 0)
        self.assertEqual(memories.rotation[LAYER_COLUMNS[0]].tolist(), LAYER_SHIFTS[0])

    def test_rotation_matches_bit_order_decoder(self):
        for seed, signal in ((11, 2.2), (12, 1.6)):
            codeword = random_codeword(seed)
            slots = transmit(codeword, signal, 0.4, 0.0, seed=seed)
            config = Config(rounds=2, iterations=4)
            posterior, iterations = reference_decode(slots.astype(np.int64), config)
            result = decode(slots, config)
            self.assertEqual(result.iterations, iterations)
            self.assertTrue(np.array_equal(result.posterior, posterior), seed)

    def test_good_signal_stops_early(self):
        codeword = random_codeword(21)
        result = decode(transmit(codeword, 5.0, 0.3, 0.05, seed=21))
        self.assertTrue(result.decoded)
        self.assertLess(result.iterations, 8)
        self.assertEqual(result.rounds, 1)
        self.assertTrue(np.array_equal(result.decisions, codeword))
        self.assertEqual(result.status_bits(), 1 | (result.iterations << 1) | (1 << 6))

    def test_decoded_means_codeword(self):
        decoded = 0
        for seed in range(4):
            result = decode(transmit(random_codeword(seed), 2.8, 0.3, 0.0, seed=seed))
            if result.decoded:
                decoded += 1
                self.assertTrue(is_codeword(result.decisions), seed)
        self.assertGreater(decoded, 0)

    def test_stop_needs_stable_signs(self):
        # Every check holds on the values read, but an old message turns one bit of column 47, which
        # only the last layer reads. Posteriors of 1 stay put because the offset cancels every message.
        memories = Memories()
        memories.posterior[:] = 1
        memories.posterior[47] = 20
        last_edge = len(BLOCKS) - 1
        self.assertEqual(BLOCKS[last_edge][1], 47)
        memories.edge[last_edge, 0] = 25
        parity_held, changes = run_iteration(memories, 2, first_iteration=False)
        self.assertTrue(all(parity_held))
        self.assertEqual(sum(changes), 1)
        self.assertEqual(int(memories.posterior[47, 0]), -5)
        self.assertFalse(syndrome_stop(parity_held, changes))

    def test_stop_needs_parity(self):
        # a lone wrong bit in column 47 fails the last layer without turning
        memories = Memories()
        memories.posterior[:] = 1
        memories.posterior[47, 0] = -30
        parity_held, changes = run_iteration(memories, 2, first_iteration=True)
        self.assertEqual(parity_held.count(False), 1)
        self.assertEqual(sum(changes), 0)
        self.assertFalse(syndrome_stop(parity_held, changes))

    def test_poor_signal_runs_to_caps(self):
        codeword = random_codeword(22)
        result = decode(transmit(codeword, 0.8, 0.8, 0.0, seed=22))
        self.assertFalse(result.decoded)
        self.assertEqual(result.iterations, 18)
        self.assertEqual(result.rounds, 3)
        self.assertEqual([record.iterations for record in result.round_records], [6, 6, 6])
        self.assertEqual(result.status_bits() & 0xFF, (18 << 1) | (3 << 6))

    def test_dark_codeword_is_not_decoded(self):
        # R14: without light every LLR is 0 and the all-zero word passes every check at once
        result = decode(np.zeros(1536, dtype=np.uint8))
        self.assertTrue(result.stopped)
        self.assertEqual(result.iterations, 1)
        self.assertTrue(result.no_pulse)
        self.assertFalse(result.decoded)
        self.assertTrue(result.bound)
        status = result.status_bits()
        self.assertEqual((status & 1, (status >> 8) & 1, (status >> 12) & 1), (0, 1, 1))

    def test_few_background_photons_still_decoded(self):
        # pulses of one photon and three background photons in all: the round-1 cap holds the background
        info = np.random.default_rng(23).integers(0, 2, INFO_BITS)
        codeword = encode(info)
        slots = np.where(codeword == 1, 0x10, 0x00).astype(np.uint8)
        idle = np.flatnonzero(codeword == 0)
        slots[idle[[5, 300, 700]]] = 0x01
        result = decode(slots)
        self.assertTrue(result.decoded)
        self.assertFalse(result.no_pulse)
        self.assertEqual(result.bound, int(codeword.sum()) + 3 < 768)
        self.assertTrue(np.array_equal(result.decisions, codeword))

    def test_background_four_times_too_high(self):
        # R5: decoding succeeds, or the status carries no success flag
        for seed, signal in enumerate((1.5, 2.5, 4.0, 6.0)):
            codeword = random_codeword(30 + seed)
            slots = transmit(codeword, signal, 0.25, 0.0, seed=30 + seed)
            result = decode(slots, Config(background=4 * 64))
            if result.decoded:
                self.assertTrue(np.array_equal(result.decisions, codeword), signal)
            self.assertTrue(result.decoded or result.status_bits() & 1 == 0)
            if signal >= 4.0:
                self.assertTrue(result.decoded, signal)

    def test_round_schedule(self):
        self.assertEqual(round_schedule(Config(rounds=3, iterations=18)), [6, 6, 6])
        self.assertEqual(round_schedule(Config(rounds=3, iterations=1)), [0, 0, 1])
        self.assertEqual(round_schedule(Config(rounds=2, iterations=7)), [3, 4])
        self.assertEqual(round_schedule(Config(rounds=1, iterations=18)), [18])

    def test_memory_word_layout(self):
        memories = Memories()
        memories.posterior[0] = np.arange(Z) - 16
        words = memories.posterior_words()[0]
        self.assertEqual(words[0] & 0xFF, 0xF0)
        self.assertEqual((words[3] >> 56) & 0xFF, 15)
        memories.edge[0] = np.arange(Z)
        words = memories.edge_words()[0]
        self.assertEqual(words[0] & 0x3F, 0)
        self.assertEqual((words[2] >> 42) & 0x3F, 31)
        self.assertEqual((words[0] >> 48) & 0x3F, 16)
        self.assertEqual((words[2] >> 58) & 0x3F, 23)


class ConfigurationTest(unittest.TestCase):

    def fields(self, rounds=3, iterations=18, low=64, high=0, offset=2, gains=0x64):
        return [rounds, iterations, low, high, offset, gains]

    def test_clamps(self):
        cases = {(0, 18): (1, 18), (3, 0): (3, 1), (3, 1): (3, 1), (7, 18): (3, 18), (3, 19): (3, 18),
                 (3, 31): (3, 18), (255, 255): (3, 18)}
        for (rounds, iterations), expected in cases.items():
            config = packet_config(self.fields(rounds, iterations))
            self.assertEqual((config.rounds, config.iterations), expected, (rounds, iterations))

    def test_fields(self):
        config = packet_config(self.fields(low=0x34, high=0xF2, offset=0xF7, gains=0xC3))
        self.assertEqual(config, Config(3, 18, 0x1234, 7, 3, 12))
        self.assertEqual(packet_config(self.fields()), Config())
        self.assertEqual(packet_config(self.fields(low=0, high=0xE0)).background, 1)

    def test_caps_reach_the_decoder(self):
        slots = transmit(random_codeword(40), 0.8, 0.8, 0.0, seed=40)
        for (rounds, iterations), expected in {(0, 18): (1, 18), (3, 0): (3, 1), (7, 18): (3, 18),
                                               (3, 31): (3, 18)}.items():
            beats = config_beats(0, rounds=rounds, iterations=iterations) + codeword_beats(slots, 100)
            status = run_stream(beats).words[-1].tdata
            self.assertEqual(((status >> 6) & 3, (status >> 1) & 31), expected, (rounds, iterations))


def status_of(words):
    return [word.tdata for word in words if word.tlast]


class StreamTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.good = [transmit(random_codeword(50 + i), 5.0, 0.3, 0.0, seed=50 + i) for i in range(3)]

    def test_fixed_latency_and_order(self):
        beats = codeword_beats(self.good[0], 10)
        last = 10 + 8 * 1535
        result = run_stream(beats, resets=[(0, 5)])
        self.assertEqual([word.edge for word in result.words], list(range(last + 12160, last + 12177)))
        self.assertEqual([word.tlast for word in result.words], [False] * 16 + [True])
        self.assertEqual(result.phases[0].edge, last + 12160)
        decoded = result.codewords[0].result
        self.assertEqual([word.tdata for word in result.words[:16]], decoded.output_words())
        self.assertEqual(result.words[16].tdata, decoded.status_bits())

    def test_sequence_and_overrun(self):
        beats = codeword_beats(self.good[0], 0)
        beats += codeword_beats(self.good[1], SPACING - 1)
        beats += codeword_beats(self.good[2], 2 * SPACING)
        beats += codeword_beats(self.good[0], 3 * SPACING)
        result = run_stream(beats)
        statuses = status_of(result.words)
        self.assertEqual(len(statuses), 3)
        self.assertEqual([status >> 16 for status in statuses], [0, 1, 2])
        self.assertEqual([(status >> 9) & 7 for status in statuses], [0, 2, 0])

    def test_wrong_length_and_interrupted_codewords(self):
        beats = codeword_beats(self.good[0][:1535], 0)
        beats += codeword_beats(list(self.good[1]) + [0], SPACING)
        beats += codeword_beats(self.good[2], 3 * SPACING)
        result = run_stream(beats)
        self.assertEqual([(status >> 9) & 7 for status in status_of(result.words)], [1])

        beats = codeword_beats(self.good[0], 0)[:700] + config_beats(5608, rounds=1)
        beats += codeword_beats(self.good[1], 6000)
        result = run_stream(beats)
        self.assertEqual(len(result.codewords), 1)
        self.assertEqual(result.codewords[0].config.rounds, 1)
        self.assertEqual((status_of(result.words)[0] >> 9) & 7, 1)

    def test_bad_packets(self):
        cases = [
            packet_beats([0x5A, 1, 5, 64, 0, 2, 0x64], 0),
            packet_beats([0xA5, 1, 5, 64, 0, 2], 0),
            packet_beats([0xA5, 1, 5, 64, 0, 2, 0x64, 7], 0),
            packet_beats([0xA5, 1, 5, 64, 0], 0, tlast=False)
            + codeword_beats(self.good[0][:1], 32),
            packet_beats([0xA5, 1, 5, 64, 0, 2, 0x64, 0xA5, 2, 3, 64, 0, 2, 0x64], 0)]
        for index, packet in enumerate(cases):
            beats = packet + codeword_beats(self.good[0], 200)
            result = run_stream(beats)
            self.assertEqual(result.codewords[0].config, Config(), index)
            self.assertEqual((result.words[-1].tdata >> 9) & 7, 4 + (index == 3), index)

    def test_good_packet_applies_to_next_codeword(self):
        beats = codeword_beats(self.good[0], 0)
        beats += config_beats(8 * 1536, rounds=2, iterations=3, offset=1)
        beats += codeword_beats(self.good[1], SPACING + 100)
        result = run_stream(beats)
        self.assertEqual(result.codewords[0].config, Config())
        self.assertEqual(result.codewords[1].config, Config(rounds=2, iterations=3, offset=1))

    def test_full_rate_packet_in_gap(self):
        # R11: the seven edges between two codewords at full rate take one packet, at one beat an edge
        first_end = 8 * 1535
        beats = codeword_beats(self.good[0], 0)
        beats += config_beats(first_end + 1, spacing=1, rounds=1, iterations=4, kp_shift=2, ki_shift=9)
        beats += codeword_beats(self.good[1], first_end + 8)
        beats += codeword_beats(self.good[2], first_end + 8 + SPACING)
        result = run_stream(beats)
        self.assertEqual(result.warnings, [])
        self.assertEqual([record.accept_edge for record in result.codewords],
                         [first_end, first_end + SPACING, first_end + 2 * SPACING])
        self.assertEqual(result.codewords[0].config, Config())
        self.assertEqual(result.codewords[1].config, Config(rounds=1, iterations=4, kp_shift=2, ki_shift=9))
        self.assertEqual(result.codewords[2].config, result.codewords[1].config)
        self.assertEqual([(status >> 9) & 7 for status in status_of(result.words)], [0, 0, 0])

    def test_fast_configuration_beats_are_not_warned(self):
        beats = config_beats(0, spacing=1) + codeword_beats(self.good[0], 7)
        self.assertEqual(run_stream(beats).warnings, [])
        beats = codeword_beats(self.good[0], 0)
        beats[700] = beats[700]._replace(edge=beats[700].edge - 1)
        warnings = run_stream(beats).warnings
        self.assertEqual(len(warnings), 1)
        self.assertTrue(warnings[0].startswith("data beat at edge %d" % (8 * 700 - 1)), warnings)

    def test_first_beat_after_reset(self):
        for first, accepted in ((21, False), (22, True)):
            result = run_stream(codeword_beats(self.good[0], first), resets=[(0, 20)])
            self.assertEqual(len(result.codewords), int(accepted), first)

    def test_first_beat_after_bist(self):
        for first, accepted in ((101, False), (102, True)):
            beats = codeword_beats(self.good[0], first)
            result = run_stream(beats, resets=[(0, 3)], bist=[(50, 100)])
            self.assertEqual(len(result.codewords), int(accepted), first)

    def test_reset_packet_is_not_applied_shifted(self):
        # the header falls in the reset, so the rest is headerless and the defaults stay
        beats = config_beats(16, rounds=1, iterations=2, background=3, offset=3)
        beats += codeword_beats(self.good[0], 200)
        result = run_stream(beats, resets=[(0, 17)])
        self.assertEqual(result.codewords[0].config, Config())
        self.assertEqual((result.words[-1].tdata >> 9) & 7, 4)

    def test_reset_during_output(self):
        beats = codeword_beats(self.good[0], 0) + codeword_beats(self.good[1], SPACING)
        first = 8 * 1535 + LATENCY
        result = run_stream(beats, resets=[(first + 5, first + 40)])
        self.assertEqual([word.edge for word in result.words], list(range(first, first + 5)))
        self.assertEqual(result.phase_corr_at(first + 4), result.phases[0].corr)
        self.assertEqual(result.phase_corr_at(first + 5), 0)
        self.assertEqual(len(result.phases), 1)

    def test_bist_entry_timing(self):
        beats = codeword_beats(self.good[0], 0)
        first = 8 * 1535 + LATENCY
        result = run_stream(beats, bist=[(first + 3, first + 30)])
        self.assertEqual(len(result.words), 5)

    def test_reset_clears_sequence_and_integrator(self):
        slots = [transmit(random_codeword(60 + i), 5.0, 0.3, 0.2, seed=60 + i) for i in range(2)]
        beats = codeword_beats(slots[0], 0) + codeword_beats(slots[1], SPACING)
        plain = run_stream(beats)
        self.assertEqual([status >> 16 for status in status_of(plain.words)], [0, 1])
        error = plain.codewords[1].result.timing_error
        integrator, _ = estimator.timing_update(0, plain.codewords[0].result.timing_error, 4, 6)
        self.assertEqual(plain.phases[1].corr, estimator.timing_update(integrator, error, 4, 6)[1])

        reset = 8 * 1535 + LATENCY + 100
        beats = codeword_beats(slots[0], 0) + codeword_beats(slots[1], reset + 12)
        again = run_stream(beats, resets=[(reset, reset + 10)])
        self.assertEqual([status >> 16 for status in status_of(again.words)], [0, 0])
        self.assertEqual(again.phases[1].corr, estimator.timing_update(0, error, 4, 6)[1])
        self.assertNotEqual(again.phases[1].corr, plain.phases[1].corr)

    def test_phase_limit_in_status_word(self):
        # with kp 0 and ki 15 the sum is the error itself, so pulses all early or all late pass the clamp
        codewords = [random_codeword(70 + i) for i in range(4)]
        bytes_of = [np.where(codewords[0] == 1, 0xF0, 0), np.where(codewords[1] == 1, 0x87, 0),
                    np.where(codewords[2] == 1, 0x0F, 0), np.where(codewords[3] == 1, 0x78, 0)]
        beats = config_beats(20, kp_shift=0, ki_shift=15)
        ends = [100 + 8 * 1535 + index * SPACING for index in range(4)]
        for slots, end in zip(bytes_of, ends):
            beats += codeword_beats(slots, end - 8 * 1535)
        result = run_stream(beats)
        self.assertEqual([(status >> 13) & 7 for status in status_of(result.words)], [1, 0, 1, 0])
        self.assertEqual([phase.corr for phase in result.phases][::2], [2047, -2048])

        # a reset between the update and the status word drops the flag with the words
        first = ends[0] + LATENCY
        beats = config_beats(20, kp_shift=0, ki_shift=15) + codeword_beats(bytes_of[0], ends[0] - 8 * 1535)
        beats += config_beats(first + 30, kp_shift=0, ki_shift=15)
        beats += codeword_beats(bytes_of[1], first + 200)
        result = run_stream(beats, resets=[(first + 8, first + 20)])
        self.assertEqual([word.edge for word in result.words][:8], list(range(first, first + 8)))
        self.assertEqual(result.codewords[0].phase_limit, True)
        self.assertEqual([(status >> 13) & 7 for status in status_of(result.words)], [0])


class FrontEndTest(unittest.TestCase):

    def test_dither(self):
        self.assertEqual([dither(slot) for slot in (0, 1, 2, 3, 1535)], [0, 317, 122, 439, 195])
        # every value once in each 512 slots
        for first in (0, 512, 1024):
            self.assertEqual(sorted(dither(slot) for slot in range(first, first + 512)), list(range(512)))

    def test_split_rule(self):
        # centred pulse: floor((4 * 256 + 317) / 512) = 2 in slot 1, and the odd background photon goes early
        self.assertEqual(split_slot(4, 3, 1, 0), (2 + 2) << 4 | (2 + 1))
        self.assertEqual(split_slot(4, 3, 2, 0), (2 + 1) << 4 | (2 + 2))
        # a = 356, d = 171: floor((4 * 356 + 171) / 512) = 3 early signal photons
        self.assertEqual(split_slot(4, 3, 7, 100), (3 + 2) << 4 | (1 + 1))
        # a = 156: floor((5 * 156 + 0) / 512) = 1 in slot 0, floor((5 * 156 + 317) / 512) = 2 in slot 1
        self.assertEqual(split_slot(5, 0, 0, -100), 1 << 4 | 4)
        self.assertEqual(split_slot(5, 0, 1, -100), 2 << 4 | 3)
        # a = 256, d = 439: floor((3 * 256 + 439) / 512) = 2
        self.assertEqual(split_slot(3, 0, 3, 0), 2 << 4 | 1)
        # the share is held within the slot
        self.assertEqual(split_slot(6, 1, 3, 900), (6 + 1) << 4 | 0)
        self.assertEqual(split_slot(6, 1, 4, -900), 0 << 4 | (6 + 1))
        self.assertEqual(split_slot(6, 0, 0, 256), split_slot(6, 0, 0, 300))
        # a lone photon of a centred pulse goes early where the dither is 256 or more
        self.assertEqual([split_slot(1, 0, slot, 0) >> 4 for slot in range(8)], [0, 1, 0, 1, 0, 0, 1, 0])
        # each half saturates on its own
        self.assertEqual(split_slot(15, 15, 1, 256), 15 << 4 | 7)

    def test_split_is_exact_over_512_slots(self):
        # The dither makes the early signal photons of 512 consecutive slots add up to s * a / 512 each, with no
        # rounding, so the timing error moves in steps of one unit of offset and not by a jump at zero.
        for signal in range(1, 16):
            for residual in range(-300, 301, 7):
                share = min(max(residual + 256, 0), 512)
                for first in (0, 1024):
                    early = sum(split_slot(signal, 0, slot, residual) >> 4 for slot in range(first, first + 512))
                    self.assertEqual(early, signal * share, (signal, residual, first))
        lone = [sum(split_slot(1, 0, slot, residual) >> 4 for slot in range(512)) for residual in (-1, 0, 1)]
        self.assertEqual(lone, [255, 256, 257])

    def test_total_does_not_depend_on_offset(self):
        for signal in range(16):
            for background in range(16 - signal):
                totals = {sum(divmod(split_slot(signal, background, slot, residual), 16))
                          for slot in (0, 1, 2, 3, 1535) for residual in range(-600, 601, 25)}
                self.assertEqual(totals, {signal + background}, (signal, background))

    def test_correction_replaces_offset(self):
        rng = np.random.default_rng(70)
        slots = []
        for index in range(3):
            codeword = random_codeword(70 + index)
            signal = np.where(codeword == 1, np.minimum(rng.poisson(3.0, 1536), 12), 0)
            first = index * SPACING
            slots += [LoopSlot(first + 8 * n, int(signal[n]), 0, n, n == 1535) for n in range(1536)]
        result, sent, offsets = closed_loop([], slots, 100)
        strobes = [phase.edge for phase in result.phases]
        last = 8 * 1535
        self.assertEqual(strobes, [last + LATENCY, last + SPACING + LATENCY, last + 2 * SPACING + LATENCY])
        corrections = [phase.corr for phase in result.phases]
        self.assertGreater(corrections[0], 0)
        for beat, offset in zip(sent, offsets):
            expected = 0
            for edge, corr in zip(strobes, corrections):
                if edge < beat.edge:
                    expected = corr
            self.assertEqual(offset, expected, beat.edge)
        # the second codeword's last 16 slots come after the first strobe
        self.assertEqual(sum(1 for beat in sent[1536:3072] if beat.edge > strobes[0]), 16)

    def test_settling_bound(self):
        # seeds of 1 to 1000 whose residual passed 8 in tests/gen_cases.py --settling 1000, offset +100 on odd ones
        for seed in (749, 507, 751, 931, 22, 50, 70, 129, 165, 182, 557, 639, 661, 677, 868, 912):
            displacement = 100 if seed % 2 else -100
            largest = settling_run(seed, displacement, 2.5, 0.25, 6, 0)
            self.assertLessEqual(max(largest[6:]), 12, (seed, largest))


if __name__ == "__main__":
    unittest.main()
