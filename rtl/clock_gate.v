// Latch-based clock gate; scan_mode holds it open
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_mode,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK(clk),
        .GATE(enable),
        .SCE(scan_mode),
        .GCLK(gclk)
    );

endmodule
