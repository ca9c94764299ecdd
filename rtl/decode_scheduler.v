// Decoder sequencing, frame timer and memory ownership
//
// A frame timer starts at cw_accept and places the output reads at a fixed time. Until then the scheduler runs the
// rounds: estimation, an LLR load of all 48 columns, and the round's share of the iterations, each iteration 32
// layers of 16 cycles on the lane pipeline. The syndrome check of an iteration completes two cycles into the next
// one, which is started anyway and abandoned before its first lane push if the check passed. Hard-decision passes
// read the history and the unrotated posterior side by side for the estimator and the timing tracker.
module decode_scheduler (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cw_accept,
    input  wire         cw_half,
    input  wire [1:0]   cfg_rounds,
    input  wire [4:0]   cfg_iterations,
    output wire         cfg_capture,

    output reg          est_first,
    output reg          est_next,
    input  wire         est_done,

    output reg          hist_ren,
    output reg  [8:0]   hist_raddr,
    output reg          pass_valid,
    output reg  [1:0]   pass_kind,
    output reg  [7:0]   pass_dec,
    output reg          pass_first,
    output reg          pass_last,
    input  wire         llr_valid,
    output reg          timing_update,

    output reg          out_valid,
    output reg  [31:0]  out_word,
    output reg          out_status,
    output reg          out_first,
    output reg          st_decoded,
    output reg  [4:0]   st_iterations,
    output reg  [1:0]   st_rounds,
    output reg          busy_lanes,

    output reg          post_men,
    output reg          post_wen,
    output reg          post_ren,
    output reg  [5:0]   post_addr,
    output reg          edge_men,
    output reg          edge_wen,
    output reg          edge_ren,
    output reg  [7:0]   edge_addr,
    output reg          edge_zero,

    output reg          shift_select_llr,
    output reg  [4:0]   shift_delta,
    input  wire [31:0]  hard_decision,

    output reg          lane_load,
    output reg          lane_push,
    output reg          lane_pop,
    output reg          lane_write,
    output reg  [2:0]   lane_block,
    input  wire [31:0]  lane_parity,
    input  wire [31:0]  lane_sign_change
);

    // Frame timing, in cycles of the timer that starts at zero in the cycle after cw_accept
    localparam [13:0] OUTPUT_READ = 14'd12148;
    localparam [13:0] TIMING_START_LATEST = 14'd11840;
    localparam [13:0] ITERATION_START_LATEST = TIMING_START_LATEST - 14'd516;
    localparam [13:0] ROUND_START_LATEST = TIMING_START_LATEST - 14'd700;
    localparam [13:0] TIMER_STOP = 14'd16383;

    // Hard-decision pass: 48 blocks of five cycles, history reads trail the posterior reads by four cycles
    localparam [7:0] PASS_POST_END = 8'd240;
    localparam [7:0] PASS_HIST_START = 8'd4;
    localparam [7:0] PASS_HIST_END = 8'd244;
    localparam [7:0] PASS_END = 8'd248;

    localparam [1:0] KIND_LOAD = 2'd0;
    localparam [1:0] KIND_ESTIMATION = 2'd1;
    localparam [1:0] KIND_TIMING = 2'd2;

    localparam [1:0] TAG_NONE = 2'd0;
    localparam [1:0] TAG_PASS = 2'd1;
    localparam [1:0] TAG_OUTPUT = 2'd2;

    localparam [3:0] S_IDLE = 4'd0;
    localparam [3:0] S_START = 4'd1;
    localparam [3:0] S_EST_WAIT = 4'd2;
    localparam [3:0] S_LOAD = 4'd3;
    localparam [3:0] S_NEXT = 4'd4;
    localparam [3:0] S_DECODE = 4'd5;
    localparam [3:0] S_CHECK = 4'd6;
    localparam [3:0] S_EST_PASS = 4'd7;
    localparam [3:0] S_TIMING_PASS = 4'd8;
    localparam [3:0] S_DONE = 4'd9;

    reg  [3:0]  state;
    reg  [13:0] timer;

    reg  [1:0]  round_cap;
    reg  [4:0]  share;
    reg  [4:0]  last_share;
    reg  [4:0]  round_quota;
    reg  [4:0]  round_iterations;
    reg         rotated;

    reg  [4:0]  layer;
    reg  [7:0]  layer_edge;
    reg  [3:0]  phase;
    reg  [5:0]  column_queue [0:4];

    reg  [7:0]  pass_time;
    reg  [5:0]  post_block;
    reg  [2:0]  post_step;
    reg  [5:0]  hist_block;
    reg  [2:0]  hist_step;
    reg  [5:0]  load_column;
    reg  [1:0]  llr_delay;

    reg  [4:0]  delta_stage0;
    reg  [4:0]  delta_stage1;
    reg  [1:0]  tag_stage [0:4];
    reg  [31:0] decision_word;
    reg  [1:0]  hist_word_stage0;
    reg  [1:0]  hist_word_stage1;
    reg  [1:0]  hist_mark_stage0;
    reg  [1:0]  hist_mark_stage1;
    reg         hist_stage1;

    reg  [4:0]  output_count;
    reg         output_busy;

    reg         parity_any;
    reg         change_any;
    reg         fail_accumulated;
    reg         iteration_end;
    reg         iteration_end_delayed;
    reg         check_ready;
    reg         check_fail;

    integer k;

    assign cfg_capture = cw_accept;

    // Caps and the even split
    wire [1:0] rounds_clamped = (cfg_rounds == 2'd0) ? 2'd1 : cfg_rounds;
    wire [4:0] iterations_clamped = (cfg_iterations == 5'd0) ? 5'd1 : (cfg_iterations > 5'd18) ? 5'd18 : cfg_iterations;
    wire [4:0] third = iterations_clamped / 5'd3;
    wire [4:0] half = {1'b0, iterations_clamped[4:1]};
    wire [4:0] share_of_round = (rounds_clamped == 2'd3) ? third : (rounds_clamped == 2'd2) ? half : iterations_clamped;
    wire [4:0] share_of_others = (rounds_clamped == 2'd3) ? {third[3:0], 1'b0} : (rounds_clamped == 2'd2) ? half : 5'd0;

    // Base-matrix ROM
    wire [7:0] read_edge = layer_edge + {5'd0, phase[2:0]};
    wire [5:0] rom_column;
    wire [4:0] rom_shift;
    wire [4:0] rom_previous_shift;
    wire       rom_first_in_column;
    wire [5:0] unrotate_column = output_busy ? {1'b0, output_count} : post_block;
    wire [4:0] rom_final_shift;

    rom_base_matrix u_rom (
        .edge_index(read_edge),
        .column(rom_column),
        .shift(rom_shift),
        .previous_shift(rom_previous_shift),
        .first_in_column(rom_first_in_column),
        .column_index(unrotate_column),
        .final_shift(rom_final_shift)
    );

    // Rotation of the stored column: zero after a load, else the shift of the last block that wrote it
    wire       first_iteration = !rotated;
    wire [4:0] stored_rotation = (first_iteration && rom_first_in_column) ? 5'd0 : rom_previous_shift;
    wire [4:0] layer_delta = rom_shift - stored_rotation;
    wire [4:0] unrotate_delta = first_iteration ? 5'd0 : (5'd0 - rom_final_shift);

    // Layer pipeline slots, by phase of the 16-cycle layer
    wire decoding = (state == S_DECODE);
    wire layer_read = decoding && (phase <= 4'd4);
    wire edge_read = decoding && (phase >= 4'd1) && (phase <= 4'd5) && !first_iteration;
    wire push_slot = decoding && (phase >= 4'd4) && (phase <= 4'd8);
    wire pop_slot = decoding && (phase >= 4'd9) && (phase <= 4'd13);
    wire edge_write = decoding && (phase >= 4'd10) && (phase <= 4'd14);
    wire post_write = decoding && (phase >= 4'd11);
    wire layer_last = decoding && (phase == 4'd15);
    wire iteration_last = layer_last && (layer == 5'd31);

    // Block numbers within each slot, modulo 8 (phase 9 to 13 gives pop block 0 to 4)
    wire [2:0] push_block = phase[2:0] - 3'd4;
    wire [2:0] pop_block = phase[2:0] - 3'd1;
    wire [2:0] edge_write_block = phase[2:0] - 3'd2;
    wire [2:0] edge_read_block = phase[2:0] - 3'd1;

    // Iteration and round decisions
    wire iteration_fits = (timer <= ITERATION_START_LATEST);
    wire round_fits = (timer <= ROUND_START_LATEST);
    wire continue_iterations = (round_iterations + 5'd1 < round_quota) && iteration_fits;
    wire stop_now = check_ready && !check_fail;
    wire front_late = (timer > TIMING_START_LATEST);

    // Hard-decision pass streams
    wire pass_state = (state == S_LOAD) || (state == S_EST_PASS) || (state == S_TIMING_PASS);
    wire post_stream = pass_state && (pass_kind != KIND_LOAD) && (pass_time < PASS_POST_END);
    wire hist_stream = pass_state && (pass_time >= PASS_HIST_START) && (pass_time < PASS_HIST_END);
    wire pass_post_read = post_stream && (post_step == 3'd0);
    wire pass_hist_read = hist_stream && (hist_step != 3'd4);
    wire pass_over = pass_state && (pass_time == PASS_END);

    // Output reads, one column a cycle from the fixed time
    wire output_start = (state != S_IDLE) && (timer == OUTPUT_READ);
    wire output_read = output_busy && (output_count < 5'd16);

    // LLR block writes, three cycles behind llr_valid
    wire load_write = (state == S_LOAD) && llr_delay[1];
    wire load_over = load_write && (load_column == 6'd47);

    // Main sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            timer <= TIMER_STOP;
            round_cap <= 2'd1;
            share <= 5'd0;
            last_share <= 5'd0;
            round_quota <= 5'd0;
            round_iterations <= 5'd0;
            rotated <= 1'b0;
            layer <= 5'd0;
            layer_edge <= 8'd0;
            phase <= 4'd0;
            pass_kind <= KIND_LOAD;
            pass_time <= 8'd0;
            est_first <= 1'b0;
            est_next <= 1'b0;
            timing_update <= 1'b0;
            st_decoded <= 1'b0;
            st_iterations <= 5'd0;
            st_rounds <= 2'd0;
            busy_lanes <= 1'b0;
        end else begin
            est_first <= 1'b0;
            est_next <= 1'b0;
            timing_update <= 1'b0;

            if (state == S_IDLE) begin
                timer <= TIMER_STOP;
            end else if (timer != TIMER_STOP) begin
                timer <= timer + 14'd1;
            end

            case (state)
                S_IDLE: begin
                    if (cw_accept) begin
                        state <= S_START;
                        timer <= 14'd0;
                        busy_lanes <= 1'b1;
                    end
                end

                S_START: begin
                    round_cap <= rounds_clamped;
                    share <= share_of_round;
                    last_share <= iterations_clamped - share_of_others;
                    round_quota <= (rounds_clamped == 2'd1) ? iterations_clamped : share_of_round;
                    round_iterations <= 5'd0;
                    st_decoded <= 1'b0;
                    st_iterations <= 5'd0;
                    st_rounds <= 2'd1;
                    est_first <= 1'b1;
                    state <= S_EST_WAIT;
                end

                S_EST_WAIT: begin
                    if (est_done) begin
                        state <= S_LOAD;
                        rotated <= 1'b0;
                        pass_kind <= KIND_LOAD;
                        pass_time <= 8'd0;
                    end else if (front_late) begin
                        state <= S_TIMING_PASS;
                        pass_kind <= KIND_TIMING;
                        pass_time <= 8'd0;
                        busy_lanes <= 1'b0;
                    end
                end

                S_LOAD: begin
                    if (pass_time != PASS_END) begin
                        pass_time <= pass_time + 8'd1;
                    end
                    if (load_over) begin
                        state <= S_NEXT;
                    end else if (front_late) begin
                        state <= S_TIMING_PASS;
                        pass_kind <= KIND_TIMING;
                        pass_time <= 8'd0;
                        busy_lanes <= 1'b0;
                    end
                end

                S_NEXT: begin
                    if (!st_decoded && (round_iterations < round_quota) && iteration_fits) begin
                        state <= S_DECODE;
                        layer <= 5'd0;
                        layer_edge <= 8'd0;
                        phase <= 4'd0;
                    end else if (!st_decoded && (st_rounds < round_cap) && round_fits) begin
                        state <= S_EST_PASS;
                        pass_kind <= KIND_ESTIMATION;
                        pass_time <= 8'd0;
                        st_rounds <= st_rounds + 2'd1;
                        round_iterations <= 5'd0;
                        round_quota <= (st_rounds + 2'd1 == round_cap) ? last_share : share;
                    end else begin
                        state <= S_TIMING_PASS;
                        pass_kind <= KIND_TIMING;
                        pass_time <= 8'd0;
                        busy_lanes <= 1'b0;
                    end
                end

                S_DECODE: begin
                    phase <= phase + 4'd1;
                    if (layer_last) begin
                        layer <= layer + 5'd1;
                        layer_edge <= layer_edge + 8'd5;
                    end
                    if (iteration_last) begin
                        round_iterations <= round_iterations + 5'd1;
                        rotated <= 1'b1;
                        st_iterations <= st_iterations + 5'd1;
                        layer_edge <= 8'd0;
                        if (!continue_iterations) begin
                            state <= S_CHECK;
                        end
                    end
                    if (stop_now) begin
                        state <= S_TIMING_PASS;
                        st_decoded <= 1'b1;
                        pass_kind <= KIND_TIMING;
                        pass_time <= 8'd0;
                        busy_lanes <= 1'b0;
                    end
                end

                S_CHECK: begin
                    if (check_ready) begin
                        if (check_fail) begin
                            state <= S_NEXT;
                        end else begin
                            state <= S_TIMING_PASS;
                            st_decoded <= 1'b1;
                            pass_kind <= KIND_TIMING;
                            pass_time <= 8'd0;
                            busy_lanes <= 1'b0;
                        end
                    end
                end

                S_EST_PASS: begin
                    pass_time <= pass_time + 8'd1;
                    if (pass_over) begin
                        est_next <= 1'b1;
                        state <= S_EST_WAIT;
                    end
                end

                S_TIMING_PASS: begin
                    pass_time <= pass_time + 8'd1;
                    if (pass_over) begin
                        timing_update <= 1'b1;
                        state <= S_DONE;
                    end
                end

                S_DONE: begin
                    if (out_status) begin
                        state <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Pass stream counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_block <= 6'd0;
            post_step <= 3'd0;
            hist_block <= 6'd0;
            hist_step <= 3'd0;
        end else if (!pass_state || pass_over) begin
            post_block <= 6'd0;
            post_step <= 3'd0;
            hist_block <= 6'd0;
            hist_step <= 3'd0;
        end else begin
            if (pass_time < PASS_POST_END) begin
                post_step <= (post_step == 3'd4) ? 3'd0 : post_step + 3'd1;
                post_block <= (post_step == 3'd4) ? post_block + 6'd1 : post_block;
            end
            if (hist_stream) begin
                hist_step <= (hist_step == 3'd4) ? 3'd0 : hist_step + 3'd1;
                hist_block <= (hist_step == 3'd4) ? hist_block + 6'd1 : hist_block;
            end
        end
    end

    // History reads and their pass marks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hist_ren <= 1'b0;
            hist_raddr <= 9'd0;
            hist_word_stage0 <= 2'd0;
            hist_mark_stage0 <= 2'd0;
            hist_stage1 <= 1'b0;
            hist_word_stage1 <= 2'd0;
            hist_mark_stage1 <= 2'd0;
            pass_valid <= 1'b0;
            pass_dec <= 8'd0;
            pass_first <= 1'b0;
            pass_last <= 1'b0;
        end else begin
            hist_ren <= pass_hist_read;
            if (pass_hist_read) begin
                hist_raddr <= {cw_half, hist_block, hist_step[1:0]};
            end
            hist_word_stage0 <= hist_step[1:0];
            hist_mark_stage0 <= {(hist_block == 6'd47) && (hist_step == 3'd3), (hist_block == 6'd0) && (hist_step == 3'd0)};
            hist_stage1 <= hist_ren;
            hist_word_stage1 <= hist_word_stage0;
            hist_mark_stage1 <= hist_mark_stage0;
            pass_valid <= hist_stage1;
            pass_first <= hist_stage1 && hist_mark_stage1[0];
            pass_last <= hist_stage1 && hist_mark_stage1[1];
            if (hist_stage1) begin
                pass_dec <= (pass_kind == KIND_LOAD) ? 8'd0 : decision_word[8*hist_word_stage1 +: 8];
            end
        end
    end

    // Posterior read requests and the rotation pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            post_men <= 1'b0;
            post_wen <= 1'b0;
            post_ren <= 1'b0;
            post_addr <= 6'd0;
            delta_stage0 <= 5'd0;
            delta_stage1 <= 5'd0;
            shift_delta <= 5'd0;
            for (k = 0; k < 5; k = k + 1) begin
                tag_stage[k] <= TAG_NONE;
                column_queue[k] <= 6'd0;
            end
        end else begin
            post_men <= layer_read || post_write || pass_post_read || output_read || load_write;
            post_wen <= post_write || load_write;
            post_ren <= layer_read || pass_post_read || output_read;
            if (layer_read) begin
                post_addr <= rom_column;
                delta_stage0 <= layer_delta;
            end else if (post_write) begin
                post_addr <= column_queue[4];
            end else if (pass_post_read) begin
                post_addr <= post_block;
                delta_stage0 <= unrotate_delta;
            end else if (output_read) begin
                post_addr <= {1'b0, output_count};
                delta_stage0 <= unrotate_delta;
            end else if (load_write) begin
                post_addr <= load_column;
            end
            delta_stage1 <= delta_stage0;
            shift_delta <= delta_stage1;

            // The five columns of a layer leave the queue for the writes in the order they entered for the reads
            if (layer_read) begin
                column_queue[0] <= rom_column;
            end
            if (layer_read || post_write) begin
                for (k = 1; k < 5; k = k + 1) begin
                    column_queue[k] <= column_queue[k-1];
                end
            end
            tag_stage[0] <= pass_post_read ? TAG_PASS : output_read ? TAG_OUTPUT : TAG_NONE;
            for (k = 1; k < 5; k = k + 1) begin
                tag_stage[k] <= tag_stage[k-1];
            end
        end
    end

    // Decisions leave the shift network five cycles after their read request
    always @(posedge clk) begin
        if (tag_stage[4] == TAG_PASS) begin
            decision_word <= hard_decision;
        end
    end

    // Edge memory and lane controls
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_men <= 1'b0;
            edge_wen <= 1'b0;
            edge_ren <= 1'b0;
            edge_addr <= 8'd0;
            edge_zero <= 1'b0;
            lane_push <= 1'b0;
            lane_pop <= 1'b0;
            lane_write <= 1'b0;
            lane_block <= 3'd0;
            lane_load <= 1'b0;
            shift_select_llr <= 1'b0;
        end else begin
            edge_men <= edge_read || edge_write;
            edge_wen <= edge_write;
            edge_ren <= edge_read;
            if (edge_read) begin
                edge_addr <= layer_edge + {5'd0, edge_read_block};
            end else if (edge_write) begin
                edge_addr <= layer_edge + {5'd0, edge_write_block};
            end
            edge_zero <= first_iteration;
            lane_push <= push_slot;
            lane_pop <= pop_slot;
            lane_write <= (decoding && (phase >= 4'd10) && (phase <= 4'd14)) || ((state == S_LOAD) && llr_delay[0]);
            if (push_slot) begin
                lane_block <= push_block;
            end else if (pop_slot) begin
                lane_block <= pop_block;
            end
            lane_load <= (state == S_LOAD);
            shift_select_llr <= (state == S_LOAD);
        end
    end

    // LLR blocks to posterior columns in order
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_delay <= 2'd0;
            load_column <= 6'd0;
        end else begin
            llr_delay <= {llr_delay[0], llr_valid && (state == S_LOAD)};
            if (state != S_LOAD) begin
                load_column <= 6'd0;
            end else if (load_write) begin
                load_column <= load_column + 6'd1;
            end
        end
    end

    // Syndrome check: parity of every layer and sign changes of every write
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_any <= 1'b0;
            change_any <= 1'b0;
            fail_accumulated <= 1'b0;
            iteration_end <= 1'b0;
            iteration_end_delayed <= 1'b0;
            check_ready <= 1'b0;
            check_fail <= 1'b0;
        end else begin
            parity_any <= |lane_parity;
            change_any <= |lane_sign_change;
            iteration_end <= iteration_last;
            iteration_end_delayed <= iteration_end;
            check_ready <= iteration_end_delayed;
            if (iteration_end_delayed) begin
                check_fail <= fail_accumulated || change_any;
                fail_accumulated <= 1'b0;
            end else if (state == S_NEXT) begin
                fail_accumulated <= 1'b0;
            end else if (decoding && (phase == 4'd11)) begin
                fail_accumulated <= fail_accumulated || parity_any;
            end else if (decoding && (phase == 4'd1) && (layer != 5'd0)) begin
                fail_accumulated <= fail_accumulated || change_any;
            end
        end
    end

    // Output words and status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_busy <= 1'b0;
            output_count <= 5'd0;
            out_valid <= 1'b0;
            out_word <= 32'd0;
            out_status <= 1'b0;
            out_first <= 1'b0;
        end else begin
            if (output_start) begin
                output_busy <= 1'b1;
                output_count <= 5'd0;
            end else if (output_busy) begin
                output_count <= output_count + 5'd1;
                if (output_count == 5'd21) begin
                    output_busy <= 1'b0;
                end
            end
            out_valid <= (tag_stage[4] == TAG_OUTPUT) || (output_busy && (output_count == 5'd21));
            out_first <= (tag_stage[4] == TAG_OUTPUT) && (output_count == 5'd5);
            out_status <= output_busy && (output_count == 5'd21);
            if (tag_stage[4] == TAG_OUTPUT) begin
                out_word <= hard_decision;
            end
        end
    end

    // Turnaround of every layer: edge sampling the last read to edge sampling the first write, at most 8
    wire post_read_sampled = post_men && post_ren;
    wire post_write_sampled = post_men && post_wen;
    wire edge_read_sampled = edge_men && edge_ren;
    wire edge_write_sampled = edge_men && edge_wen;

    layer_turnaround: assert property (@(posedge clk)
        !rst_n || !(decoding && post_write_sampled && !$past(post_write_sampled))
        || $past(post_read_sampled, 1) || $past(post_read_sampled, 2) || $past(post_read_sampled, 3)
        || $past(post_read_sampled, 4) || $past(post_read_sampled, 5) || $past(post_read_sampled, 6)
        || $past(post_read_sampled, 7) || $past(post_read_sampled, 8))
        else $error("layer turnaround above 8 cycles");

    edge_turnaround: assert property (@(posedge clk)
        !rst_n || !(decoding && edge_write_sampled && !$past(edge_write_sampled) && !first_iteration)
        || $past(edge_read_sampled, 1) || $past(edge_read_sampled, 2) || $past(edge_read_sampled, 3)
        || $past(edge_read_sampled, 4) || $past(edge_read_sampled, 5) || $past(edge_read_sampled, 6)
        || $past(edge_read_sampled, 7) || $past(edge_read_sampled, 8))
        else $error("edge message turnaround above 8 cycles");

    // Interface rules of the front side
    history_gap: assert property (@(posedge clk)
        !rst_n || !(hist_ren && $past(hist_ren, 1) && $past(hist_ren, 2) && $past(hist_ren, 3) && $past(hist_ren, 4)))
        else $error("more than four history reads in a row");

    accept_when_idle: assert property (@(posedge clk)
        !rst_n || !cw_accept || (state == S_IDLE))
        else $error("codeword accepted while the decoder is busy");

    output_after_decode: assert property (@(posedge clk)
        !rst_n || !output_start || (state == S_DONE))
        else $error("output reads due while the decoder still owns the posterior memory");

    llr_in_load: assert property (@(posedge clk)
        !rst_n || !llr_valid || (state == S_LOAD))
        else $error("LLR block outside a load pass");

endmodule
