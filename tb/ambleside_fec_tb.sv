// Top-level testbench, checked cycle by cycle against the reference model's expected outputs
`timescale 1ns / 1ps

module ambleside_fec_tb;

    localparam int STIMULUS_DEPTH = 32768;
    localparam int EXPECT_DEPTH = 8192;
    localparam int QUEUE_DEPTH = 4096;
    localparam int MAX_REPORTED = 12;
    localparam int MAX_CASES = 8;
    localparam string CASE_FOLDER = "tests/cases/";

    // Case files hold one entry a line: the edge in bits 63:40, the kind in 39:36 and a payload in 35:0.

    // stimulus entry kinds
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

    // expected entry kinds
    localparam logic [3:0] EXPECT_WORD = 4'd1;
    localparam logic [3:0] EXPECT_PHASE = 4'd2;
    localparam logic [3:0] EXPECT_CODEWORD_END = 4'd3;
    localparam logic [3:0] EXPECT_DOUT_LOW = 4'd4;
    localparam logic [3:0] EXPECT_DOUT_HIGH = 4'd5;
    localparam logic [3:0] EXPECT_PHASE_CLEAR = 4'd6;
    localparam logic [3:0] EXPECT_CHECK_START = 4'd7;
    localparam logic [3:0] EXPECT_DOUT_RELEASE = 4'd8;
    localparam logic [3:0] EXPECT_SUSTAINED = 4'd9;
    localparam logic [3:0] EXPECT_END = 4'd15;

    // ports
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        s_axis_tvalid = 1'b0;
    logic [7:0]  s_axis_tdata = 8'd0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;
    logic [11:0] phase_corr;
    logic        phase_valid;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;
    logic        bist_en = 1'b0;
    logic [2:0]  bist_sel = 3'd0;
    logic [8:0]  bist_addr = 9'd0;
    logic [63:0] bist_din = 64'd0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;
    logic [63:0] bist_dout;

    ambleside_fec dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .phase_corr(phase_corr),
        .phase_valid(phase_valid),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bist_en(bist_en),
        .bist_sel(bist_sel),
        .bist_addr(bist_addr),
        .bist_din(bist_din),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_dout(bist_dout)
    );

    // case files
    logic [63:0] stimulus [STIMULUS_DEPTH];
    logic [63:0] expected [EXPECT_DEPTH];
    string       test_name = "";
    string       case_name = "";
    string       case_names [MAX_CASES];
    int          case_count = 0;
    real         period_ns = 0.0;

    // expected outputs, one queue per kind
    int unsigned word_edge [QUEUE_DEPTH];
    logic [32:0] word_value [QUEUE_DEPTH];
    int unsigned phase_edge [QUEUE_DEPTH];
    logic [11:0] phase_value [QUEUE_DEPTH];
    int unsigned codeword_end_edge [QUEUE_DEPTH];
    int unsigned clear_edge [QUEUE_DEPTH];
    int unsigned dout_edge [QUEUE_DEPTH];
    logic [63:0] dout_value [QUEUE_DEPTH];
    int unsigned release_edge [QUEUE_DEPTH];
    int          word_count = 0;
    int          phase_count = 0;
    int          codeword_end_count = 0;
    int          clear_count = 0;
    int          dout_count = 0;
    int          release_count = 0;
    int unsigned check_start = 0;
    int unsigned end_edge = 0;
    int unsigned run_edges = 0;
    bit          sustained = 1'b0;

    // checking state
    int          word_index = 0;
    int          phase_index = 0;
    int          clear_index = 0;
    int          dout_index = 0;
    int          release_index = 0;
    int          packets_seen = 0;
    int          errors = 0;
    int          reported = 0;
    string       last_held_report = "";
    bit          failed = 1'b0;
    logic [11:0] corr_expected = 12'd0;
    logic [63:0] dout_expected = 64'd0;
    bit          dout_checked = 1'b0;
    logic        tvalid_before = 1'b0;
    int unsigned first_word_before = 0;
    int          latency_min = 0;
    int          latency_max = 0;
    bit          latency_seen = 1'b0;
    int          status_words = 0;
    int          limit_words = 0;
    int          codeword_cycles = 0;
    int          stim_index = 0;
    logic [63:0] data_pending = 64'd0;

    // front end of the closed timing loop, in 1/1024 slot
    int          displacement = 0;
    int          front_end_offset = 0;
    bit          front_end_adds = 1'b0;
    bit          residual_checking = 1'b0;
    int          residual_limit = 0;
    int          residual_largest = 0;
    int          residual_slots = 0;
    int          residual_expected = 0;
    int          residual_reported = 0;

    function automatic int unsigned entry_edge(logic [63:0] entry);
        return int'(entry[63:40]);
    endfunction

    function automatic logic [3:0] entry_kind(logic [63:0] entry);
        return entry[39:36];
    endfunction

    // $finish ends the run only after the current time step, so later code must see the flag
    task automatic stop_failed(string reason);
        if (!failed)
            $display("BENCH FAIL %s", reason);
        failed = 1'b1;
        $finish;
    endtask

    task automatic mismatch(int unsigned edge_number, string what);
        errors++;
        reported++;
        $display("MISMATCH edge %0d: %s", edge_number, what);
        if (reported == MAX_REPORTED)
            stop_failed($sformatf("test=%s: %0d mismatches, stopped", case_name, errors));
    endtask

    // a held value that stays wrong is reported once, then again only when it changes
    task automatic held_mismatch(int unsigned edge_number, string what);
        if (what == last_held_report) begin
            errors++;
            return;
        end
        last_held_report = what;
        mismatch(edge_number, what);
    endtask

    // Early and late counts of a closed-loop slot whose pulse lies `residual` units ahead of the slot's centre.
    // The signal split is rounded with a dither that steps through 0 to 511 along the codeword, because a fixed
    // rounding makes the loop ring. Background photons split evenly, the odd one early in odd slots.
    function automatic logic [7:0] front_end_byte(int signal, int background, int slot, int residual);
        int share;
        int dither;
        int early_signal;
        int early_background;
        int early;
        int late;

        share = residual + 256;
        if (share < 0)
            share = 0;
        if (share > 512)
            share = 512;
        dither = (317 * slot) % 512;
        early_signal = (signal * share + dither) / 512;
        early_background = (slot % 2 == 1) ? (background + 1) / 2 : background / 2;
        early = early_signal + early_background;
        late = signal - early_signal + background - early_background;
        if (early > 15)
            early = 15;
        if (late > 15)
            late = 15;
        return {early[3:0], late[3:0]};
    endfunction

    // the front end's own settling check, on the offset it uses for this slot
    task automatic check_residual(int unsigned edge_number);
        int residual;

        residual = displacement - front_end_offset;
        if (residual < 0)
            residual = -residual;
        residual_slots++;
        if (residual > residual_largest)
            residual_largest = residual;
        if (residual > residual_limit && residual != residual_reported) begin
            residual_reported = residual;
            mismatch(edge_number, $sformatf("front end %0d units off the pulses (offset %0d), limit %0d",
                                            residual, front_end_offset, residual_limit));
        end else if (residual > residual_limit) begin
            errors++;
        end
    endtask

    // The test plusarg may name several cases, comma separated, which run one after another. Each case's
    // stimulus begins with its own reset, so a case never depends on the one before it.
    task automatic split_cases();
        int start;
        int index;

        start = 0;
        for (index = 0; index <= test_name.len(); index++) begin
            if (index == test_name.len() || test_name[index] == ",") begin
                if (index == start || case_count == MAX_CASES) begin
                    stop_failed($sformatf("+test=%s: an empty name or more than %0d cases", test_name, MAX_CASES));
                    return;
                end
                case_names[case_count] = test_name.substr(start, index - 1);
                case_count++;
                start = index + 1;
            end
        end
    endtask

    // stimulus of one case, up to its end entry
    task automatic load_stimulus();
        int index;
        int unsigned last_stim_edge;
        logic [63:0] entry;
        string prefix;

        prefix = {CASE_FOLDER, case_name};
        end_edge = 0;
        for (index = 0; index < STIMULUS_DEPTH; index++)
            stimulus[index] = '0;
        $readmemh({prefix, ".stim"}, stimulus);

        last_stim_edge = 0;
        for (index = 0; index < STIMULUS_DEPTH; index++) begin
            entry = stimulus[index];
            if (entry_edge(entry) < last_stim_edge) begin
                stop_failed($sformatf("%s.stim: entry %0d out of order", prefix, index));
                return;
            end
            last_stim_edge = entry_edge(entry);
            if (entry_kind(entry) == STIM_END) begin
                end_edge = entry_edge(entry);
                break;
            end
        end
        if (end_edge == 0)
            stop_failed($sformatf("%s.stim is missing or has no end entry", prefix));
    endtask

    // load and sort the expected entries into queues
    task automatic load_cases();
        int index;
        logic [63:0] entry;
        string prefix;

        load_stimulus();
        if (failed)
            return;
        prefix = {CASE_FOLDER, case_name};
        for (index = 0; index < EXPECT_DEPTH; index++)
            expected[index] = '0;
        $readmemh({prefix, ".expect"}, expected);

        for (index = 0; index < EXPECT_DEPTH; index++) begin
            entry = expected[index];
            if (entry_kind(entry) == EXPECT_END)
                break;
            if (word_count == QUEUE_DEPTH || phase_count == QUEUE_DEPTH || dout_count == QUEUE_DEPTH) begin
                stop_failed($sformatf("%s.expect overflows a queue", prefix));
                return;
            end
            case (entry_kind(entry))
                EXPECT_WORD: begin
                    word_edge[word_count] = entry_edge(entry);
                    word_value[word_count] = entry[32:0];
                    word_count++;
                end
                EXPECT_PHASE: begin
                    phase_edge[phase_count] = entry_edge(entry);
                    phase_value[phase_count] = entry[11:0];
                    phase_count++;
                end
                EXPECT_CODEWORD_END: begin
                    codeword_end_edge[codeword_end_count] = entry_edge(entry);
                    codeword_end_count++;
                end
                EXPECT_DOUT_LOW: begin
                    dout_edge[dout_count] = entry_edge(entry);
                    dout_value[dout_count][31:0] = entry[31:0];
                end
                EXPECT_DOUT_HIGH: begin
                    dout_value[dout_count][63:32] = entry[31:0];
                    dout_count++;
                end
                EXPECT_PHASE_CLEAR: begin
                    clear_edge[clear_count] = entry_edge(entry);
                    clear_count++;
                end
                EXPECT_CHECK_START:
                    check_start = entry_edge(entry);
                EXPECT_DOUT_RELEASE: begin
                    release_edge[release_count] = entry_edge(entry);
                    release_count++;
                end
                EXPECT_SUSTAINED:
                    sustained = 1'b1;
                default: begin
                    stop_failed($sformatf("%s.expect: entry %0d has an unknown kind", prefix, index));
                    return;
                end
            endcase
        end
        if (index == EXPECT_DEPTH || check_start == 0)
            stop_failed($sformatf("%s.expect is missing, has no end entry or no check start", prefix));
    endtask

    // inputs for the coming edge
    task automatic drive_inputs(int unsigned edge_number);
        logic [63:0] entry;

        s_axis_tvalid = 1'b0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdata = 8'd0;
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;

        while (entry_edge(stimulus[stim_index]) == edge_number && entry_kind(stimulus[stim_index]) != STIM_END) begin
            entry = stimulus[stim_index];
            case (entry_kind(entry))
                STIM_BEAT: begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tuser = entry[9];
                    s_axis_tlast = entry[8];
                    s_axis_tdata = entry[7:0];
                end
                STIM_RESET:
                    rst_n = entry[0];
                STIM_BIST_ENABLE:
                    bist_en = entry[0];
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
                STIM_LOOP_CHECK: begin
                    residual_checking = 1'b1;
                    residual_limit = int'(entry[11:0]);
                    residual_expected = int'(entry[35:12]);
                end
                STIM_LOOP_SLOT: begin
                    s_axis_tvalid = 1'b1;
                    s_axis_tlast = entry[8];
                    s_axis_tdata = front_end_byte(int'(entry[7:4]), int'(entry[3:0]), int'(entry[19:9]),
                                                  displacement - front_end_offset);
                    if (residual_checking)
                        check_residual(edge_number);
                end
                default: begin
                    stop_failed($sformatf("stimulus entry %0d has an unknown kind", stim_index));
                    return;
                end
            endcase
            stim_index++;
        end
    endtask

    // outputs as the coming edge samples them
    task automatic check_outputs(int unsigned edge_number);
        bit word_here;
        bit phase_here;
        int latency;

        // The front end takes the new offset for the beats after this edge. With +front_end_adds it adds the
        // correction instead, which is the wrong reading that the loop check must catch. Strobes before the
        // reset has acted come from the registers' initial state, so the front end ignores them.
        if (phase_valid === 1'b1 && edge_number >= check_start) begin
            if (front_end_adds)
                front_end_offset = front_end_offset + int'($signed(phase_corr));
            else
                front_end_offset = int'($signed(phase_corr));
        end

        while (clear_index < clear_count && clear_edge[clear_index] == edge_number) begin
            corr_expected = 12'd0;
            clear_index++;
        end
        while (release_index < release_count && release_edge[release_index] == edge_number) begin
            dout_checked = 1'b0;
            release_index++;
        end
        while (dout_index < dout_count && dout_edge[dout_index] == edge_number) begin
            dout_expected = dout_value[dout_index];
            dout_checked = 1'b1;
            dout_index++;
        end

        if (edge_number < check_start)
            return;

        // decoded output
        word_here = word_index < word_count && word_edge[word_index] == edge_number;
        if (word_here) begin
            if (m_axis_tvalid !== 1'b1)
                mismatch(edge_number, $sformatf("m_axis_tvalid %b, expected word %0d (0x%08h)",
                                                m_axis_tvalid, word_index, word_value[word_index][31:0]));
            else if (m_axis_tlast === 1'b1 && word_value[word_index][32] === 1'b1
                     && (m_axis_tdata ^ word_value[word_index][31:0]) === 32'h0000_2000)
                mismatch(edge_number, $sformatf("word %0d (status) has phase_limit %b, expected %b, phase_corr %0d",
                                                word_index, m_axis_tdata[13], word_value[word_index][13],
                                                $signed(phase_corr)));
            else if (m_axis_tdata !== word_value[word_index][31:0] || m_axis_tlast !== word_value[word_index][32])
                mismatch(edge_number, $sformatf("word %0d is 0x%08h tlast %b, expected 0x%08h tlast %b",
                                                word_index, m_axis_tdata, m_axis_tlast,
                                                word_value[word_index][31:0], word_value[word_index][32]));
            word_index++;
        end else if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0) begin
            mismatch(edge_number, $sformatf("m_axis_tvalid %b tlast %b with no word expected (0x%08h)",
                                            m_axis_tvalid, m_axis_tlast, m_axis_tdata));
        end

        // latency and codeword interval
        if (m_axis_tvalid === 1'b1 && tvalid_before !== 1'b1) begin
            if (packets_seen >= codeword_end_count) begin
                mismatch(edge_number, "output packet with no accepted codeword before it");
            end else begin
                latency = int'(edge_number) - int'(codeword_end_edge[packets_seen]);
                if (!latency_seen || latency < latency_min)
                    latency_min = latency;
                if (!latency_seen || latency > latency_max)
                    latency_max = latency;
                latency_seen = 1'b1;
                if (packets_seen > 0 && int'(edge_number - first_word_before) > codeword_cycles)
                    codeword_cycles = int'(edge_number - first_word_before);
            end
            first_word_before = edge_number;
            packets_seen++;
        end
        tvalid_before = m_axis_tvalid;

        // phase correction
        phase_here = phase_index < phase_count && phase_edge[phase_index] == edge_number;
        if (phase_here) begin
            corr_expected = phase_value[phase_index];
            phase_index++;
        end
        if (phase_valid !== phase_here)
            mismatch(edge_number, $sformatf("phase_valid %b, expected %b", phase_valid, phase_here));
        if (phase_corr !== corr_expected)
            held_mismatch(edge_number, $sformatf("phase_corr %0d, expected %0d",
                                            $signed(phase_corr), $signed(corr_expected)));

        // A status word's phase_limit describes the value on phase_corr while the word is sent, and only the
        // clamp's two values can carry it. This holds whatever the expected words say.
        if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
            status_words++;
            if (m_axis_tdata[13] === 1'b1) begin
                limit_words++;
                if (phase_corr !== 12'h7FF && phase_corr !== 12'h800)
                    mismatch(edge_number, $sformatf("phase_limit set with phase_corr %0d, not at a bound",
                                                    $signed(phase_corr)));
            end
            if (m_axis_tdata[15:14] !== 2'b00)
                mismatch(edge_number, $sformatf("status bits 15:14 are %b", m_axis_tdata[15:14]));
        end

        // BIST read data
        if (dout_checked && bist_dout !== dout_expected)
            held_mismatch(edge_number, $sformatf("bist_dout 0x%016h, expected 0x%016h", bist_dout, dout_expected));
    endtask

    task automatic finish_case();
        if (failed)
            return;
        if (word_index != word_count)
            mismatch(end_edge, $sformatf("%0d of %0d expected words never checked",
                                         word_count - word_index, word_count));
        if (phase_index != phase_count)
            mismatch(end_edge, $sformatf("%0d of %0d phase strobes never checked",
                                         phase_count - phase_index, phase_count));
        if (packets_seen != codeword_end_count)
            mismatch(end_edge, $sformatf("%0d output packets against %0d accepted codewords",
                                         packets_seen, codeword_end_count));
        if (residual_checking && (residual_slots == 0 || residual_slots != residual_expected))
            mismatch(end_edge, $sformatf("the front end's residual check covered %0d slots, expected %0d",
                                         residual_slots, residual_expected));
        if (residual_checking)
            $display("test=%s: front end at most %0d units off the pulses over the last %0d slots, limit %0d",
                     case_name, residual_largest, residual_slots, residual_limit);
        if (errors != 0) begin
            stop_failed($sformatf("test=%s: %0d mismatches", case_name, errors));
            return;
        end
        $display("test=%s: %0d words, %0d phase strobes, %0d BIST reads checked over %0d cycles",
                 case_name, word_count, phase_count, dout_count, end_edge);
        $display("test=%s: phase_limit set in %0d of %0d status words", case_name, limit_words, status_words);
    endtask

    task automatic finish_run();
        if (failed)
            return;
        if (latency_seen)
            $display("FIGURE latency_cycles %0d", latency_max);
        if (sustained)
            $display("FIGURE codeword_cycles %0d", codeword_cycles);
        if (latency_min != latency_max) begin
            stop_failed($sformatf("test=%s: latency varies from %0d to %0d cycles",
                                  test_name, latency_min, latency_max));
            return;
        end
        $display("BENCH PASS");
        $finish;
    endtask

    // per-case state, before each case's files are read
    task automatic start_case(int index);
        case_name = case_names[index];
        word_count = 0;
        phase_count = 0;
        codeword_end_count = 0;
        clear_count = 0;
        dout_count = 0;
        release_count = 0;
        check_start = 0;
        word_index = 0;
        phase_index = 0;
        clear_index = 0;
        dout_index = 0;
        release_index = 0;
        packets_seen = 0;
        last_held_report = "";
        corr_expected = 12'd0;
        dout_expected = 64'd0;
        dout_checked = 1'b0;
        tvalid_before = 1'b0;
        first_word_before = 0;
        stim_index = 0;
        data_pending = 64'd0;
        displacement = 0;
        front_end_offset = 0;
        residual_checking = 1'b0;
        residual_limit = 0;
        residual_largest = 0;
        residual_slots = 0;
        residual_expected = 0;
        residual_reported = 0;
        status_words = 0;
        limit_words = 0;
    endtask

    // clock
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0)
            stop_failed("no +period_ns given");
        else begin
            forever #(period_ns / 2.0) clk = ~clk;
        end
    end

    // stimulus and checks, aligned to the falling edge before each rising edge
    initial begin : stimulus_loop
        int unsigned edge_number;
        int index;

        front_end_adds = $test$plusargs("front_end_adds");
        if (!$value$plusargs("test=%s", test_name))
            stop_failed("no +test given");
        else
            split_cases();

        // every case's length first, for the watchdog
        for (index = 0; index < case_count && !failed; index++) begin
            case_name = case_names[index];
            load_stimulus();
            run_edges += end_edge + 1000;
        end
        wait (failed || period_ns > 0.0);
        if (failed)
            disable stimulus_loop;

        for (index = 0; index < case_count; index++) begin
            start_case(index);
            load_cases();
            if (failed)
                disable stimulus_loop;
            for (edge_number = 1; edge_number <= end_edge; edge_number++) begin
                drive_inputs(edge_number);
                #(period_ns / 4.0);
                check_outputs(edge_number);
                if (failed)
                    disable stimulus_loop;
                @(posedge clk);
                @(negedge clk);
            end
            finish_case();
            if (failed)
                disable stimulus_loop;
        end
        finish_run();
    end

    // watchdog
    initial begin
        wait (run_edges != 0 && period_ns > 0.0);
        #(period_ns * real'(run_edges));
        stop_failed($sformatf("watchdog: test=%s still running past edge %0d of the run", test_name, run_edges));
    end

endmodule
