"""The block at its ports, timed in rising edges of clk."""

from collections import namedtuple
from dataclasses import dataclass, field
import heapq

import numpy as np

from model import estimator
from model.decoder import DEFAULT_CONFIG, Config, decode

LATENCY = 12160
CODEWORD_SPACING = 12288
CODEWORD_BEATS = 1536
OUTPUT_WORDS = 17
BEAT_SPACING = 8
RELEASE_DELAY = 2
BIST_ENTRY_DELAY = 2
HEADER = 0xA5
PACKET_BEATS = 7

# Flag events closer than this to the status word's edge may land in it or in the next one.
FLAG_GUARD = 16

Beat = namedtuple("Beat", "edge tdata tuser tlast")
Word = namedtuple("Word", "edge tdata tlast")
Phase = namedtuple("Phase", "edge corr")


def packet_config(fields):
    """Configuration after a good packet, from its six field bytes, with the field clamps."""
    rounds, iterations, background_low, background_high, offset, gains = fields
    background = background_low | ((background_high & 0x1F) << 8)
    return Config(rounds=estimator.clamp(rounds, 1, 3),
                  iterations=estimator.clamp(iterations, 1, 18),
                  background=max(background, 1),
                  offset=offset & 0xF,
                  kp_shift=gains & 0xF,
                  ki_shift=(gains >> 4) & 0xF)


@dataclass
class Decoded:
    """One accepted codeword with its decode and its place in the output."""
    accept_edge: int
    config: Config
    result: object
    correction: int = 0
    phase_limit: bool = False
    status: int = None
    words_sent: int = 0


@dataclass
class StreamResult:
    words: list = field(default_factory=list)
    phases: list = field(default_factory=list)
    clears: list = field(default_factory=list)
    codewords: list = field(default_factory=list)
    warnings: list = field(default_factory=list)

    def phase_corr_at(self, edge):
        """Value of phase_corr sampled at this edge: the last correction loaded, or 0 after a reset."""
        value = 0
        last = None
        for phase in self.phases:
            if phase.edge <= edge:
                value, last = phase.corr, phase.edge
        for clear in self.clears:
            if clear <= edge and (last is None or clear > last):
                value = 0
        return value


def clear_intervals(resets, bist):
    """Intervals [first, last) of edges at which the functional logic is held in reset, merged."""
    spans = [(start, end + RELEASE_DELAY) for start, end in resets]
    spans += [(start + BIST_ENTRY_DELAY, end + RELEASE_DELAY) for start, end in bist]
    for start, end in list(resets) + list(bist):
        if end <= start:
            raise ValueError("interval (%d, %d) must end after it starts" % (start, end))
    merged = []
    for start, end in sorted(s for s in spans if s[1] > s[0]):
        if merged and start <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], end))
        else:
            merged.append((start, end))
    return merged


class StreamModel:
    """Ingest, acceptance, sticky flags, fixed-latency output and the timing loop."""

    def __init__(self, decode_function=decode):
        self.decode_function = decode_function
        self.result = StreamResult()
        self.flag_events = []
        self._reset_state()

    def _reset_state(self):
        self.config = DEFAULT_CONFIG
        self.beats_in_codeword = 0
        self.codeword_bytes = []
        self.packet = None
        self.discarding = False
        self.last_accept = None
        self.flags = {"dropped": False, "overrun": False, "config_error": False}
        self.sequence = 0
        self.integrator = 0
        self.pending = []

    def _flag(self, name, edge):
        self.flags[name] = True
        self.flag_events.append((edge, name))

    # packets

    def _packet_beat(self, beat):
        if self.beats_in_codeword:
            self._flag("dropped", beat.edge)
            self.beats_in_codeword = 0
            self.codeword_bytes = []

        if self.discarding:
            if beat.tlast:
                self.discarding = False
            return

        if self.packet is None:
            self.packet = {"bytes": [], "bad": False}
        packet = self.packet
        packet["bytes"].append(beat.tdata)
        if len(packet["bytes"]) == 1 and beat.tdata != HEADER:
            packet["bad"] = True
            self._flag("config_error", beat.edge)

        if beat.tlast:
            if len(packet["bytes"]) == PACKET_BEATS and not packet["bad"]:
                self.config = packet_config(packet["bytes"][1:])
            elif not packet["bad"]:
                self._flag("config_error", beat.edge)
            self.packet = None
        elif len(packet["bytes"]) == PACKET_BEATS:
            if not packet["bad"]:
                self._flag("config_error", beat.edge)
            self.packet = None
            self.discarding = True

    # codewords

    def _data_beat(self, beat):
        if self.packet is not None:
            if not self.packet["bad"]:
                self._flag("config_error", beat.edge)
            self.packet = None
        self.discarding = False

        self.beats_in_codeword += 1
        if self.beats_in_codeword <= CODEWORD_BEATS:
            self.codeword_bytes.append(beat.tdata)
        if not beat.tlast:
            return

        length = self.beats_in_codeword
        self.beats_in_codeword = 0
        slots = self.codeword_bytes
        self.codeword_bytes = []
        if length != CODEWORD_BEATS:
            self._flag("dropped", beat.edge)
            return
        if self.last_accept is not None and beat.edge - self.last_accept < CODEWORD_SPACING:
            self._flag("overrun", beat.edge)
            return
        self.last_accept = beat.edge
        self._accept(beat.edge, np.array(slots, dtype=np.uint8))

    def _accept(self, edge, slots):
        result = self.decode_function(slots, self.config)
        entry = Decoded(edge, self.config, result)
        self.result.codewords.append(entry)
        first = edge + LATENCY
        self.pending.append(entry)
        heapq.heappush(self.events, (first, 1, "phase", id(entry), entry))
        heapq.heappush(self.events, (first + OUTPUT_WORDS - 1 - FLAG_GUARD, 3, "status", id(entry), entry))
        heapq.heappush(self.events, (first + OUTPUT_WORDS - 1, 4, "words", id(entry), entry))

    # outputs

    def _phase(self, entry):
        config = entry.config
        self.integrator, entry.correction, entry.phase_limit = estimator.timing_step(
            self.integrator, entry.result.timing_error, config.kp_shift, config.ki_shift)
        self.result.phases.append(Phase(entry.accept_edge + LATENCY, entry.correction))

    def _status(self, entry):
        flags = self.flags
        entry.status = (entry.result.status_bits()
                        | (int(flags["dropped"]) << 9)
                        | (int(flags["overrun"]) << 10)
                        | (int(flags["config_error"]) << 11)
                        | (int(entry.phase_limit) << 13)
                        | ((self.sequence & 0xFFFF) << 16))
        self.sequence += 1
        for name in flags:
            flags[name] = False

    def _words(self, entry, limit=None):
        first = entry.accept_edge + LATENCY
        data = entry.result.output_words() + [entry.status]
        for index, value in enumerate(data):
            edge = first + index
            if limit is not None and edge >= limit:
                break
            self.result.words.append(Word(edge, value, index == OUTPUT_WORDS - 1))
            entry.words_sent += 1
        self.pending.remove(entry)

    # reset

    def _clear(self, edge):
        for entry in list(self.pending):
            if entry.accept_edge + LATENCY < edge:
                self._words(entry, limit=edge)
        self.events = [event for event in self.events if event[2] == "clear" or event[2] == "beat"]
        heapq.heapify(self.events)
        self.result.clears.append(edge)
        self._reset_state()

    def run(self, beats, resets=(), bist=()):
        beats = sorted((Beat(*beat) for beat in beats), key=lambda beat: beat.edge)
        intervals = clear_intervals(resets, bist)
        self.events = []
        for start, end in intervals:
            heapq.heappush(self.events, (start, 0, "clear", start, None))
        for order, beat in enumerate(beats):
            if any(start <= beat.edge < end for start, end in intervals):
                continue
            heapq.heappush(self.events, (beat.edge, 2, "beat", order, beat))

        # configuration beats may come at any edge, so only data beats are held to the input rate
        previous = None
        while self.events:
            edge, _, kind, _, item = heapq.heappop(self.events)
            if kind == "clear":
                self._clear(edge)
                previous = None
            elif kind == "beat":
                if item.tuser:
                    self._packet_beat(item)
                    continue
                if previous is not None and edge - previous < BEAT_SPACING:
                    self.result.warnings.append("data beat at edge %d is %d edges after the previous one"
                                                % (edge, edge - previous))
                previous = edge
                self._data_beat(item)
            elif kind == "phase":
                self._phase(item)
            elif kind == "status":
                self._status(item)
            elif kind == "words":
                self._words(item)

        self._check_guard()
        return self.result

    def _check_guard(self):
        for word in self.result.words:
            if not word.tlast:
                continue
            for edge, name in self.flag_events:
                if word.edge - FLAG_GUARD < edge <= word.edge:
                    self.result.warnings.append(
                        "%s event at edge %d is within %d edges of the status word at edge %d"
                        % (name, edge, FLAG_GUARD, word.edge))


def run_stream(beats, resets=(), bist=(), decode_function=decode):
    """Outputs for beats (edge, tdata, tuser, tlast) and (start, end) intervals of rst_n low and bist_en high.

    A beat or an output word at edge n is the one sampled at edge n. An interval starts at the first edge that
    samples the port active and ends at the first edge that samples it inactive again.
    """
    return StreamModel(decode_function).run(beats, resets, bist)


# stimulus helpers

def codeword_beats(slot_bytes, first_edge, spacing=BEAT_SPACING):
    """Data beats of one codeword, tlast on the last."""
    slot_bytes = [int(value) for value in slot_bytes]
    last = len(slot_bytes) - 1
    return [Beat(first_edge + spacing * index, value, 0, int(index == last))
            for index, value in enumerate(slot_bytes)]


def packet_beats(data, first_edge, spacing=BEAT_SPACING, tlast=True):
    """Configuration beats carrying these bytes, with tlast on the last one unless tlast is False."""
    last = len(data) - 1 if tlast else -1
    return [Beat(first_edge + spacing * index, int(value) & 0xFF, 1, int(index == last))
            for index, value in enumerate(data)]


def packet_fields(rounds=3, iterations=18, background=64, offset=2, kp_shift=4, ki_shift=6):
    """The seven bytes of a well-formed packet with these raw field values."""
    return [HEADER, rounds, iterations, background & 0xFF, (background >> 8) & 0x1F, offset,
            ((ki_shift & 0xF) << 4) | (kp_shift & 0xF)]


def config_beats(first_edge, spacing=BEAT_SPACING, **fields):
    """A well-formed configuration packet with these raw field values."""
    return packet_beats(packet_fields(**fields), first_edge, spacing)
