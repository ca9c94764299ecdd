// Slot-timing error over pulse-decided slots and the PI loop filter
//
// A timing pass sums early minus late counts over the slots that the final decisions call
// pulses, and notes whether there was any pulse at all. The update request then runs the
// filter in three steps: scale the error by the two gains, add the integral part into the
// saturating integrator, and clamp the sum to the 12-bit correction, noting whether the clamp
// acted. The correction goes to the port with the codeword's first output word.
module timing_tracker (
    input  wire        clk,
    input  wire        rst_n,
    output wire        wake,

    input  wire        pass_valid,
    input  wire [1:0]  pass_kind,
    input  wire        pass_first,
    input  wire [7:0]  pass_dec,
    input  wire [63:0] hist_rdata,

    input  wire        timing_update,
    input  wire [3:0]  cfg_kp,
    input  wire [3:0]  cfg_ki,

    input  wire        out_valid,
    input  wire        out_first,
    output reg         no_pulse,
    output reg         phase_limit,

    output reg  [11:0] phase_corr,
    output reg         phase_valid
);

    localparam [1:0] PASS_TIMING = 2'd2;

    // Early minus late of the word's pulse slots, then their sum, then the pass total
    wire timing_word = pass_valid & (pass_kind == PASS_TIMING);

    wire [39:0] pulse_differences;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire [4:0] difference = {1'b0, hist_rdata[8 * slot + 4 +: 4]} - {1'b0, hist_rdata[8 * slot +: 4]};
            assign pulse_differences[5 * slot +: 5] = pass_dec[slot] ? difference : 5'd0;
        end
    endgenerate

    reg        slots_valid;
    reg        slots_first;
    reg [39:0] slots_difference;
    reg        pulse_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slots_valid <= 1'b0;
            slots_first <= 1'b0;
            slots_difference <= 40'd0;
            pulse_seen <= 1'b0;
        end else begin
            slots_valid <= timing_word;
            if (timing_word) begin
                slots_first <= pass_first;
                slots_difference <= pulse_differences;
                pulse_seen <= (|pass_dec) | (pulse_seen & ~pass_first);
            end
        end
    end

    reg signed [7:0] word_difference;
    integer          index;

    always @(*) begin
        word_difference = 8'sd0;
        for (index = 0; index < 8; index = index + 1) begin
            word_difference = word_difference + {{3{slots_difference[5 * index + 4]}}, slots_difference[5 * index +: 5]};
        end
    end

    reg               word_valid;
    reg               word_first;
    reg signed [7:0]  word_error;
    reg signed [15:0] error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_first <= 1'b0;
            word_error <= 8'sd0;
            error <= 16'sd0;
        end else begin
            word_valid <= slots_valid;
            if (slots_valid) begin
                word_first <= slots_first;
                word_error <= word_difference;
            end
            if (word_valid) begin
                error <= (word_first ? 16'sd0 : error) + {{8{word_error[7]}}, word_error};
            end
        end
    end

    // Filter steps. The first waits a cycle, because the pass total settles three edges
    // after the last word and timing_update may come the cycle after it.
    reg        filter_wait;
    reg        filter_scale;
    reg        filter_integrate;
    reg        filter_output;

    reg signed [15:0] integral_input;
    reg signed [15:0] proportional;
    reg signed [15:0] integrator;
    reg signed [11:0] correction;

    wire signed [16:0] integrator_sum = {integral_input[15], integral_input} + {integrator[15], integrator};
    wire               integrator_high = (integrator_sum > 17'sd32767);
    wire               integrator_low = (integrator_sum < -17'sd32767);

    wire signed [16:0] correction_sum = {proportional[15], proportional} + {{5{integrator[15]}}, integrator[15:4]};
    wire               correction_high = (correction_sum > 17'sd2047);
    wire               correction_low = (correction_sum < -17'sd2048);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_wait <= 1'b0;
            filter_scale <= 1'b0;
            filter_integrate <= 1'b0;
            filter_output <= 1'b0;
            integral_input <= 16'sd0;
            proportional <= 16'sd0;
            integrator <= 16'sd0;
            correction <= 12'sd0;
            phase_limit <= 1'b0;
            no_pulse <= 1'b0;
        end else begin
            filter_wait <= timing_update;
            if (filter_wait) begin
                no_pulse <= ~pulse_seen;
            end
            filter_scale <= filter_wait;
            filter_integrate <= filter_scale;
            filter_output <= filter_integrate;
            if (filter_scale) begin
                integral_input <= error >>> cfg_ki;
                proportional <= error >>> cfg_kp;
            end
            if (filter_integrate) begin
                if (integrator_high) begin
                    integrator <= 16'sd32767;
                end else if (integrator_low) begin
                    integrator <= -16'sd32767;
                end else begin
                    integrator <= integrator_sum[15:0];
                end
            end
            if (filter_output) begin
                phase_limit <= correction_high | correction_low;
                if (correction_high) begin
                    correction <= 12'sd2047;
                end else if (correction_low) begin
                    correction <= -12'sd2048;
                end else begin
                    correction <= correction_sum[11:0];
                end
            end
        end
    end

    // Phase port, loaded with the first output word
    wire first_word = out_valid & out_first;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_corr <= 12'd0;
            phase_valid <= 1'b0;
        end else begin
            phase_valid <= first_word;
            if (first_word) begin
                phase_corr <= correction;
            end
        end
    end

    wire filter_busy = filter_wait | filter_scale | filter_integrate | filter_output;

    assign wake = timing_word | slots_valid | word_valid | timing_update | filter_busy | first_word | phase_valid;

endmodule
