"""Outputs of the model with one bit of the scheduler's decision register changed, against the model as it is.

The estimation and timing passes read the final decisions of a block column from decision_word, one byte for
each history word of the column, and the byte read is pass_dec. Bit 8s + b of the register is slot 32c + 8s + b
of the codeword while column c is in the register.
"""

import argparse
import concurrent.futures
import contextlib
import dataclasses
import os
import sys

import numpy as np

from model import estimator
from model.channel import transmit
from model.code import encode
from model.decoder import Config, DecodeResult, decode
from model.front_end import LoopSlot, closed_loop
from model.stream import Beat, run_stream

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["workload", "caps", "background", "reset_slot", "reset_packet", "malformed_codeword",
              "malformed_packet", "bist", "extremes", "rounds", "full_rate_packets", "timing_loop"]

# stimulus and expected kinds of the case files
STIM_BEAT = 1
STIM_RESET = 2
STIM_BIST_ENABLE = 3
STIM_LOOP_SLOT = 7
STIM_LOOP_SETUP = 8
STIM_END = 15
EXPECT_WORD = 1
EXPECT_PHASE = 2

# Pass schedule of the scheduler: the register takes column c at the end of cycle 5c + 5 of the pass, and
# history word s of the column has its byte read in cycle 5c + 6 + s, so s + 1 cycles after the load.
LOAD_TO_READ = [1, 2, 3, 4]

LEVELS = [(signal, background) for signal in (1.0, 2.0, 3.0, 4.0) for background in (0.1, 0.5, 1.0)]
OFFSETS = (0.0, 0.15)
# configured backgrounds in 1/256 photon: the default, and one far too low so that rounds 2 and 3 run
BACKGROUNDS = (64, 4)
FIRST_SEED = 2300


def seen_inversion(bit, kind):
    """Whether the pass reads register bit `bit` inverted.

    With kind "read" the bit is inverted where the pass reads it. With kind "register" the register's output
    is inverted for every reader, its own hold path included, which is how the mutants check inserts it. The
    bit then toggles in every cycle after a load, and the pass sees it inverted only an odd number of cycles
    after the load.
    """
    if kind == "read":
        return True
    if kind == "register":
        return LOAD_TO_READ[bit // 8] % 2 == 1
    raise ValueError("unknown kind %r" % kind)


def seen_decisions(decisions, bit):
    """Decisions with slot 32c + bit inverted in every column c."""
    changed = np.array(decisions, dtype=np.uint8, copy=True)
    changed[bit::32] ^= 1
    return changed


@dataclasses.dataclass
class PassResult(DecodeResult):
    """A decode whose status takes no_pulse from the decisions that the timing pass read."""
    pass_decisions: np.ndarray = None

    @property
    def no_pulse(self):
        return not self.pass_decisions.any()


@contextlib.contextmanager
def passes_reading(change):
    """The decoder's estimation and timing steps see change(decisions) for the duration.

    We patch the two estimator functions in place, so that the decode is the model's own and not a copy of it.
    Both are restored on leaving, also after an error.
    """
    class_means = estimator.class_means
    timing_error = estimator.timing_error
    seen = {}

    def changed_class_means(counts, decisions, previous):
        return class_means(counts, change(decisions), previous)

    def changed_timing_error(early, late, decisions):
        seen["final"] = change(decisions)
        return timing_error(early, late, seen["final"])

    estimator.class_means = changed_class_means
    estimator.timing_error = changed_timing_error
    try:
        yield seen
    finally:
        estimator.class_means = class_means
        estimator.timing_error = timing_error


class ChangedDecoder:
    """A decode function for the stream model with register bit `bit` changed as `kind` says."""

    def __init__(self, bit, kind):
        self.bit = bit
        self.inverted = seen_inversion(bit, kind)

    def change(self, decisions):
        return seen_decisions(decisions, self.bit) if self.inverted else np.asarray(decisions, dtype=np.uint8)

    def __call__(self, slot_bytes, config):
        with passes_reading(self.change) as seen:
            result = decode(slot_bytes, config)
        fields = {field.name: getattr(result, field.name) for field in dataclasses.fields(DecodeResult)}
        return PassResult(**fields, pass_decisions=seen["final"])


# comparison

def status_fields(status):
    return {"decoded": status & 1, "iterations": (status >> 1) & 31, "rounds": (status >> 6) & 3,
            "bound": (status >> 8) & 1, "no_pulse": (status >> 12) & 1}


def compare_streams(original, changed):
    """Changed outputs of one stream run, as {output: description}."""
    changes = {}
    words = {word.edge: word for word in original.words}
    other_words = {word.edge: word for word in changed.words}
    if sorted(words) != sorted(other_words):
        changes["word timing"] = "%d words against %d" % (len(words), len(other_words))
    data_bits = 0
    data_words = 0
    for edge in sorted(set(words) & set(other_words)):
        word, other = words[edge], other_words[edge]
        if word.tlast:
            for name, value in status_fields(word.tdata).items():
                other_value = status_fields(other.tdata)[name]
                if value != other_value:
                    entry = changes.setdefault("status " + name, [])
                    entry.append("%d to %d at edge %d" % (value, other_value, edge))
        elif word.tdata != other.tdata:
            data_words += 1
            data_bits += bin(word.tdata ^ other.tdata).count("1")
    if data_words:
        changes["decoded bits"] = "%d bits in %d words" % (data_bits, data_words)
    phases = [phase.corr for phase in original.phases]
    other_phases = [phase.corr for phase in changed.phases]
    differing = [(index, a, b) for index, (a, b) in enumerate(zip(phases, other_phases)) if a != b]
    if len(phases) != len(other_phases):
        changes["phase strobes"] = "%d against %d" % (len(phases), len(other_phases))
    if differing:
        largest = max(abs(a - b) for _, a, b in differing)
        changes["phase_corr"] = "%d of %d corrections, by up to %d (first: codeword %d, %d to %d)" % (
            len(differing), len(phases), largest, differing[0][0], differing[0][1], differing[0][2])
    for name, entries in list(changes.items()):
        if isinstance(entries, list):
            changes[name] = "%d codewords (first %s)" % (len(entries), entries[0])
    return changes


# bench cases

def read_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                value = int(line, 16)
                entries.append((value >> 40, (value >> 36) & 15, value & ((1 << 36) - 1)))
    return entries


def case_stimulus(name):
    """Beats, resets, BIST intervals, loop slots and displacement of one case."""
    beats, loop_slots = [], []
    resets, bist = [], []
    reset_start = bist_start = None
    displacement = 0
    ended = False
    for edge, kind, payload in read_entries(os.path.join(CASES, name + ".stim")):
        if kind == STIM_BEAT:
            beats.append(Beat(edge, payload & 0xFF, (payload >> 9) & 1, (payload >> 8) & 1))
        elif kind == STIM_RESET:
            if payload & 1:
                resets.append((reset_start, edge))
            else:
                reset_start = edge
        elif kind == STIM_BIST_ENABLE:
            if payload & 1:
                bist_start = edge
            else:
                bist.append((bist_start, edge))
        elif kind == STIM_LOOP_SETUP:
            displacement = payload & 0xFFF
            displacement -= (displacement & 0x800) << 1
        elif kind == STIM_LOOP_SLOT:
            loop_slots.append(LoopSlot(edge, (payload >> 4) & 15, payload & 15, (payload >> 9) & 0x7FF,
                                       bool((payload >> 8) & 1)))
        elif kind == STIM_END:
            ended = True
    if not ended:
        raise RuntimeError("%s.stim has no end entry" % name)
    return beats, resets, bist, loop_slots, displacement


def expected_outputs(name):
    words, phases = [], []
    for edge, kind, payload in read_entries(os.path.join(CASES, name + ".expect")):
        if kind == EXPECT_WORD:
            words.append((edge, payload & 0xFFFFFFFF, (payload >> 32) & 1))
        elif kind == EXPECT_PHASE:
            phases.append((edge, payload & 0xFFF))
    return words, phases


def run_case(name, decode_function):
    beats, resets, bist, loop_slots, displacement = case_stimulus(name)
    if loop_slots:
        result, _, _ = closed_loop(beats, loop_slots, displacement, resets=resets, bist=bist,
                                   decode_function=decode_function)
        return result
    return run_stream(beats, resets=resets, bist=bist, decode_function=decode_function)


def probe_case(task):
    """The case under the model as it is, checked against its expected outputs, and under each change."""
    name, changes = task
    original = run_case(name, decode)
    words, phases = expected_outputs(name)
    model_words = [(word.edge, word.tdata, word.tlast) for word in original.words]
    model_phases = [(phase.edge, phase.corr & 0xFFF) for phase in original.phases]
    if model_words != words or model_phases != phases:
        raise RuntimeError("the model does not give %s.expect from %s.stim" % (name, name))
    codewords = sum(1 for word in original.words if word.tlast)
    rounds = sorted({status_fields(word.tdata)["rounds"] for word in original.words if word.tlast})
    results = {}
    for bit, kind in changes:
        if seen_inversion(bit, kind):
            results[(bit, kind)] = compare_streams(original, run_case(name, ChangedDecoder(bit, kind)))
        else:
            results[(bit, kind)] = {}
    return name, codewords, rounds, results


# random codewords

def codeword_outputs(result, config):
    _, correction = estimator.timing_update(0, result.timing_error, config.kp_shift, config.ki_shift)
    return {"decoded bits": result.output_words(), "status decoded": int(result.decoded),
            "status iterations": result.iterations, "status rounds": result.rounds,
            "status bound": int(result.bound), "status no_pulse": int(result.no_pulse),
            "timing error": result.timing_error, "phase_corr": correction}


def probe_codeword(task):
    seed, signal, background, offset, configured, changes = task
    rng = np.random.default_rng(seed)
    codeword = encode(rng.integers(0, 2, 512, dtype=np.uint8))
    slot_bytes = transmit(codeword, signal, background, offset, seed)
    config = Config(background=configured)
    original = codeword_outputs(decode(slot_bytes, config), config)
    results = {}
    for bit, kind in changes:
        if not seen_inversion(bit, kind):
            results[(bit, kind)] = {}
            continue
        changed = codeword_outputs(ChangedDecoder(bit, kind)(slot_bytes, config), config)
        differences = {}
        for name, value in original.items():
            if changed[name] != value:
                if name == "decoded bits":
                    differences[name] = sum(bin(a ^ b).count("1") for a, b in zip(value, changed[name]))
                else:
                    differences[name] = (value, changed[name])
        results[(bit, kind)] = differences
    return (seed, signal, background, offset, configured), results


# report

def change_label(bit, kind):
    return "bit %d %s" % (bit, "at the read" if kind == "read" else "in the register")


def report_cases(outcomes, changes):
    print("Bench cases (tests/cases), model with and without the change")
    for bit, kind in changes:
        print()
        print("%s (seen inverted by the passes: %s)" % (change_label(bit, kind),
                                                     "yes" if seen_inversion(bit, kind) else "no"))
        for name, codewords, rounds, results in outcomes:
            changed = results[(bit, kind)]
            rounds_text = "rounds %s" % "/".join(str(r) for r in rounds)
            summary = "; ".join("%s: %s" % item for item in sorted(changed.items())) or "no output changed"
            print("  %-18s %2d codewords, %-11s %s" % (name, codewords, rounds_text, summary))


def report_codewords(outcomes, changes):
    print()
    print("Random codewords, model with and without the change")
    for bit, kind in changes:
        print()
        print("%s (seen inverted by the passes: %s)" % (change_label(bit, kind),
                                                     "yes" if seen_inversion(bit, kind) else "no"))
        print("  %-36s %5s %7s  %s" % ("signal, background, offset, config", "codes", "changed", "outputs changed"))
        groups = {}
        first = {}
        for (seed, *level), results in outcomes:
            differences = results[(bit, kind)]
            groups.setdefault(tuple(level), []).append(differences)
            for name, value in differences.items():
                first.setdefault(name, (seed, level, value))
        for level, entries in groups.items():
            counts = {}
            for differences in entries:
                for name in differences:
                    counts[name] = counts.get(name, 0) + 1
            text = ", ".join("%s %d" % item for item in sorted(counts.items())) or "none"
            print("  %-36s %5d %7d  %s" % ("%.1f, %.1f, %.2f, %d" % level, len(entries),
                                          sum(1 for differences in entries if differences), text))
        for name, (seed, level, value) in sorted(first.items()):
            if name == "decoded bits":
                value = "%d bits" % value
            else:
                value = "%d to %d" % value
            print("  first with %s changed: seed %d, signal %.1f, background %.1f, offset %.2f, configured %d: %s"
                  % (name, seed, *level, value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bit", type=int, action="append", help="register bit, 11 unless given (repeatable)")
    parser.add_argument("--kind", choices=["register", "read"], action="append",
                        help="register: as the mutants check inserts it; read: inverted at the read only")
    parser.add_argument("--codewords", type=int, default=8, help="random codewords at each level")
    parser.add_argument("--cases", nargs="*", default=CASE_NAMES)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs takes 1 to 4")
    bits = args.bit or [11]
    kinds = args.kind or ["register", "read"]
    changes = [(bit, kind) for bit in bits for kind in kinds]
    for bit in bits:
        if not 0 <= bit < 32:
            parser.error("--bit takes 0 to 31")

    levels = [(signal, background, offset, configured) for signal, background in LEVELS for offset in OFFSETS
              for configured in BACKGROUNDS]
    tasks = [(FIRST_SEED + index, *level, changes)
             for index, level in enumerate(level for level in levels for _ in range(args.codewords))]
    try:
        with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
            case_outcomes = list(pool.map(probe_case, [(name, changes) for name in args.cases]))
            codeword_outcomes = list(pool.map(probe_codeword, tasks, chunksize=4))
    except (OSError, RuntimeError, ValueError) as error:
        print("survivors: %s" % error)
        return 1

    report_cases(case_outcomes, changes)
    report_codewords(codeword_outcomes, changes)

    print()
    print("survivors: %d cases and %d random codewords compared" % (len(case_outcomes), len(codeword_outcomes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
