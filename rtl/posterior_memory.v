// Posterior memory: four 64-word macros, one per lane stack
module posterior_memory (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         men,
    input  wire         wen,
    input  wire         ren,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output reg  [255:0] rdata,
    input  wire         bist_en,
    input  wire [3:0]   bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [5:0]   bist_addr,
    input  wire [63:0]  bist_din
);

    wire [255:0] macro_dout;
    reg  [3:0]   read_done;

    sram_1p #(.WORDS(64)) u_post0 (
        .clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(wdata[63:0]), .dout(macro_dout[63:0]),
        .bist_en(bist_en), .bist_men(bist_men[0]), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din)
    );

    sram_1p #(.WORDS(64)) u_post1 (
        .clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(wdata[127:64]), .dout(macro_dout[127:64]),
        .bist_en(bist_en), .bist_men(bist_men[1]), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din)
    );

    sram_1p #(.WORDS(64)) u_post2 (
        .clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(wdata[191:128]), .dout(macro_dout[191:128]),
        .bist_en(bist_en), .bist_men(bist_men[2]), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din)
    );

    sram_1p #(.WORDS(64)) u_post3 (
        .clk(clk), .men(men), .wen(wen), .ren(ren), .addr(addr), .din(wdata[255:192]), .dout(macro_dout[255:192]),
        .bist_en(bist_en), .bist_men(bist_men[3]), .bist_wen(bist_wen), .bist_ren(bist_ren),
        .bist_addr(bist_addr), .bist_din(bist_din)
    );

    // Read registers at the pins, loaded in the cycle after a read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 4'd0;
        end else begin
            read_done <= ({4{men & ren & ~wen}}) | (bist_men & {4{bist_ren & ~bist_wen}});
        end
    end

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_read
            always @(posedge clk) begin
                if (read_done[k]) begin
                    rdata[64*k +: 64] <= macro_dout[64*k +: 64];
                end
            end
        end
    endgenerate

endmodule
