"""Debug trace of one codeword's decode, with memory dumps in the RTL's word layout."""

import argparse
import sys

import numpy as np

from model.channel import transmit
from model.code import INFO_BITS, encode
from model.decoder import Config, Observer, decode
from model.stream import packet_config


def mean_text(value):
    return "%4d (%.4f)" % (value, value / 256.0)


def history_words(slot_bytes):
    """History words of one half: word w holds slots 8w..8w+7, slot 8w+j in bits 8j+7:8j."""
    words = []
    for index in range(len(slot_bytes) // 8):
        word = 0
        for j in range(8):
            word |= int(slot_bytes[8 * index + j]) << (8 * j)
        words.append(word)
    return words


class TracePrinter(Observer):

    def __init__(self, dumps, layers, out):
        self.dumps = dumps
        self.layers = layers
        self.out = out

    def write(self, text):
        self.out.write(text + "\n")

    def round_start(self, round_index, signal, background, bound, step, table, memories):
        self.write("round %d: signal %s background %s bound %d L %d" % (
            round_index + 1, mean_text(signal), mean_text(background), int(bound), step))
        for first in range(0, len(table), 16):
            entries = " ".join("%3d" % value for value in table[first:first + 16])
            self.write("  llr k=%2d..%2d: %s" % (first, min(first + 15, len(table) - 1), entries))
        if "load" in self.dumps:
            self.dump(memories, "after the load of round %d" % (round_index + 1), edges=False)

    def layer_done(self, iteration, layer, parity_held, changes, memories):
        if self.layers:
            self.write("  iteration %d layer %2d: parity %s, %d sign changes" % (
                iteration, layer, "held" if parity_held else "failed", changes))
        if (iteration, layer) in self.dumps:
            self.dump(memories, "after iteration %d layer %d" % (iteration, layer), edges=True)

    def iteration_done(self, iteration, round_index, parity_held, changes, memories):
        mask = sum(1 << layer for layer, held in enumerate(parity_held) if held)
        self.write("iteration %d (round %d): parity held 0x%08x (%d of 32 layers), %d sign changes" % (
            iteration, round_index + 1, mask, bin(mask).count("1"), sum(changes)))
        self.write("  changes by layer: %s" % " ".join(str(value) for value in changes))

    def dump(self, memories, title, edges):
        self.write("posterior %s: column rotation u_post3 u_post2 u_post1 u_post0" % title)
        for column, words in enumerate(memories.posterior_words()):
            self.write("  %2d %2d %s" % (column, memories.rotation[column],
                                         " ".join("%016x" % word for word in reversed(words))))
        if not edges:
            return
        self.write("edge messages %s: word u_edge2 u_edge1 u_edge0" % title)
        for index, words in enumerate(memories.edge_words()):
            self.write("  %3d %s" % (index, " ".join("%016x" % word for word in reversed(words))))


def parse_dump(text):
    if text == "load":
        return text
    iteration, layer = text.split(":")
    return int(iteration), int(layer)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.trace", description=__doc__)
    parser.add_argument("--slots", help="file of 1536 slot bytes in hex, one a line (default: a channel run)")
    parser.add_argument("--signal", type=float, default=3.0, help="mean signal photons per pulse slot")
    parser.add_argument("--background", type=float, default=0.3, help="mean background photons per slot")
    parser.add_argument("--timing-offset", type=float, default=0.0, help="early fraction minus 0.5")
    parser.add_argument("--seed", type=int, default=1, help="channel seed")
    parser.add_argument("--info-seed", type=int, default=1, help="seed of the information bits")
    parser.add_argument("--config", type=lambda value: int(value, 0), nargs=6,
                        metavar=("ROUNDS", "ITERATIONS", "BG_LOW", "BG_HIGH", "OFFSET", "GAINS"),
                        help="the six field bytes of a configuration packet (default: reset values)")
    parser.add_argument("--dump-after", type=parse_dump, action="append", default=[],
                        help="ITERATION:LAYER (iterations counted from 0 over all rounds) or 'load'")
    parser.add_argument("--layers", action="store_true", help="print every layer's parity and sign changes")
    parser.add_argument("--history", action="store_true", help="print the 192 history words")
    args = parser.parse_args(argv)

    codeword = None
    if args.slots:
        with open(args.slots) as handle:
            slots = np.array([int(line.split()[0], 16) for line in handle
                              if line.strip() and not line.startswith(("#", "//"))], dtype=np.uint8)
        if len(slots) != 1536:
            parser.error("%s holds %d slots, not 1536" % (args.slots, len(slots)))
    else:
        info = np.random.default_rng(args.info_seed).integers(0, 2, INFO_BITS)
        codeword = encode(info)
        slots = transmit(codeword, args.signal, args.background, args.timing_offset, args.seed)
    config = packet_config(args.config) if args.config else Config()

    out = sys.stdout
    out.write("configuration: %s\n" % (config,))
    out.write("total count T = %d\n" % int(sum((int(b) >> 4) + (int(b) & 15) for b in slots)))
    if args.history:
        for index, word in enumerate(history_words(slots)):
            out.write("  history %3d %016x\n" % (index, word))

    result = decode(slots, config, TracePrinter(set(args.dump_after), args.layers, out))

    out.write("status bits 12:0 = 0x%04x: decoded %d, iterations %d, rounds %d, bound %d, no_pulse %d "
              "(syndrome stop %d)\n" % (result.status_bits(), int(result.decoded), result.iterations, result.rounds,
                                       int(result.bound), int(result.no_pulse), int(result.stopped)))
    out.write("timing error %d\n" % result.timing_error)
    if codeword is not None:
        out.write("bit errors: %d of 1536, %d of 512 information\n" % (
            int((result.decisions != codeword).sum()), int((result.information_bits != codeword[:INFO_BITS]).sum())))
    for index, word in enumerate(result.output_words()):
        out.write("  word %2d %08x\n" % (index, word))
    return 0


if __name__ == "__main__":
    sys.exit(main())
