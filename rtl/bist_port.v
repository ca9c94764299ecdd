// BIST port: mode delay line, port registers, macro select and read-back
//
// A three-flop line delays bist_en so that A_BIST_EN rises a cycle after the functional reset
// has cleared every enable and falls a cycle before that reset is released. The port
// registers drive the selected macro's BIST pins, and bist_dout takes that macro's read
// register three cycles after the read is sampled at the port.
module bist_port (
    input  wire         clk,
    input  wire         bist_clk,
    input  wire         rst_n,
    output wire         wake,

    input  wire         bist_en,
    input  wire [2:0]   bist_sel,
    input  wire [8:0]   bist_addr,
    input  wire [63:0]  bist_din,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    output reg  [63:0]  bist_dout,

    output wire         macro_bist_en,
    output wire [7:0]   macro_men,
    output wire         macro_wen,
    output wire         macro_ren,
    output wire [8:0]   macro_addr,
    output wire [63:0]  macro_din,

    input  wire [63:0]  history_rdata,
    input  wire [255:0] posterior_rdata,
    input  wire [191:0] edge_rdata
);

    // Mode delay line, on the free-running clock
    reg mode_delay1;
    reg mode_delay2;
    reg mode_delay3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_delay1 <= 1'b0;
            mode_delay2 <= 1'b0;
            mode_delay3 <= 1'b0;
        end else begin
            mode_delay1 <= bist_en;
            mode_delay2 <= mode_delay1;
            mode_delay3 <= mode_delay2;
        end
    end

    assign macro_bist_en = mode_delay1 & mode_delay3;

    assign wake = mode_delay1 | mode_delay3;

    // Port registers. The macro enable is held low until A_BIST_EN is up, so that an access
    // presented too early after bist_en rises is dropped rather than placed next to that edge.
    reg [2:0]  select;
    reg [8:0]  address;
    reg [63:0] write_data;
    reg        enable;
    reg        write;
    reg        read;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            select <= 3'd0;
            address <= 9'd0;
            write_data <= 64'd0;
            enable <= 1'b0;
            write <= 1'b0;
            read <= 1'b0;
        end else begin
            select <= bist_sel;
            address <= bist_addr;
            write_data <= bist_din;
            enable <= bist_men & macro_bist_en;
            write <= bist_wen;
            read <= bist_ren;
        end
    end

    genvar macro;

    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_select
            assign macro_men[macro] = enable & (select == macro);
        end
    endgenerate

    assign macro_wen = write;
    assign macro_ren = read;
    assign macro_addr = address;
    assign macro_din = write_data;

    // Read-back: the macro reads one edge after the port registers, its read register
    // samples one edge later, and bist_dout one more.
    wire read_issued = enable & read & ~write;

    reg       read_stage1;
    reg       read_stage2;
    reg [2:0] select_stage1;
    reg [2:0] select_stage2;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            select_stage1 <= 3'd0;
            select_stage2 <= 3'd0;
        end else begin
            read_stage1 <= read_issued;
            read_stage2 <= read_stage1;
            select_stage1 <= select;
            select_stage2 <= select_stage1;
        end
    end

    reg [63:0] selected_data;

    always @(*) begin
        case (select_stage2)
            3'd0: selected_data = history_rdata;
            3'd1: selected_data = posterior_rdata[63:0];
            3'd2: selected_data = posterior_rdata[127:64];
            3'd3: selected_data = posterior_rdata[191:128];
            3'd4: selected_data = posterior_rdata[255:192];
            3'd5: selected_data = edge_rdata[63:0];
            3'd6: selected_data = edge_rdata[127:64];
            default: selected_data = edge_rdata[191:128];
        endcase
    end

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_dout <= 64'd0;
        end else if (read_stage2) begin
            bist_dout <= selected_data;
        end
    end

endmodule
