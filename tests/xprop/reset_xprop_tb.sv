// Four-state check that every output is known after reset, after BIST and through one codeword
`timescale 1ns / 1ps

module reset_xprop_tb;

    localparam real PERIOD_NS = 8.333;
    localparam int  SETTLE_CYCLES = 300;
    localparam int  SLOTS = 1536;
    localparam int  LATENCY_CYCLES = 12160;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;

    logic        s_axis_tvalid = 1'b0;
    logic [7:0]  s_axis_tdata = 8'd0;
    logic        s_axis_tuser = 1'b0;
    logic        s_axis_tlast = 1'b0;

    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;

    logic        bist_en = 1'b0;
    logic [2:0]  bist_sel = 3'd0;
    logic [8:0]  bist_addr = 9'd0;
    logic [63:0] bist_din = 64'd0;
    logic        bist_men = 1'b0;
    logic        bist_wen = 1'b0;
    logic        bist_ren = 1'b0;

    wire [11:0]  phase_corr;
    wire         phase_valid;
    wire [31:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire [7:0]   scan_out;
    wire [63:0]  bist_dout;

    always #(PERIOD_NS / 2.0) clk = ~clk;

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

    // Output monitor
    // Outputs come straight from flops, so they are sampled at the falling edge. The controls and
    // the phase correction must be known from the first falling edge of reset on, and until the
    // codeword at the end is sent they must hold 0. m_axis_tdata carries meaning only with
    // m_axis_tvalid, bist_dout only after a BIST read and scan_out only in test, so an unknown value
    // outside those times is counted but allowed.
    int    cycle = 0;
    int    errors = 0;
    int    unknown_cycles[string];
    int    allowed_unknown[string];
    string phase = "reset";
    logic  output_expected = 1'b0;
    int    valid_words = 0;
    int    last_words = 0;
    int    phase_strobes = 0;

    task automatic report(string name, string message);
        errors++;
        if (errors <= 20)
            $display("xprop: cycle %0d (%s): %s %s", cycle, phase, name, message);
    endtask

    task automatic expect_known(string name, logic [63:0] value, int width, logic meaningful = 1'b1);
        logic [63:0] mask = (width == 64) ? '1 : ((64'd1 << width) - 1);
        if ($isunknown(value & mask)) begin
            if (!meaningful) begin
                allowed_unknown[name] = allowed_unknown.exists(name) ? allowed_unknown[name] + 1 : 1;
            end else begin
                unknown_cycles[name] = unknown_cycles.exists(name) ? unknown_cycles[name] + 1 : 1;
                report(name, $sformatf("is unknown (%h)", value & mask));
            end
        end
    endtask

    always @(negedge clk) begin
        cycle++;
        expect_known("m_axis_tvalid", m_axis_tvalid, 1);
        expect_known("m_axis_tlast", m_axis_tlast, 1);
        expect_known("phase_valid", phase_valid, 1);
        expect_known("phase_corr", phase_corr, 12);
        expect_known("m_axis_tdata", m_axis_tdata, 32, m_axis_tvalid === 1'b1);
        expect_known("bist_dout", bist_dout, 64, 1'b0);
        expect_known("scan_out", scan_out, 8, 1'b0);
        valid_words += (m_axis_tvalid === 1'b1);
        last_words += (m_axis_tlast === 1'b1);
        phase_strobes += (phase_valid === 1'b1);
        if (m_axis_tlast === 1'b1)
            $display("xprop: cycle %0d: status word %h, phase correction %0d", cycle, m_axis_tdata, $signed(phase_corr));
        if (!output_expected) begin
            if (m_axis_tvalid !== 1'b0)
                report("m_axis_tvalid", "is not 0");
            if (m_axis_tlast !== 1'b0)
                report("m_axis_tlast", "is not 0");
            if (phase_valid !== 1'b0)
                report("phase_valid", "is not 0");
            if (phase_corr !== 12'd0)
                report("phase_corr", "is not 0");
        end
    end

    // Stimulus helpers, all driven at the falling edge
    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic beat(logic [7:0] data, logic user, logic last);
        s_axis_tvalid = 1'b1;
        s_axis_tdata = data;
        s_axis_tuser = user;
        s_axis_tlast = last;
        @(negedge clk);
        s_axis_tvalid = 1'b0;
        s_axis_tdata = 8'd0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        idle(7);
    endtask

    // A default configuration packet, then a codeword of pseudo-random counts. A short one is dropped.
    task automatic traffic(int slots);
        logic [7:0] packet [8] = '{8'hA5, 8'd3, 8'd18, 8'h40, 8'h00, 8'd2, 8'd4, 8'd6};
        logic [7:0] count = 8'h5A;
        for (int index = 0; index < 8; index++)
            beat(packet[index], 1'b1, index == 7);
        for (int slot = 0; slot < slots; slot++) begin
            count = {count[6:0], count[7] ^ count[5] ^ count[4] ^ count[3]};
            beat(count, 1'b0, slot == slots - 1);
        end
    endtask

    task automatic bist_access(int select, int address, logic write, logic [63:0] data);
        bist_sel = select[2:0];
        bist_addr = address[8:0];
        bist_din = data;
        bist_men = 1'b1;
        bist_wen = write;
        bist_ren = !write;
        @(negedge clk);
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
    endtask

    function automatic logic [63:0] bist_word(int select);
        return {32'hB157_0000 | select, 32'h0F1E_2D3C ^ (select * 32'h0101_0101)};
    endfunction

    // BIST entry, one write and one read of every macro, exit. bist_men stays low from the edge that
    // first samples bist_en high to the third after it, and at the edges around the exit.
    task automatic bist_visit();
        phase = "bist";
        bist_en = 1'b1;
        idle(4);
        for (int select = 0; select < 8; select++)
            bist_access(select, 3 + select, 1'b1, bist_word(select));
        for (int select = 0; select < 8; select++) begin
            bist_access(select, 3 + select, 1'b0, 64'd0);
            idle(4);
            if (bist_dout !== bist_word(select))
                report("bist_dout", $sformatf("is %h after reading macro %0d, expected %h",
                                              bist_dout, select, bist_word(select)));
        end
        idle(2);
        bist_en = 1'b0;
        phase = "after bist";
    endtask

    // Reset falls before the first clock edge. The design's assertions are held off for the first
    // two edges, because $past has no earlier sample at the first one and is unknown in four states.
    initial begin
        $assertoff(0, dut);
        #1 rst_n = 1'b0;
        idle(2);
        $asserton(0, dut);
        idle(2);
        rst_n = 1'b1;
        phase = "after reset";
        idle(3);
        traffic(24);
        idle(SETTLE_CYCLES);

        bist_visit();
        idle(3);
        traffic(24);
        idle(SETTLE_CYCLES);

        // One whole codeword, so that its output words and status are read from memories that
        // hold unknown values from before reset
        phase = "codeword";
        traffic(SLOTS);
        output_expected = 1'b1;
        idle(LATENCY_CYCLES + 40);
        if (valid_words != 17 || last_words != 1 || phase_strobes != 1)
            report("output", $sformatf("gave %0d words, %0d with tlast and %0d phase strobes, expected 17, 1 and 1",
                                       valid_words, last_words, phase_strobes));

        foreach (allowed_unknown[name])
            $display("xprop: %s unknown in %0d cycles where it carries no meaning", name, allowed_unknown[name]);
        if (errors == 0) begin
            $display("XPROP PASS: %0d cycles, outputs known after reset, after BIST and through one codeword", cycle);
        end else begin
            foreach (unknown_cycles[name])
                $display("xprop: %s unknown in %0d cycles", name, unknown_cycles[name]);
            $display("XPROP FAIL: %0d errors in %0d cycles", errors, cycle);
            $error("four-state reset check failed");
        end
        $finish;
    end

    initial begin
        #(PERIOD_NS * 40000);
        $display("XPROP FAIL: watchdog");
        $error("four-state reset check timed out");
        $finish;
    end

endmodule
