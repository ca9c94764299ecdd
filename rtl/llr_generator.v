// Slot LLRs of a load pass, packed 32 to a block
module llr_generator (
    input  wire         clk,
    input  wire         rst_n,
    output wire         wake,

    input  wire         table_write,
    input  wire [4:0]   table_index,
    input  wire [5:0]   table_value,

    input  wire         pass_valid,
    input  wire [1:0]   pass_kind,
    input  wire         pass_first,
    input  wire [63:0]  hist_rdata,

    output reg          llr_valid,
    output reg  [191:0] llr_block
);

    localparam [1:0] PASS_LOAD = 2'd0;

    // Round table, written one entry a cycle. Entry 31 can't be addressed (k is at most 30)
    // and repeats entry 30 so that the look-up mux has no undefined leg.
    reg  [185:0] llr_table;
    wire [191:0] table_padded = {llr_table[185:180], llr_table};

    genvar entry;

    generate
        for (entry = 0; entry < 31; entry = entry + 1) begin : g_entry
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    llr_table[6 * entry +: 6] <= 6'd0;
                end else if (table_write && table_index == entry) begin
                    llr_table[6 * entry +: 6] <= table_value;
                end
            end
        end
    endgenerate

    // Photon counts of the word's eight slots
    wire load_word = pass_valid & (pass_kind == PASS_LOAD);

    reg        count_valid;
    reg [1:0]  count_word;
    reg [1:0]  word_position;
    reg [39:0] count_slots;
    wire [39:0] photons;
    wire [47:0] word_llrs;

    genvar slot;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            assign photons[5 * slot +: 5] = {1'b0, hist_rdata[8 * slot + 4 +: 4]} + {1'b0, hist_rdata[8 * slot +: 4]};
            assign word_llrs[6 * slot +: 6] = table_padded[6 * count_slots[5 * slot +: 5] +: 6];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
            count_word <= 2'd0;
            word_position <= 2'd0;
            count_slots <= 40'd0;
        end else begin
            count_valid <= load_word;
            if (load_word) begin
                count_word <= pass_first ? 2'd0 : word_position;
                word_position <= pass_first ? 2'd1 : word_position + 2'd1;
                count_slots <= photons;
            end
        end
    end

    // Table look-up into the block
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            llr_block <= 192'd0;
        end else begin
            llr_valid <= count_valid & (count_word == 2'd3);
            if (count_valid) begin
                case (count_word)
                    2'd0: llr_block[47:0] <= word_llrs;
                    2'd1: llr_block[95:48] <= word_llrs;
                    2'd2: llr_block[143:96] <= word_llrs;
                    default: llr_block[191:144] <= word_llrs;
                endcase
            end
        end
    end

    assign wake = table_write | load_word | count_valid | llr_valid;

endmodule
