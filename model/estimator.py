"""Channel means, the log and LLR tables, and the slot-timing loop, in the fixed-point units of the RTL."""

import math

import numpy as np

MEAN_FRACTION_BITS = 8
MEAN_MIN = 1
MEAN_MAX = 8191
SLOTS = 1536

LOG_UNIT = 4096
LN2 = 2839
LOG_TABLE = [int(math.floor(math.log(1.0 + (i + 0.5) / 64.0) * LOG_UNIT + 0.5)) for i in range(64)]

LLR_MAX = 31
TABLE_SIZE = 31
QUARTER = LOG_UNIT // 4


def clamp(value, low, high):
    return max(low, min(high, value))


def lnfx(value):
    """Natural logarithm of an integer of up to 14 bits, in units of 1/4096, from the 64-entry table."""
    if not 1 <= value < (1 << 14):
        raise ValueError("lnfx takes 1 to 16383, not %d" % value)
    leading = value.bit_length() - 1
    if leading >= 6:
        index = (value >> (leading - 6)) & 63
    else:
        index = (value << (6 - leading)) & 63
    return leading * LN2 + LOG_TABLE[index]


def quantize(x):
    """Units of 1/4096 to quarter steps, nearest with ties away from zero, saturated to 6 bits."""
    magnitude = (abs(x) + QUARTER // 2) // QUARTER
    return clamp(-magnitude if x < 0 else magnitude, -LLR_MAX, LLR_MAX)


def llr_table(signal, background):
    """The round's 31 LLRs, one for each total count k = 0..30, with the step L."""
    step = lnfx(signal + background) - lnfx(background)
    table = []
    x = signal * 16
    for _ in range(TABLE_SIZE):
        table.append(quantize(x))
        x -= step
    return table, step


def first_means(total, background_config):
    """Round 1: means from the codeword's total count. Returns (signal, background, bound)."""
    cap = total // 12
    background = min(background_config, cap)
    bound = cap < background_config
    if not MEAN_MIN <= background <= MEAN_MAX:
        bound = True
    background = clamp(background, MEAN_MIN, MEAN_MAX)

    signal = total // 3 - 2 * background
    if not MEAN_MIN <= signal <= MEAN_MAX:
        bound = True
    signal = clamp(signal, MEAN_MIN, MEAN_MAX)
    return signal, background, bound


def class_means(counts, decisions, previous):
    """Later rounds: means of the slots split by hard decision. Returns (signal, background, bound)."""
    counts = np.asarray(counts, dtype=np.int64)
    decisions = np.asarray(decisions, dtype=bool)
    pulses = int(decisions.sum())
    empties = SLOTS - pulses
    if pulses == 0 or empties == 0:
        return previous[0], previous[1], False

    pulse_sum = int(counts[decisions].sum())
    empty_sum = int(counts.sum()) - pulse_sum
    mean_empty = (empty_sum << MEAN_FRACTION_BITS) // empties
    mean_pulse = (pulse_sum << MEAN_FRACTION_BITS) // pulses

    background = clamp(mean_empty, MEAN_MIN, MEAN_MAX)
    signal = clamp(mean_pulse - mean_empty, MEAN_MIN, MEAN_MAX)
    bound = background != mean_empty or signal != mean_pulse - mean_empty
    return signal, background, bound


def asr(value, shift):
    return value >> shift


def saturate(value, width):
    limit = (1 << (width - 1)) - 1
    return clamp(value, -limit, limit)


def timing_error(early, late, decisions):
    """Early minus late over the slots decided as pulses."""
    decisions = np.asarray(decisions, dtype=bool)
    return int((np.asarray(early, dtype=np.int64)[decisions] - np.asarray(late, dtype=np.int64)[decisions]).sum())


def timing_update(integrator, error, kp_shift, ki_shift):
    """PI filter step. Returns (integrator, correction)."""
    integrator, correction, _ = timing_step(integrator, error, kp_shift, ki_shift)
    return integrator, correction


def timing_step(integrator, error, kp_shift, ki_shift):
    """PI filter step. Returns (integrator, correction, phase_limit), the flag set when the clamp changed the sum."""
    integrator = saturate(integrator + asr(error, ki_shift), 16)
    total = asr(error, kp_shift) + asr(integrator, 4)
    correction = clamp(total, -2048, 2047)
    return integrator, correction, correction != total
