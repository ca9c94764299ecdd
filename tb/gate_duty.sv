// Share of clock edges on which each clock gate of the bench's design is open, over a window of edges
`timescale 1ns / 1ps

module gate_duty;

    localparam int GATES = 10;

    string names [GATES] = '{
        "u_config_gate.u_cell", "u_estimator_gate.u_cell", "u_llr_gate.u_cell", "u_timing_gate.u_cell",
        "u_output_gate.u_cell", "u_bist_gate.u_cell", "g_lane_gate[0].u_lane_gate.u_cell",
        "g_lane_gate[1].u_lane_gate.u_cell", "g_lane_gate[2].u_lane_gate.u_cell", "g_lane_gate[3].u_lane_gate.u_cell"
    };

    wire [GATES-1:0] open_now = {
        ambleside_fec_tb.dut.g_lane_gate[3].u_lane_gate.enable | ambleside_fec_tb.dut.g_lane_gate[3].u_lane_gate.test_enable,
        ambleside_fec_tb.dut.g_lane_gate[2].u_lane_gate.enable | ambleside_fec_tb.dut.g_lane_gate[2].u_lane_gate.test_enable,
        ambleside_fec_tb.dut.g_lane_gate[1].u_lane_gate.enable | ambleside_fec_tb.dut.g_lane_gate[1].u_lane_gate.test_enable,
        ambleside_fec_tb.dut.g_lane_gate[0].u_lane_gate.enable | ambleside_fec_tb.dut.g_lane_gate[0].u_lane_gate.test_enable,
        ambleside_fec_tb.dut.u_bist_gate.enable | ambleside_fec_tb.dut.u_bist_gate.test_enable,
        ambleside_fec_tb.dut.u_output_gate.enable | ambleside_fec_tb.dut.u_output_gate.test_enable,
        ambleside_fec_tb.dut.u_timing_gate.enable | ambleside_fec_tb.dut.u_timing_gate.test_enable,
        ambleside_fec_tb.dut.u_llr_gate.enable | ambleside_fec_tb.dut.u_llr_gate.test_enable,
        ambleside_fec_tb.dut.u_estimator_gate.enable | ambleside_fec_tb.dut.u_estimator_gate.test_enable,
        ambleside_fec_tb.dut.u_config_gate.enable | ambleside_fec_tb.dut.u_config_gate.test_enable
    };

    int first_edge;
    int edges;
    string out_path;
    int edge_count = 0;
    int open_edges [GATES];
    int lane_rises = 0;
    bit lane_before = 0;

    initial begin
        if (!$value$plusargs("duty_from=%d", first_edge) || !$value$plusargs("duty_edges=%d", edges)
                || !$value$plusargs("duty_out=%s", out_path))
            $fatal(1, "gate_duty: +duty_from, +duty_edges and +duty_out are needed");
        foreach (open_edges[gate]) open_edges[gate] = 0;
    end

    // The gate's latch passes the enable while the clock is low, so the enable at a rising edge decides that pulse
    always @(posedge ambleside_fec_tb.clk) begin
        edge_count <= edge_count + 1;
        if (edge_count >= first_edge && edge_count < first_edge + edges) begin
            foreach (open_edges[gate])
                if (open_now[gate] === 1'b1) open_edges[gate] <= open_edges[gate] + 1;
            lane_before <= open_now[6];
            if (open_now[6] === 1'b1 && !lane_before) lane_rises <= lane_rises + 1;
        end
        if (edge_count == first_edge + edges) write_table();
    end

    task automatic write_table();
        int handle = $fopen(out_path, "w");
        if (handle == 0) $fatal(1, "gate_duty: cannot write %s", out_path);
        $fdisplay(handle, "# edges %0d to %0d, lane gate opened %0d times", first_edge, first_edge + edges, lane_rises);
        $fdisplay(handle, "instance\topen_edges\tedges\tduty");
        foreach (names[gate])
            $fdisplay(handle, "%s\t%0d\t%0d\t%.6f", names[gate], open_edges[gate], edges, real'(open_edges[gate]) / edges);
        $fclose(handle);
    endtask

endmodule
