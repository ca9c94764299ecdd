// Single-port SRAM macro with its BIST port and tie-offs
module sram_1p #(
    parameter WORDS = 64
) (
    input  wire                          clk,
    input  wire                          men,
    input  wire                          wen,
    input  wire                          ren,
    input  wire [$clog2(WORDS)-1:0]      addr,
    input  wire [63:0]                   din,
    output wire [63:0]                   dout,
    input  wire                          bist_en,
    input  wire                          bist_men,
    input  wire                          bist_wen,
    input  wire                          bist_ren,
    input  wire [$clog2(WORDS)-1:0]      bist_addr,
    input  wire [63:0]                   bist_din
);

    wire [63:0] mask = {64{1'b1}};

    generate
        if (WORDS == 512) begin : g_512
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren),
                .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
                .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
                .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
                .A_BIST_DIN(bist_din), .A_BIST_BM(mask)
            );
        end else if (WORDS == 256) begin : g_256
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren),
                .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
                .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
                .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
                .A_BIST_DIN(bist_din), .A_BIST_BM(mask)
            );
        end else begin : g_64
            RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
                .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren),
                .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(mask),
                .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men),
                .A_BIST_WEN(bist_wen), .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr),
                .A_BIST_DIN(bist_din), .A_BIST_BM(mask)
            );
        end
    endgenerate

    // The macros forbid any access in the cycle before and the cycle after A_BIST_EN changes.
    wire access = men | bist_men;

    no_access_near_bist_switch: assert property (@(posedge clk) (bist_en == $past(bist_en)) || (!access && !$past(access)))
        else $error("SRAM accessed next to a change of A_BIST_EN");

endmodule
