// Edge-message memory: three 256-word macros
//
// Bits 0 to 47 of each macro belong to the eight lanes of its own stack and bits 48 to 63 of all three to the
// south-west lanes 16 to 23, which have no edge macro of their own. Read data is registered at the pins and once
// more near the lanes: for the south-west lanes this second stage sits where their bits enter the corridor, and
// the other lanes take the same stage, so every lane sees its message two cycles after the macro samples the read.
module edge_memory (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         men,
    input  wire         wen,
    input  wire         ren,
    input  wire [7:0]   addr,
    input  wire [191:0] wdata,
    input  wire         zero,
    output reg  [191:0] rdata,
    output reg  [191:0] bist_rdata,
    input  wire         bist_en,
    input  wire [2:0]   bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire [63:0]  bist_din
);

    wire [191:0] macro_din;
    wire [191:0] macro_dout;
    wire [191:0] lane_order;
    reg  [2:0]   read_done;
    reg          functional_read;
    reg          pins_loaded;

    // Lane bits to macro bits
    assign macro_din[47:0] = wdata[47:0];
    assign macro_din[63:48] = wdata[111:96];
    assign macro_din[111:64] = wdata[95:48];
    assign macro_din[127:112] = wdata[127:112];
    assign macro_din[175:128] = wdata[191:144];
    assign macro_din[191:176] = wdata[143:128];

    sram_1p #(.WORDS(256)) u_edge0 (
        .clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(macro_din[63:0]), .dout(macro_dout[63:0]),
        .bist_en(bist_en), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din)
    );

    sram_1p #(.WORDS(256)) u_edge1 (
        .clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(macro_din[127:64]), .dout(macro_dout[127:64]),
        .bist_en(bist_en), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din)
    );

    sram_1p #(.WORDS(256)) u_edge2 (
        .clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(macro_din[191:128]), .dout(macro_dout[191:128]),
        .bist_en(bist_en), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din)
    );

    // Read registers at the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 3'd0;
            functional_read <= 1'b0;
            pins_loaded <= 1'b0;
        end else begin
            read_done <= ({3{men & ren & ~wen}}) | (bist_men & {3{bist_ren & ~bist_wen}});
            functional_read <= men & ren & ~wen;
            pins_loaded <= functional_read;
        end
    end

    genvar k;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_read
            always @(posedge clk) begin
                if (read_done[k]) begin
                    bist_rdata[64*k +: 64] <= macro_dout[64*k +: 64];
                end
            end
        end
    endgenerate

    // Macro bits to lane bits
    assign lane_order[47:0] = bist_rdata[47:0];
    assign lane_order[95:48] = bist_rdata[111:64];
    assign lane_order[111:96] = bist_rdata[63:48];
    assign lane_order[127:112] = bist_rdata[127:112];
    assign lane_order[143:128] = bist_rdata[191:176];
    assign lane_order[191:144] = bist_rdata[175:128];

    // Lane stage; zero stands for the messages of the first iteration of a round
    always @(posedge clk) begin
        if (zero) begin
            rdata <= 192'd0;
        end else if (pins_loaded) begin
            rdata <= lane_order;
        end
    end

endmodule
