// Channel means, the log step L and the round's 31-entry LLR table
//
// Round 1 takes its means from the codeword's total T and the configured background, with
// T/3 found by the serial divider. Later rounds take them from the pulse-class count and
// sum gathered over an estimation pass, with two serial divisions. L is found from the
// 64-entry log table, and the LLR table is then built one entry a cycle by stepping x down
// by L and rounding to quarter steps; each entry is written into the LLR generator's table.
module channel_estimator (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        est_first,
    input  wire        est_next,
    output reg         est_done,
    output reg         st_bound,
    output wire        wake,

    input  wire [15:0] total,
    input  wire [12:0] cfg_background,

    input  wire        pass_valid,
    input  wire [1:0]  pass_kind,
    input  wire        pass_first,
    input  wire [7:0]  pass_dec,
    input  wire [63:0] hist_rdata,

    output reg         table_write,
    output reg  [4:0]  table_index,
    output reg  [5:0]  table_value
);

    localparam [1:0]  PASS_ESTIMATION = 2'd1;
    localparam [10:0] SLOTS = 11'd1536;
    localparam [12:0] MEAN_MAX = 13'd8191;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] FIRST_DIVIDE = 4'd1;
    localparam [3:0] FIRST_BACKGROUND = 4'd2;
    localparam [3:0] FIRST_SIGNAL = 4'd3;
    localparam [3:0] CLASS_SETUP = 4'd4;
    localparam [3:0] CLASS_DIVIDE_EMPTY = 4'd5;
    localparam [3:0] CLASS_DIVIDE_PULSE = 4'd6;
    localparam [3:0] CLASS_MEANS = 4'd7;
    localparam [3:0] LOGARITHM = 4'd8;
    localparam [3:0] BUILD = 4'd9;
    localparam [3:0] SIGNAL_CLAMP = 4'd10;

    reg [3:0] state;
    reg [5:0] step;

    // Estimation pass: the word's pulse slots, then their count and photon sum, then the totals
    wire estimation_word = pass_valid & (pass_kind == PASS_ESTIMATION);

    wire [39:0] pulse_photons;

    reg        slots_valid;
    reg        slots_first;
    reg [7:0]  slots_pulse;
    reg [39:0] slots_photons;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots_valid <= 1'b0;
            slots_first <= 1'b0;
            slots_pulse <= 8'd0;
            slots_photons <= 40'd0;
        end else begin
            slots_valid <= estimation_word;
            if (estimation_word) begin
                slots_first <= pass_first;
                slots_pulse <= pass_dec;
                slots_photons <= pulse_photons;
            end
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire [4:0] photons = {1'b0, hist_rdata[8 * slot + 4 +: 4]} + {1'b0, hist_rdata[8 * slot +: 4]};
            assign pulse_photons[5 * slot +: 5] = pass_dec[slot] ? photons : 5'd0;
        end
    endgenerate

    reg [3:0] pulses_in_word;
    reg [7:0] photons_in_word;
    integer   index;

    always @(*) begin
        pulses_in_word = 4'd0;
        photons_in_word = 8'd0;
        for (index = 0; index < 8; index = index + 1) begin
            pulses_in_word = pulses_in_word + {3'd0, slots_pulse[index]};
            photons_in_word = photons_in_word + {3'd0, slots_photons[5 * index +: 5]};
        end
    end

    reg       word_valid;
    reg       word_first;
    reg [3:0] word_pulses;
    reg [7:0] word_photons;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_pulses <= 4'd0;
            word_photons <= 8'd0;
        end else begin
            word_valid <= slots_valid;
            if (slots_valid) begin
                word_first <= slots_first;
                word_pulses <= pulses_in_word;
                word_photons <= photons_in_word;
            end
        end
    end

    reg [10:0] pulse_count;
    reg [15:0] pulse_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_count <= 11'd0;
            pulse_sum <= 16'd0;
        end else if (word_valid) begin
            if (word_first) begin
                pulse_count <= {7'd0, word_pulses};
                pulse_sum <= {8'd0, word_photons};
            end else begin
                pulse_count <= pulse_count + {7'd0, word_pulses};
                pulse_sum <= pulse_sum + {8'd0, word_photons};
            end
        end
    end

    // Serial divider, one quotient bit a cycle for 14 cycles. Every division here has a
    // quotient below 2^14 (T/3 at most 15,360, a class mean at most 30 * 256), so the
    // dividend's bits above 13 start as the partial remainder and are below the divisor.
    reg [10:0] divide_remainder;
    reg [13:0] divide_bits;
    reg [10:0] divide_divisor;

    wire [11:0] divide_trial = {divide_remainder, divide_bits[13]};
    wire [12:0] divide_difference = {1'b0, divide_trial} - {2'b00, divide_divisor};
    wire        divide_fits = ~divide_difference[12];
    wire [10:0] divide_next_remainder = divide_fits ? divide_difference[10:0] : divide_trial[10:0];
    wire [13:0] divide_next_bits = {divide_bits[12:0], divide_fits};
    wire        divide_last = (step == 6'd13);

    // Class sizes and sums
    wire        class_empty = (pulse_count == 11'd0) || (pulse_count == SLOTS);
    wire [10:0] empty_count = SLOTS - pulse_count;
    wire [15:0] empty_sum = total - pulse_sum;

    // Means in force
    reg  [12:0] background_mean;
    reg  [12:0] signal_mean;
    wire [13:0] background_mean_times_two = {background_mean, 1'b0};

    // Round-1 means
    reg  [13:0] third;
    wire [11:0] background_cap = third[13:2];
    wire        background_capped = ({1'b0, background_cap} < cfg_background);
    wire [12:0] background_limited = background_capped ? {1'b0, background_cap} : cfg_background;
    wire        background_zero = (background_limited == 13'd0);
    wire signed [15:0] first_signal = $signed({2'b00, third}) - $signed({2'b00, background_mean_times_two});

    // Later-round means
    reg  [13:0] empty_mean;
    wire [13:0] pulse_mean = divide_bits;
    wire        empty_mean_low = (empty_mean == 14'd0);
    wire        empty_mean_high = (empty_mean > {1'b0, MEAN_MAX});
    wire signed [15:0] class_signal = $signed({2'b00, pulse_mean}) - $signed({2'b00, empty_mean});


    reg  signed [15:0] signal_difference;
    wire        signal_low = (signal_difference < 16'sd1);
    wire        signal_high = (signal_difference > 16'sd8191);
    wire [12:0] signal_clamped = signal_low ? 13'd1 : (signal_high ? MEAN_MAX : signal_difference[12:0]);

    // Log pipeline: normalize, look up, add. lnfx(v) = 2839 p + TAB[i], with p the leading
    // one of v and i the six bits below it.
    reg  [13:0] log_operand;
    reg  [3:0]  log_leading;
    integer     position;

    always @(*) begin
        log_leading = 4'd0;
        for (position = 0; position < 14; position = position + 1) begin
            if (log_operand[position]) begin
                log_leading = position[3:0];
            end
        end
    end

    wire [13:0] log_normalized = log_operand << (4'd13 - log_leading);

    reg [3:0]  log_octave;
    reg [5:0]  log_index;
    reg [15:0] log_base;
    reg [11:0] log_fraction_q;
    reg [15:0] log_sum;
    reg [15:0] log_upper;
    reg [15:0] log_step;
    reg [11:0] log_fraction;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_octave <= 4'd0;
            log_index <= 6'd0;
            log_base <= 16'd0;
            log_fraction_q <= 12'd0;
            log_sum <= 16'd0;
        end else begin
            log_octave <= log_leading;
            log_index <= log_normalized[12:7];
            log_base <= {12'd0, log_octave} * 16'd2839;
            log_fraction_q <= log_fraction;
            log_sum <= log_base + {4'd0, log_fraction_q};
        end
    end

    // TAB[i] = round(4096 ln(1 + (i + 0.5) / 64))
    always @(*) begin
        case (log_index)
            6'd0: log_fraction = 12'd32;
            6'd1: log_fraction = 12'd95;
            6'd2: log_fraction = 12'd157;
            6'd3: log_fraction = 12'd218;
            6'd4: log_fraction = 12'd278;
            6'd5: log_fraction = 12'd338;
            6'd6: log_fraction = 12'd396;
            6'd7: log_fraction = 12'd454;
            6'd8: log_fraction = 12'd511;
            6'd9: log_fraction = 12'd567;
            6'd10: log_fraction = 12'd622;
            6'd11: log_fraction = 12'd677;
            6'd12: log_fraction = 12'd731;
            6'd13: log_fraction = 12'd784;
            6'd14: log_fraction = 12'd836;
            6'd15: log_fraction = 12'd888;
            6'd16: log_fraction = 12'd940;
            6'd17: log_fraction = 12'd990;
            6'd18: log_fraction = 12'd1040;
            6'd19: log_fraction = 12'd1089;
            6'd20: log_fraction = 12'd1138;
            6'd21: log_fraction = 12'd1186;
            6'd22: log_fraction = 12'd1234;
            6'd23: log_fraction = 12'd1281;
            6'd24: log_fraction = 12'd1328;
            6'd25: log_fraction = 12'd1374;
            6'd26: log_fraction = 12'd1419;
            6'd27: log_fraction = 12'd1464;
            6'd28: log_fraction = 12'd1509;
            6'd29: log_fraction = 12'd1553;
            6'd30: log_fraction = 12'd1596;
            6'd31: log_fraction = 12'd1639;
            6'd32: log_fraction = 12'd1682;
            6'd33: log_fraction = 12'd1724;
            6'd34: log_fraction = 12'd1766;
            6'd35: log_fraction = 12'd1807;
            6'd36: log_fraction = 12'd1848;
            6'd37: log_fraction = 12'd1889;
            6'd38: log_fraction = 12'd1929;
            6'd39: log_fraction = 12'd1969;
            6'd40: log_fraction = 12'd2008;
            6'd41: log_fraction = 12'd2047;
            6'd42: log_fraction = 12'd2086;
            6'd43: log_fraction = 12'd2124;
            6'd44: log_fraction = 12'd2162;
            6'd45: log_fraction = 12'd2200;
            6'd46: log_fraction = 12'd2237;
            6'd47: log_fraction = 12'd2274;
            6'd48: log_fraction = 12'd2310;
            6'd49: log_fraction = 12'd2347;
            6'd50: log_fraction = 12'd2383;
            6'd51: log_fraction = 12'd2418;
            6'd52: log_fraction = 12'd2454;
            6'd53: log_fraction = 12'd2489;
            6'd54: log_fraction = 12'd2523;
            6'd55: log_fraction = 12'd2558;
            6'd56: log_fraction = 12'd2592;
            6'd57: log_fraction = 12'd2626;
            6'd58: log_fraction = 12'd2659;
            6'd59: log_fraction = 12'd2693;
            6'd60: log_fraction = 12'd2726;
            6'd61: log_fraction = 12'd2758;
            6'd62: log_fraction = 12'd2791;
            default: log_fraction = 12'd2823;
        endcase
    end

    // Table build: x steps down by L from 16 ls, one entry a cycle
    reg  [21:0] table_x;
    wire        x_negative = table_x[21];
    wire [21:0] x_folded = table_x ^ {22{x_negative}};
    wire [21:0] x_rounded = x_folded + (x_negative ? 22'd513 : 22'd512);

    reg        round_valid;
    reg        round_negative;
    reg [4:0]  round_index;
    reg [11:0] round_magnitude;

    wire [4:0] magnitude = (round_magnitude[11:5] != 7'd0) ? 5'd31 : round_magnitude[4:0];
    wire [5:0] magnitude_extended = {1'b0, magnitude};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            round_negative <= 1'b0;
            round_index <= 5'd0;
            round_magnitude <= 12'd0;
            table_write <= 1'b0;
            table_index <= 5'd0;
            table_value <= 6'd0;
        end else begin
            round_valid <= (state == BUILD) && (step < 6'd31);
            round_negative <= x_negative;
            round_index <= step[4:0];
            round_magnitude <= x_rounded[21:10];
            table_write <= round_valid;
            table_index <= round_index;
            table_value <= round_negative ? (6'd0 - magnitude_extended) : magnitude_extended;
        end
    end

    // Sequencer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 6'd0;
            est_done <= 1'b0;
            st_bound <= 1'b0;
            divide_remainder <= 11'd0;
            divide_bits <= 14'd0;
            divide_divisor <= 11'd0;
            third <= 14'd0;
            empty_mean <= 14'd0;
            background_mean <= 13'd1;
            signal_mean <= 13'd1;
            signal_difference <= 16'sd0;
            log_operand <= 14'd0;
            log_upper <= 16'd0;
            log_step <= 16'd0;
            table_x <= 22'd0;
        end else begin
            est_done <= 1'b0;
            if (est_first) begin
                state <= FIRST_DIVIDE;
                step <= 6'd0;
                st_bound <= 1'b0;
                divide_remainder <= {9'd0, total[15:14]};
                divide_bits <= total[13:0];
                divide_divisor <= 11'd3;
            end else if (est_next) begin
                state <= CLASS_SETUP;
                step <= 6'd0;
            end else begin
                case (state)
                    FIRST_DIVIDE: begin
                        divide_remainder <= divide_next_remainder;
                        divide_bits <= divide_next_bits;
                        step <= step + 6'd1;
                        if (divide_last) begin
                            third <= divide_next_bits;
                            state <= FIRST_BACKGROUND;
                        end
                    end

                    FIRST_BACKGROUND: begin
                        background_mean <= background_zero ? 13'd1 : background_limited;
                        if (background_capped || background_zero) begin
                            st_bound <= 1'b1;
                        end
                        state <= FIRST_SIGNAL;
                    end

                    FIRST_SIGNAL: begin
                        signal_difference <= first_signal;
                        state <= SIGNAL_CLAMP;
                    end

                    SIGNAL_CLAMP: begin
                        signal_mean <= signal_clamped;
                        if (signal_low || signal_high) begin
                            st_bound <= 1'b1;
                        end
                        step <= 6'd0;
                        state <= LOGARITHM;
                    end

                    // The pass sums settle three edges after the last word, and est_next may
                    // come the cycle after it, so the sums are read a cycle later.
                    CLASS_SETUP: begin
                        step <= step + 6'd1;
                        if (step != 6'd1) begin
                            state <= CLASS_SETUP;
                        end else if (class_empty) begin
                            step <= 6'd0;
                            state <= LOGARITHM;
                        end else begin
                            divide_remainder <= {1'b0, empty_sum[15:6]};
                            divide_bits <= {empty_sum[5:0], 8'd0};
                            divide_divisor <= empty_count;
                            step <= 6'd0;
                            state <= CLASS_DIVIDE_EMPTY;
                        end
                    end

                    CLASS_DIVIDE_EMPTY: begin
                        step <= step + 6'd1;
                        if (divide_last) begin
                            empty_mean <= divide_next_bits;
                            divide_remainder <= {1'b0, pulse_sum[15:6]};
                            divide_bits <= {pulse_sum[5:0], 8'd0};
                            divide_divisor <= pulse_count;
                            step <= 6'd0;
                            state <= CLASS_DIVIDE_PULSE;
                        end else begin
                            divide_remainder <= divide_next_remainder;
                            divide_bits <= divide_next_bits;
                        end
                    end

                    CLASS_DIVIDE_PULSE: begin
                        divide_remainder <= divide_next_remainder;
                        divide_bits <= divide_next_bits;
                        step <= step + 6'd1;
                        if (divide_last) begin
                            state <= CLASS_MEANS;
                        end
                    end

                    CLASS_MEANS: begin
                        if (empty_mean_low) begin
                            background_mean <= 13'd1;
                        end else if (empty_mean_high) begin
                            background_mean <= MEAN_MAX;
                        end else begin
                            background_mean <= empty_mean[12:0];
                        end
                        signal_difference <= class_signal;
                        if (empty_mean_low || empty_mean_high) begin
                            st_bound <= 1'b1;
                        end
                        state <= SIGNAL_CLAMP;
                    end

                    // The operands enter at steps 0 and 1, and their logarithms are on
                    // log_sum in steps 4 and 5.
                    LOGARITHM: begin
                        step <= step + 6'd1;
                        if (step == 6'd0) begin
                            log_operand <= {1'b0, signal_mean} + {1'b0, background_mean};
                        end
                        if (step == 6'd1) begin
                            log_operand <= {1'b0, background_mean};
                        end
                        if (step == 6'd4) begin
                            log_upper <= log_sum;
                        end
                        if (step == 6'd5) begin
                            log_step <= log_upper - log_sum;
                            table_x <= {5'd0, signal_mean, 4'd0};
                            step <= 6'd0;
                            state <= BUILD;
                        end
                    end

                    BUILD: begin
                        step <= step + 6'd1;
                        table_x <= table_x - {6'd0, log_step};
                        if (step == 6'd32) begin
                            est_done <= 1'b1;
                            state <= IDLE;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    assign wake = est_first | est_next | estimation_word | slots_valid | word_valid | (state != IDLE) | est_done | table_write;

endmodule
