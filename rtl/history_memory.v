// Count history: one 512-word macro, reads ahead of ingest writes
module history_memory (
    input  wire        clk,

    input  wire        hist_ren,
    input  wire [8:0]  hist_raddr,
    output reg  [63:0] hist_rdata,

    input  wire        write_request,
    input  wire [8:0]  write_address,
    input  wire [63:0] write_data,
    output wire        write_grant,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire [63:0] bist_din
);

    // Arbitration
    assign write_grant = write_request & ~hist_ren;

    wire       macro_enable = hist_ren | write_request;
    wire [8:0] macro_address = hist_ren ? hist_raddr : write_address;

    wire [63:0] macro_dout;

    sram_1p #(
        .WORDS(512)
    ) u_history (
        .clk(clk),
        .men(macro_enable),
        .wen(write_grant),
        .ren(hist_ren),
        .addr(macro_address),
        .din(write_data),
        .dout(macro_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_din(bist_din)
    );

    // Read register at the pins. It samples every cycle, so it always shows the last word
    // read, functional or BIST, and needs neither an enable nor a reset.
    always @(posedge clk) begin
        hist_rdata <= macro_dout;
    end

endmodule
