// Ambleside-FEC demapper and layered LDPC decoder
module ambleside_fec (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axis_tvalid,
    input  wire [7:0]  s_axis_tdata,
    input  wire        s_axis_tuser,
    input  wire        s_axis_tlast,

    output wire [11:0] phase_corr,
    output wire        phase_valid,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,

    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    input  wire        bist_en,
    input  wire [2:0]  bist_sel,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    output wire [63:0] bist_dout
);

    localparam LANES = 32;

    // Scan chains are stitched after placement, so the RTL only ties off their outputs.
    assign scan_out = 8'd0;

    // Functional and BIST resets
    wire rst_sync_n;
    wire rst_test_n;

    reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .bist_en(bist_en),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_sync_n),
        .rst_test_n(rst_test_n)
    );

    // Nets between units
    wire        cfg_write;
    wire [7:0]  field_rounds;
    wire [7:0]  field_iterations;
    wire [12:0] field_background;
    wire [3:0]  field_offset;
    wire [3:0]  field_kp;
    wire [3:0]  field_ki;

    wire        cfg_capture;
    wire [1:0]  cfg_rounds;
    wire [4:0]  cfg_iterations;
    wire [12:0] cfg_background;
    wire [3:0]  cfg_offset;
    wire [3:0]  cfg_kp;
    wire [3:0]  cfg_ki;

    wire        cw_accept;
    wire        cw_half;
    wire [15:0] total;

    wire        history_write_request;
    wire [8:0]  history_write_address;
    wire [63:0] history_write_data;
    wire        history_write_grant;

    wire        flags_clear;
    wire        flag_dropped;
    wire        flag_overrun;
    wire        flag_config_error;

    wire        est_first;
    wire        est_next;
    wire        est_done;
    wire        st_bound;

    wire        hist_ren;
    wire [8:0]  hist_raddr;
    wire [63:0] hist_rdata;
    wire        pass_valid;
    wire [1:0]  pass_kind;
    wire [7:0]  pass_dec;
    wire        pass_first;
    wire        pass_last;

    wire        table_write;
    wire [4:0]  table_index;
    wire [5:0]  table_value;
    wire        llr_valid;
    wire [191:0] llr_block;

    wire        timing_update;
    wire        st_no_pulse;
    wire        st_phase_limit;

    wire        out_valid;
    wire [31:0] out_word;
    wire        out_status;
    wire        out_first;
    wire        st_decoded;
    wire [4:0]  st_iterations;
    wire [1:0]  st_rounds;

    wire        busy_lanes;

    wire        post_men;
    wire        post_wen;
    wire        post_ren;
    wire [5:0]  post_addr;
    wire [255:0] post_wdata;
    wire [255:0] post_rdata;

    wire        edge_men;
    wire        edge_wen;
    wire        edge_ren;
    wire [7:0]  edge_addr;
    wire        edge_zero;
    wire [191:0] edge_wdata;
    wire [191:0] edge_rdata;
    wire [191:0] edge_bist_rdata;

    wire        shift_select_llr;
    wire [4:0]  shift_delta;
    wire [255:0] shift_data;
    wire [31:0] hard_decision;

    wire        lane_load;
    wire        lane_push;
    wire        lane_pop;
    wire        lane_write;
    wire [2:0]  lane_block;
    wire [31:0] lane_parity;
    wire [31:0] lane_sign_change;

    wire        macro_bist_en;
    wire [7:0]  macro_bist_men;
    wire        macro_bist_wen;
    wire        macro_bist_ren;
    wire [8:0]  macro_bist_addr;
    wire [63:0] macro_bist_din;

    // Clock gates
    wire config_wake = cfg_write | cfg_capture;
    wire estimator_wake;
    wire llr_wake;
    wire timing_wake;
    wire output_wake;
    wire bist_wake;

    wire config_clk;
    wire estimator_clk;
    wire llr_clk;
    wire timing_clk;
    wire output_clk;
    wire bist_clk;
    wire [3:0] lane_clk;

    clock_gate u_config_gate (
        .clk(clk),
        .enable(config_wake),
        .test_enable(scan_en),
        .gclk(config_clk)
    );

    clock_gate u_estimator_gate (
        .clk(clk),
        .enable(estimator_wake),
        .test_enable(scan_en),
        .gclk(estimator_clk)
    );

    clock_gate u_llr_gate (
        .clk(clk),
        .enable(llr_wake),
        .test_enable(scan_en),
        .gclk(llr_clk)
    );

    clock_gate u_timing_gate (
        .clk(clk),
        .enable(timing_wake),
        .test_enable(scan_en),
        .gclk(timing_clk)
    );

    clock_gate u_output_gate (
        .clk(clk),
        .enable(output_wake),
        .test_enable(scan_en),
        .gclk(output_clk)
    );

    clock_gate u_bist_gate (
        .clk(clk),
        .enable(bist_wake),
        .test_enable(scan_en),
        .gclk(bist_clk)
    );

    genvar group;

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_lane_gate
            clock_gate u_lane_gate (
                .clk(clk),
                .enable(busy_lanes),
                .test_enable(scan_en),
                .gclk(lane_clk[group])
            );
        end
    endgenerate

    // Input side
    slot_ingest u_ingest (
        .clk(clk),
        .rst_n(rst_sync_n),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .cfg_write(cfg_write),
        .field_rounds(field_rounds),
        .field_iterations(field_iterations),
        .field_background(field_background),
        .field_offset(field_offset),
        .field_kp(field_kp),
        .field_ki(field_ki),
        .cw_accept(cw_accept),
        .cw_half(cw_half),
        .total(total),
        .write_request(history_write_request),
        .write_address(history_write_address),
        .write_data(history_write_data),
        .write_grant(history_write_grant),
        .flags_clear(flags_clear),
        .flag_dropped(flag_dropped),
        .flag_overrun(flag_overrun),
        .flag_config_error(flag_config_error)
    );

    config_regs u_config (
        .clk(config_clk),
        .rst_n(rst_sync_n),
        .cfg_write(cfg_write),
        .field_rounds(field_rounds),
        .field_iterations(field_iterations),
        .field_background(field_background),
        .field_offset(field_offset),
        .field_kp(field_kp),
        .field_ki(field_ki),
        .cfg_capture(cfg_capture),
        .cfg_rounds(cfg_rounds),
        .cfg_iterations(cfg_iterations),
        .cfg_background(cfg_background),
        .cfg_offset(cfg_offset),
        .cfg_kp(cfg_kp),
        .cfg_ki(cfg_ki)
    );

    history_memory u_history_mem (
        .clk(clk),
        .hist_ren(hist_ren),
        .hist_raddr(hist_raddr),
        .hist_rdata(hist_rdata),
        .write_request(history_write_request),
        .write_address(history_write_address),
        .write_data(history_write_data),
        .write_grant(history_write_grant),
        .bist_en(macro_bist_en),
        .bist_men(macro_bist_men[0]),
        .bist_wen(macro_bist_wen),
        .bist_ren(macro_bist_ren),
        .bist_addr(macro_bist_addr),
        .bist_din(macro_bist_din)
    );

    // Estimation, LLRs and timing
    channel_estimator u_estimator (
        .clk(estimator_clk),
        .rst_n(rst_sync_n),
        .est_first(est_first),
        .est_next(est_next),
        .est_done(est_done),
        .st_bound(st_bound),
        .wake(estimator_wake),
        .total(total),
        .cfg_background(cfg_background),
        .pass_valid(pass_valid),
        .pass_kind(pass_kind),
        .pass_first(pass_first),
        .pass_dec(pass_dec),
        .hist_rdata(hist_rdata),
        .table_write(table_write),
        .table_index(table_index),
        .table_value(table_value)
    );

    llr_generator u_llr (
        .clk(llr_clk),
        .rst_n(rst_sync_n),
        .wake(llr_wake),
        .table_write(table_write),
        .table_index(table_index),
        .table_value(table_value),
        .pass_valid(pass_valid),
        .pass_kind(pass_kind),
        .pass_first(pass_first),
        .hist_rdata(hist_rdata),
        .llr_valid(llr_valid),
        .llr_block(llr_block)
    );

    timing_tracker u_timing (
        .clk(timing_clk),
        .rst_n(rst_sync_n),
        .wake(timing_wake),
        .pass_valid(pass_valid),
        .pass_kind(pass_kind),
        .pass_first(pass_first),
        .pass_dec(pass_dec),
        .hist_rdata(hist_rdata),
        .timing_update(timing_update),
        .cfg_kp(cfg_kp),
        .cfg_ki(cfg_ki),
        .out_valid(out_valid),
        .out_first(out_first),
        .no_pulse(st_no_pulse),
        .phase_limit(st_phase_limit),
        .phase_corr(phase_corr),
        .phase_valid(phase_valid)
    );

    // Decoder
    decode_scheduler u_scheduler (
        .clk(clk),
        .rst_n(rst_sync_n),
        .cw_accept(cw_accept),
        .cw_half(cw_half),
        .cfg_rounds(cfg_rounds),
        .cfg_iterations(cfg_iterations),
        .cfg_capture(cfg_capture),
        .est_first(est_first),
        .est_next(est_next),
        .est_done(est_done),
        .hist_ren(hist_ren),
        .hist_raddr(hist_raddr),
        .pass_valid(pass_valid),
        .pass_kind(pass_kind),
        .pass_dec(pass_dec),
        .pass_first(pass_first),
        .pass_last(pass_last),
        .llr_valid(llr_valid),
        .timing_update(timing_update),
        .out_valid(out_valid),
        .out_word(out_word),
        .out_status(out_status),
        .out_first(out_first),
        .st_decoded(st_decoded),
        .st_iterations(st_iterations),
        .st_rounds(st_rounds),
        .busy_lanes(busy_lanes),
        .post_men(post_men),
        .post_wen(post_wen),
        .post_ren(post_ren),
        .post_addr(post_addr),
        .edge_men(edge_men),
        .edge_wen(edge_wen),
        .edge_ren(edge_ren),
        .edge_addr(edge_addr),
        .edge_zero(edge_zero),
        .shift_select_llr(shift_select_llr),
        .shift_delta(shift_delta),
        .hard_decision(hard_decision),
        .lane_load(lane_load),
        .lane_push(lane_push),
        .lane_pop(lane_pop),
        .lane_write(lane_write),
        .lane_block(lane_block),
        .lane_parity(lane_parity),
        .lane_sign_change(lane_sign_change)
    );

    // The decoder memories take the port reset, not the functional one, because their
    // read registers must also load BIST reads while bist_en holds the logic in reset.
    posterior_memory u_posterior_mem (
        .clk(clk),
        .rst_n(rst_test_n),
        .men(post_men),
        .wen(post_wen),
        .ren(post_ren),
        .addr(post_addr),
        .wdata(post_wdata),
        .rdata(post_rdata),
        .bist_en(macro_bist_en),
        .bist_men(macro_bist_men[4:1]),
        .bist_wen(macro_bist_wen),
        .bist_ren(macro_bist_ren),
        .bist_addr(macro_bist_addr[5:0]),
        .bist_din(macro_bist_din)
    );

    edge_memory u_edge_mem (
        .clk(clk),
        .rst_n(rst_test_n),
        .men(edge_men),
        .wen(edge_wen),
        .ren(edge_ren),
        .addr(edge_addr),
        .wdata(edge_wdata),
        .zero(edge_zero),
        .rdata(edge_rdata),
        .bist_rdata(edge_bist_rdata),
        .bist_en(macro_bist_en),
        .bist_men(macro_bist_men[7:5]),
        .bist_wen(macro_bist_wen),
        .bist_ren(macro_bist_ren),
        .bist_addr(macro_bist_addr[7:0]),
        .bist_din(macro_bist_din)
    );

    shift_network u_shift (
        .clk(clk),
        .select_llr(shift_select_llr),
        .delta(shift_delta),
        .post_rdata(post_rdata),
        .llr_block(llr_block),
        .data_out(shift_data),
        .sign_out(hard_decision)
    );

    genvar m;

    generate
        for (m = 0; m < LANES; m = m + 1) begin : u_lane
            check_node_lane u_node (
                .clk(lane_clk[m / 8]),
                .rst_n(rst_sync_n),
                .posterior_in(shift_data[8 * m +: 8]),
                .edge_in(edge_rdata[6 * m +: 6]),
                .offset(cfg_offset),
                .load(lane_load),
                .push(lane_push),
                .pop(lane_pop),
                .write(lane_write),
                .block(lane_block),
                .posterior_out(post_wdata[8 * m +: 8]),
                .edge_out(edge_wdata[6 * m +: 6]),
                .parity(lane_parity[m]),
                .sign_change(lane_sign_change[m])
            );
        end
    endgenerate

    // Output side
    output_unit u_output (
        .clk(output_clk),
        .rst_n(rst_sync_n),
        .wake(output_wake),
        .out_valid(out_valid),
        .out_word(out_word),
        .out_status(out_status),
        .st_decoded(st_decoded),
        .st_iterations(st_iterations),
        .st_rounds(st_rounds),
        .st_bound(st_bound),
        .st_no_pulse(st_no_pulse),
        .st_phase_limit(st_phase_limit),
        .flag_dropped(flag_dropped),
        .flag_overrun(flag_overrun),
        .flag_config_error(flag_config_error),
        .flags_clear(flags_clear),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast)
    );

    bist_port u_bist (
        .clk(clk),
        .bist_clk(bist_clk),
        .rst_n(rst_test_n),
        .wake(bist_wake),
        .bist_en(bist_en),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_dout(bist_dout),
        .macro_bist_en(macro_bist_en),
        .macro_men(macro_bist_men),
        .macro_wen(macro_bist_wen),
        .macro_ren(macro_bist_ren),
        .macro_addr(macro_bist_addr),
        .macro_din(macro_bist_din),
        .history_rdata(hist_rdata),
        .posterior_rdata(post_rdata),
        .edge_rdata(edge_bist_rdata)
    );

endmodule
