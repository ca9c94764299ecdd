// Differential testbench: the RTL and a changed copy side by side on one case's stimulus
`timescale 1ns / 1ps

`ifndef VARIANT_TOP
`define VARIANT_TOP ambleside_fec_variant
`endif

module differential_tb;

    localparam int STIMULUS_DEPTH = 32768;
    localparam int PORTS = 7;
    localparam real PERIOD_NS = 8.333;

    // stimulus entry kinds of the case files
    localparam logic [3:0] STIM_BEAT = 4'd1;
    localparam logic [3:0] STIM_RESET = 4'd2;
    localparam logic [3:0] STIM_BIST_ENABLE = 4'd3;
    localparam logic [3:0] STIM_BIST_ACCESS = 4'd4;
    localparam logic [3:0] STIM_BIST_DATA_LOW = 4'd5;
    localparam logic [3:0] STIM_BIST_DATA_HIGH = 4'd6;
    localparam logic [3:0] STIM_LOOP_SLOT = 4'd7;
    localparam logic [3:0] STIM_LOOP_SETUP = 4'd8;
    localparam logic [3:0] STIM_LOOP_CHECK = 4'd9;
    localparam logic [3:0] STIM_END = 4'd15;

    // shared inputs
    logic        clk = 1'b0;
    logic        case_rst_n = 1'b1;
    logic        extra_rst_n = 1'b1;
    logic        case_bist_en = 1'b0;
    logic        extra_bist_en = 1'b0;
    logic        s_axis_tvalid = 1'b0;
    logic [7:0]  s_axis_tdata = 8'd0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic [2:0]  bist_sel = 3'd0;
    logic [8:0]  bist_addr = 9'd0;
    logic [63:0] bist_din = 64'd0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;

    wire rst_n = case_rst_n & extra_rst_n;
    wire bist_en = case_bist_en | extra_bist_en;

    // outputs of each design
    wire [11:0] original_phase_corr;
    wire        original_phase_valid;
    wire [31:0] original_tdata;
    wire        original_tvalid;
    wire        original_tlast;
    wire [7:0]  original_scan_out;
    wire [63:0] original_bist_dout;

    wire [11:0] variant_phase_corr;
    wire        variant_phase_valid;
    wire [31:0] variant_tdata;
    wire        variant_tvalid;
    wire        variant_tlast;
    wire [7:0]  variant_scan_out;
    wire [63:0] variant_bist_dout;

    ambleside_fec original (
        .clk(clk), .rst_n(rst_n),
        .s_axis_tvalid(s_axis_tvalid), .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .phase_corr(original_phase_corr), .phase_valid(original_phase_valid),
        .m_axis_tdata(original_tdata), .m_axis_tvalid(original_tvalid), .m_axis_tlast(original_tlast),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(original_scan_out),
        .bist_en(bist_en), .bist_sel(bist_sel), .bist_addr(bist_addr), .bist_din(bist_din),
        .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_dout(original_bist_dout)
    );

    `VARIANT_TOP variant (
        .clk(clk), .rst_n(rst_n),
        .s_axis_tvalid(s_axis_tvalid), .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .phase_corr(variant_phase_corr), .phase_valid(variant_phase_valid),
        .m_axis_tdata(variant_tdata), .m_axis_tvalid(variant_tvalid), .m_axis_tlast(variant_tlast),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(variant_scan_out),
        .bist_en(bist_en), .bist_sel(bist_sel), .bist_addr(bist_addr), .bist_din(bist_din),
        .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren), .bist_dout(variant_bist_dout)
    );

    string port_name [PORTS] = '{"phase_corr", "phase_valid", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast",
                                 "scan_out", "bist_dout"};

    // inner signals that explain a difference, compared but not judged
    wire [7:0] original_pass_dec = original.u_scheduler.pass_dec;
    wire [7:0] variant_pass_dec = variant.u_scheduler.pass_dec;
    wire       original_timing_wake = original.timing_wake;
    wire       variant_timing_wake = variant.timing_wake;
    wire [159:0] original_timing_state = {
        original.u_timing.slots_valid, original.u_timing.slots_first, original.u_timing.slots_difference,
        original.u_timing.pulse_seen, original.u_timing.word_valid, original.u_timing.word_first,
        original.u_timing.word_error, original.u_timing.error, original.u_timing.filter_wait,
        original.u_timing.filter_scale, original.u_timing.filter_integrate, original.u_timing.filter_output,
        original.u_timing.integral_input, original.u_timing.proportional, original.u_timing.integrator,
        original.u_timing.correction, original.u_timing.no_pulse};
    wire [159:0] variant_timing_state = {
        variant.u_timing.slots_valid, variant.u_timing.slots_first, variant.u_timing.slots_difference,
        variant.u_timing.pulse_seen, variant.u_timing.word_valid, variant.u_timing.word_first,
        variant.u_timing.word_error, variant.u_timing.error, variant.u_timing.filter_wait,
        variant.u_timing.filter_scale, variant.u_timing.filter_integrate, variant.u_timing.filter_output,
        variant.u_timing.integral_input, variant.u_timing.proportional, variant.u_timing.integrator,
        variant.u_timing.correction, variant.u_timing.no_pulse};

    logic [63:0] stimulus [STIMULUS_DEPTH];
    string       case_name = "";
    int unsigned end_edge = 0;
    int          stim_index = 0;
    logic [63:0] data_pending = 64'd0;

    // extra reset, at an edge, or at a count of cycles with the timing tracker's slots_valid or the
    // scheduler's pass_valid at 1
    int unsigned reset_at = 0;
    int unsigned reset_on_slots = 0;
    int unsigned reset_on_pass = 0;
    int unsigned reset_delay = 0;
    int unsigned reset_cycles = 4;
    bit          reset_with_bist = 1'b0;
    int unsigned slots_seen = 0;
    int unsigned pass_seen = 0;
    int unsigned reset_start = 0;
    bit          reset_done = 1'b0;

    // closed-loop front end, on the original's correction
    int displacement = 0;
    int front_end_offset = 0;

    // results
    int unsigned differing_cycles [PORTS];
    int unsigned first_difference [PORTS];
    int unsigned differing_after_reset [PORTS];
    int unsigned current_edge = 0;
    int unsigned pass_dec_cycles = 0;
    int unsigned wake_cycles = 0;
    int unsigned wake_first = 0;
    int unsigned state_cycles = 0;
    int unsigned state_last = 0;
    int unsigned words_seen = 0;
    int unsigned strobes_seen = 0;

    function automatic logic [7:0] front_end_byte(int signal, int background, int slot, int residual);
        int share;
        int early_signal;
        int early_background;
        int early;
        int late;

        share = residual + 256;
        if (share < 0)
            share = 0;
        if (share > 512)
            share = 512;
        early_signal = (signal * share + (317 * slot) % 512) / 512;
        early_background = (slot % 2 == 1) ? (background + 1) / 2 : background / 2;
        early = early_signal + early_background;
        late = signal - early_signal + background - early_background;
        if (early > 15)
            early = 15;
        if (late > 15)
            late = 15;
        return {early[3:0], late[3:0]};
    endfunction

    task automatic load_case();
        int index;

        for (index = 0; index < STIMULUS_DEPTH; index++)
            stimulus[index] = '0;
        $readmemh({"tests/cases/", case_name, ".stim"}, stimulus);
        for (index = 0; index < STIMULUS_DEPTH; index++) begin
            if (stimulus[index][39:36] == STIM_END) begin
                end_edge = int'(stimulus[index][63:40]);
                break;
            end
        end
    endtask

    task automatic drive_inputs(int unsigned edge_number);
        logic [63:0] entry;

        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdata = 8'd0;
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;

        while (int'(stimulus[stim_index][63:40]) == edge_number && stimulus[stim_index][39:36] != STIM_END) begin
            entry = stimulus[stim_index];
            case (entry[39:36])
                STIM_BEAT: begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tuser = entry[9];
                    s_axis_tlast = entry[8];
                    s_axis_tdata = entry[7:0];
                end
                STIM_RESET:
                    case_rst_n = entry[0];
                STIM_BIST_ENABLE:
                    case_bist_en = entry[0];
                STIM_BIST_ACCESS: begin
                    bist_men = entry[0];
                    bist_wen = entry[1];
                    bist_ren = entry[2];
                    bist_sel = entry[5:3];
                    bist_addr = entry[14:6];
                    bist_din = data_pending;
                end
                STIM_BIST_DATA_LOW:
                    data_pending[31:0] = entry[31:0];
                STIM_BIST_DATA_HIGH:
                    data_pending[63:32] = entry[31:0];
                STIM_LOOP_SETUP:
                    displacement = int'($signed(entry[11:0]));
                STIM_LOOP_CHECK: ;
                STIM_LOOP_SLOT: begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tlast = entry[8];
                    s_axis_tdata = front_end_byte(int'(entry[7:4]), int'(entry[3:0]), int'(entry[19:9]),
                                                  displacement - front_end_offset);
                end
                default: begin
                    $display("DIFFERENTIAL FAIL: stimulus entry %0d has an unknown kind", stim_index);
                    $finish;
                end
            endcase
            stim_index++;
        end
    endtask

    // The extra reset starts in the cycle that it is due in, after the edge that made slots_valid 1
    task automatic drive_extra_reset(int unsigned edge_number);
        if (!reset_done && reset_start == 0) begin
            if (reset_at != 0 && edge_number == reset_at)
                reset_start = edge_number;
            if (reset_on_slots != 0 && original.u_timing.slots_valid === 1'b1) begin
                slots_seen++;
                if (slots_seen == reset_on_slots)
                    reset_start = edge_number + reset_delay;
            end
            if (reset_on_pass != 0 && original.u_scheduler.pass_valid === 1'b1) begin
                pass_seen++;
                if (pass_seen == reset_on_pass)
                    reset_start = edge_number + reset_delay;
            end
        end
        if (reset_start != 0 && edge_number == reset_start) begin
            $display("differential: extra %s from edge %0d for %0d cycles, in a pass of kind %0d with pass_valid %b",
                     reset_with_bist ? "bist_en" : "reset", edge_number, reset_cycles,
                     original.u_scheduler.pass_kind, original.u_scheduler.pass_valid);
            if (reset_with_bist)
                extra_bist_en = 1'b1;
            else
                extra_rst_n = 1'b0;
        end
        if (reset_start != 0 && edge_number == reset_start + reset_cycles) begin
            extra_rst_n = 1'b1;
            extra_bist_en = 1'b0;
            reset_done = 1'b1;
        end
    endtask

    task automatic compare_port(int port, int unsigned edge_number, logic [63:0] original_value,
                                logic [63:0] variant_value);
        if (original_value !== variant_value) begin
            if (differing_cycles[port] == 0) begin
                first_difference[port] = edge_number;
                $display("differential: %s first differs at edge %0d: 0x%0h in the original, 0x%0h in the copy",
                         port_name[port], edge_number, original_value, variant_value);
            end
            differing_cycles[port]++;
            if (reset_start != 0 && edge_number >= reset_start) begin
                if (differing_after_reset[port] == 0)
                    $display("differential: %s differs from the extra reset on, first at edge %0d: 0x%0h in the original, 0x%0h in the copy",
                             port_name[port], edge_number, original_value, variant_value);
                differing_after_reset[port]++;
            end
        end
    endtask

    task automatic compare(int unsigned edge_number);
        compare_port(0, edge_number, 64'(original_phase_corr), 64'(variant_phase_corr));
        compare_port(1, edge_number, 64'(original_phase_valid), 64'(variant_phase_valid));
        compare_port(2, edge_number, 64'(original_tdata), 64'(variant_tdata));
        compare_port(3, edge_number, 64'(original_tvalid), 64'(variant_tvalid));
        compare_port(4, edge_number, 64'(original_tlast), 64'(variant_tlast));
        compare_port(5, edge_number, 64'(original_scan_out), 64'(variant_scan_out));
        compare_port(6, edge_number, original_bist_dout, variant_bist_dout);
        if (original_pass_dec !== variant_pass_dec)
            pass_dec_cycles++;
        if (original_timing_wake !== variant_timing_wake) begin
            if (wake_cycles == 0)
                wake_first = edge_number;
            wake_cycles++;
        end
        if (original_timing_state !== variant_timing_state) begin
            state_cycles++;
            state_last = edge_number;
        end
        if (original_tvalid === 1'b1)
            words_seen++;
        if (original_phase_valid === 1'b1) begin
            strobes_seen++;
            front_end_offset = int'($signed(original_phase_corr));
        end
    endtask

    task automatic report();
        int port;
        int differing_ports;

        differing_ports = 0;
        $display("differential: case %s, %0d cycles, %0d output words and %0d phase strobes from the original",
                 case_name, end_edge, words_seen, strobes_seen);
        for (port = 0; port < PORTS; port++) begin
            if (differing_cycles[port] != 0) begin
                differing_ports++;
                $display("differential: %s differs in %0d cycles from edge %0d, %0d of them from the extra reset on",
                         port_name[port], differing_cycles[port], first_difference[port],
                         differing_after_reset[port]);
            end
        end
        $display("differential: inner pass_dec differs in %0d cycles, timing clock enable in %0d (first at edge %0d), timing tracker state in %0d (last at edge %0d)",
                 pass_dec_cycles, wake_cycles, wake_first, state_cycles, state_last);
        if ((reset_at != 0 || reset_on_slots != 0 || reset_on_pass != 0) && !reset_done) begin
            $display("DIFFERENTIAL FAIL: the extra reset was never applied");
        end else if (words_seen == 0) begin
            $display("DIFFERENTIAL FAIL: the original sent no output word");
        end else if (differing_ports == 0) begin
            $display("DIFFERENTIAL SAME: no output port differs in any cycle");
        end else begin
            $display("DIFFERENTIAL DIFFERS: %0d output ports differ", differing_ports);
        end
    endtask

    initial begin
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // state of the survivor's register whenever the functional reset is asserted
    always @(negedge original.rst_sync_n) begin
        if (current_edge > 0)
            $display("differential: functional reset asserted %s edge %0d, slots_valid %b in the original and %b in the copy",
                     clk ? "just after" : "before", current_edge, original.u_timing.slots_valid,
                     variant.u_timing.slots_valid);
    end

    // inputs at the falling edge, outputs a quarter period later, as the block's own testbench does
    initial begin : run
        int unsigned edge_number;
        int port;
        bit asserting;

        for (port = 0; port < PORTS; port++) begin
            differing_cycles[port] = 0;
            first_difference[port] = 0;
            differing_after_reset[port] = 0;
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            $display("DIFFERENTIAL FAIL: no +case given");
            $finish;
        end
        void'($value$plusargs("reset_at=%d", reset_at));
        void'($value$plusargs("reset_on_slots=%d", reset_on_slots));
        void'($value$plusargs("reset_on_pass=%d", reset_on_pass));
        void'($value$plusargs("reset_delay=%d", reset_delay));
        void'($value$plusargs("reset_cycles=%d", reset_cycles));
        reset_with_bist = $test$plusargs("reset_with_bist");
        load_case();
        if (end_edge == 0) begin
            $display("DIFFERENTIAL FAIL: tests/cases/%s.stim is missing or has no end entry", case_name);
            $finish;
        end

        asserting = 1'b0;

        // Assertions wait for the case's first reset, because every register starts unknown.
        $assertoff(0, original);
        $assertoff(0, variant);
        for (edge_number = 1; edge_number <= end_edge; edge_number++) begin
            if (!asserting && !case_rst_n) begin
                $asserton(0, original);
                $asserton(0, variant);
                asserting = 1'b1;
            end
            current_edge = edge_number;
            drive_inputs(edge_number);
            drive_extra_reset(edge_number);
            #(PERIOD_NS / 4.0);
            compare(edge_number);
            @(negedge clk);
        end
        report();
        $finish;
    end

endmodule
