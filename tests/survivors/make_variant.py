#!/usr/bin/env python3
"""Writes a copy of the RTL with one change and every module renamed, for a differential simulation."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.path.join(ROOT, "rtl")

SCHEDULER = "decode_scheduler.v"
TRACKER = "timing_tracker.v"

DECISION_DECLARATION = "    reg  [31:0] decision_word;\n"
DECISION_SEEN = DECISION_DECLARATION + "    wire [31:0] decision_seen = decision_word ^ (32'd1 << DECISION_BIT);\n"
PASS_READ = "decision_word[8*hist_word_stage1 +: 8]"
DECISION_LOAD = """        if (tag_stage[4] == TAG_PASS) begin
            decision_word <= hard_decision;
        end
"""
DECISION_LOAD_FED_BACK = """        if (tag_stage[4] == TAG_PASS) begin
            decision_word <= hard_decision;
        end else begin
            decision_word <= decision_seen;
        end
"""

TOP = "ambleside_fec.v"
LLR = "llr_generator.v"

POST_READ = "post_ren <= layer_read || pass_post_read || output_read;"
EDGE_READ = "wire edge_read = decoding && (phase >= 4'd1) && (phase <= 4'd5)"
NEXT_DECODE = """                        state <= S_DECODE;
                        layer <= 5'd0;
                        layer_edge <= 8'd0;
"""
TABLE_LOAD = "end else if (table_write && table_index == entry) begin"
LANE_GATE = "                .enable(busy_lanes),\n"
LANE = "check_node_lane.v"
PARITY_LOAD = """        end else if (push) begin
            parity <= (layer_start ? 1'b0 : parity) ^ posterior_in[7];
"""
PARITY_EVERY_CYCLE = """        end else begin
            parity <= (layer_start ? 1'b0 : parity) ^ posterior_in[7];
"""

SLOTS_RESET = "            slots_valid <= 1'b0;\n"
SLOTS_LOAD = "            slots_valid <= timing_word;\n"
SLOTS_PLAIN_FLOP = """    always @(posedge clk) begin
        slots_valid <= timing_word;
    end

"""
PULSE_SEEN = "    reg        pulse_seen;\n\n"
PHASE_RESET = "            phase_corr <= 12'd0;\n"
LIMIT_LOAD = """            if (filter_output) begin
                phase_limit <= correction_high | correction_low;
"""
LIMIT_EVERY_CYCLE = """            phase_limit <= correction_high | correction_low;
            if (filter_output) begin
"""
LIMIT_HIGH_ONLY = """            if (filter_output) begin
                phase_limit <= correction_high;
"""

# Each change is a list of (file, text, replacement), and every text must occur exactly once.
VARIANTS = {
    # a bit of decision_word inverted for every reader, its own hold path included, as the mutants check inserts it
    "decision_inverted": [
        (SCHEDULER, DECISION_DECLARATION, DECISION_SEEN),
        (SCHEDULER, PASS_READ, "decision_seen[8*hist_word_stage1 +: 8]"),
        (SCHEDULER, DECISION_LOAD, DECISION_LOAD_FED_BACK),
    ],
    # the same bit inverted at the pass read only, which reaches the estimator and the timing tracker
    "decision_read_inverted": [
        (SCHEDULER, DECISION_DECLARATION, DECISION_SEEN),
        (SCHEDULER, PASS_READ, "decision_seen[8*hist_word_stage1 +: 8]"),
    ],
    # slots_valid without its asynchronous clear, as the mutants check inserts it
    "slots_valid_unreset": [
        (TRACKER, SLOTS_RESET, ""),
        (TRACKER, SLOTS_LOAD, ""),
        (TRACKER, PULSE_SEEN, PULSE_SEEN + SLOTS_PLAIN_FLOP),
    ],
    # slots_valid left out of the reset branch, so that it holds its value until the reset ends
    "slots_valid_held": [
        (TRACKER, SLOTS_RESET, ""),
    ],
    # phase_corr keeps its value through a reset, a change that the reset runs must show
    "phase_corr_unreset": [
        (TRACKER, PHASE_RESET, ""),
    ],
    # phase_limit loaded at every edge instead of the filter's output step, as the mutants check inserts
    # filter_output stuck at 1 in its logic
    "phase_limit_every_cycle": [
        (TRACKER, LIMIT_LOAD, LIMIT_EVERY_CYCLE),
    ],
    # survivors of the --seed 1 draw, as the mutants check inserts them
    "post_read_always": [
        (SCHEDULER, POST_READ, "post_ren <= 1'b1;"),
    ],
    "edge_read_from_phase_0": [
        (SCHEDULER, EDGE_READ, "wire edge_read = decoding && (phase <= 4'd5)"),
    ],
    "layer_edge_kept_at_next": [
        (SCHEDULER, NEXT_DECODE, NEXT_DECODE.replace("                        layer_edge <= 8'd0;\n", "")),
    ],
    "lane_gate_1_open": [
        (TOP, LANE_GATE, "                .enable(busy_lanes | (group == 1)),\n"),
    ],
    # lane_push stuck at 1 for the parity, in all 32 lanes where the mutant takes lane 4 alone
    "lane_parity_every_cycle": [
        (LANE, PARITY_LOAD, PARITY_EVERY_CYCLE),
    ],
    # every LLR table entry loaded whenever the index points at it, a change that every case must show
    "llr_table_always_loaded": [
        (LLR, TABLE_LOAD, "end else if (table_index == entry) begin"),
    ],
    # phase_limit set by the upper clamp alone, a change that the limit cases must show
    "phase_limit_high_only": [
        (TRACKER, LIMIT_LOAD, LIMIT_HIGH_ONLY),
    ],
}


def module_names(sources):
    names = set()
    for text in sources.values():
        names.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE))
    return names


def make_variant(name, output, bit=11):
    files = sorted(f for f in os.listdir(RTL) if f.endswith(".v"))
    if not files:
        raise RuntimeError("no RTL in %s" % RTL)
    sources = {}
    for file_name in files:
        with open(os.path.join(RTL, file_name)) as handle:
            sources[file_name] = handle.read()

    # one change
    for file_name, text, replacement in VARIANTS[name]:
        count = sources[file_name].count(text)
        if count != 1:
            raise RuntimeError("%s: expected one match of %r, found %d" % (file_name, text.strip()[:60], count))
        sources[file_name] = sources[file_name].replace(text, replacement.replace("DECISION_BIT", str(bit)))

    # every module renamed, so that both designs elaborate side by side
    names = module_names(sources)
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(names, key=len, reverse=True)))
    os.makedirs(output, exist_ok=True)
    written = []
    for file_name, text in sources.items():
        path = os.path.join(output, file_name)
        with open(path, "w") as handle:
            handle.write(pattern.sub(lambda match: "%s_%s" % (match.group(1), name), text))
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("output", help="folder for the changed copy")
    parser.add_argument("--bit", type=int, default=11, choices=range(32), metavar="BIT",
                        help="bit of decision_word that the decision variants invert (11)")
    args = parser.parse_args()
    try:
        written = make_variant(args.variant, args.output, args.bit)
    except (OSError, RuntimeError) as error:
        print("variant: %s" % error, file=sys.stderr)
        return 1
    print("\n".join(written))
    return 0


if __name__ == "__main__":
    sys.exit(main())
