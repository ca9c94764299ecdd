// Scan shift through the eight stitched chains of the gate-level netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam PERIOD_NS = 40.0;
    localparam MAX_LENGTH = 4096;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         scan_en = 1'b1;
    reg         scan_mode = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;

    wire [11:0] phase_corr;
    wire        phase_valid;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire [63:0] bist_dout;

    // The clock stands still through reset, so that no shift edge moves a reset value into a flop
    // that has no reset before the chains are read
    reg running = 1'b0;

    always #(PERIOD_NS / 2.0) clk = running ? ~clk : 1'b0;

    // Functional inputs are held still, only the scan ports move
    ambleside_fec dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tvalid(1'b0),
        .s_axis_tdata(8'd0),
        .s_axis_tuser(1'b0),
        .s_axis_tlast(1'b0),
        .phase_corr(phase_corr),
        .phase_valid(phase_valid),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tlast(m_axis_tlast),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .bist_en(1'b0),
        .bist_sel(3'd0),
        .bist_addr(9'd0),
        .bist_din(64'd0),
        .bist_men(1'b0),
        .bist_wen(1'b0),
        .bist_ren(1'b0),
        .bist_dout(bist_dout)
    );

    // Expected lengths and flops without reset, traced from the netlist
    integer expected [0:CHAINS-1];
    integer measured [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer longest;
    integer shortest;
    integer cycles;
    integer chain;
    integer errors;
    integer cycle;
    integer unknown;
    integer unreset_flops;

    // Pattern: a one as the marker, then a pseudo-random sequence of each chain's own
    reg [MAX_LENGTH-1:0] pattern [0:CHAINS-1];
    reg [15:0] lfsr;
    reg [8*32-1:0] plusarg;
    integer bit_index;

    initial begin
        errors = 0;
        longest = 0;
        shortest = MAX_LENGTH;
        if (!$value$plusargs("unreset_flops=%d", unreset_flops)) begin
            $display("scan: no count of flops without reset");
            unreset_flops = -1;
            errors = errors + 1;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(plusarg, "chain_length%0d=%%d", chain);
            if (!$value$plusargs(plusarg, expected[chain])) begin
                $display("scan: no expected length for chain %0d", chain);
                expected[chain] = 0;
                errors = errors + 1;
            end
            measured[chain] = -1;
            mismatches[chain] = 0;
            if (expected[chain] > longest)
                longest = expected[chain];
            if (expected[chain] < shortest)
                shortest = expected[chain];

            lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
            pattern[chain] = {MAX_LENGTH{1'b0}};
            pattern[chain][0] = 1'b1;
            for (bit_index = 1; bit_index < MAX_LENGTH; bit_index = bit_index + 1) begin
                lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
                pattern[chain][bit_index] = lfsr[0];
            end
        end
    end

    // Reset, flush, then shift the pattern
    // Flops without a reset hold unknown values after reset, so the chains are first flushed with
    // zeros. Each chain then shows zeros until the marker arrives after exactly its length in shift
    // cycles, followed by the pattern in the order it went in. Inputs change and outputs are
    // sampled at the falling edge.
    initial begin
        #(PERIOD_NS);
        rst_n = 1'b0;
        #(PERIOD_NS);
        rst_n = 1'b1;
        #(PERIOD_NS);
        running = 1'b1;

        unknown = 0;
        for (cycle = 0; cycle < longest; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                unknown = unknown + (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1);
            @(negedge clk);
        end
        $display("scan: %0d unknown bits flushed out after reset, %0d flops without reset", unknown, unreset_flops);
        if (unknown != unreset_flops) begin
            $display("scan: reset left %0d flops unknown", unknown - unreset_flops);
            errors = errors + 1;
        end

        cycles = 2 * longest + 16;
        if (cycles > MAX_LENGTH) begin
            $display("scan: chains of %0d flops are longer than the pattern", longest);
            errors = errors + 1;
            cycles = MAX_LENGTH;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                check_output(chain, scan_out[chain]);
                scan_in[chain] = pattern[chain][cycle];
            end
            @(negedge clk);
        end

        // Results
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("scan: chain %0d expected %0d flops, marker after %0d shifts, %0d wrong bits",
                     chain, expected[chain], measured[chain], mismatches[chain]);
            if (measured[chain] != expected[chain] || mismatches[chain] != 0)
                errors = errors + 1;
        end
        longest = 0;
        shortest = MAX_LENGTH;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (measured[chain] > longest)
                longest = measured[chain];
            if (measured[chain] < shortest)
                shortest = measured[chain];
        end
        if (longest - shortest > 1) begin
            $display("scan: chains are not balanced, %0d to %0d flops", shortest, longest);
            errors = errors + 1;
        end

        if (errors == 0)
            $write("SCAN PASS: chains of");
        else
            $write("SCAN FAIL: %0d errors, chains of", errors);
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            $write(" %0d", measured[chain]);
        $display(" flops, %0d shift cycles", cycles);
        $finish;
    end

    task check_output;
        input integer which;
        input value;
        reg wanted;
        begin
            if (cycle < expected[which])
                wanted = 1'b0;
            else
                wanted = pattern[which][cycle - expected[which]];
            if (value === 1'b1 && measured[which] < 0)
                measured[which] = cycle;
            if (value !== wanted) begin
                if (mismatches[which] < 3)
                    $display("scan: chain %0d shift %0d gave %b, expected %b", which, cycle, value, wanted);
                mismatches[which] = mismatches[which] + 1;
            end
        end
    endtask

    initial begin
        #(PERIOD_NS * (3 * MAX_LENGTH + 100));
        $display("SCAN FAIL: watchdog");
        $finish;
    end

endmodule
