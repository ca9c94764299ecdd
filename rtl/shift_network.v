// Cyclic rotator between the posterior memory and the lanes
//
// Lane m receives input lane (m + delta) mod 32. The first stage moves whole groups of eight lanes, which is the
// long haul between the four lane stacks, and the second stage rotates by the remaining 0 to 7 positions. In an
// LLR load the block from the LLR generator is taken instead of the read data, sign-extended and not rotated.
module shift_network (
    input  wire         clk,
    input  wire         select_llr,
    input  wire [4:0]   delta,
    input  wire [255:0] post_rdata,
    input  wire [191:0] llr_block,
    output wire [255:0] data_out,
    output wire [31:0]  sign_out
);

    wire [255:0] source;
    wire [4:0]   rotation = select_llr ? 5'd0 : delta;
    reg  [255:0] coarse;
    reg  [2:0]   fine_rotation;
    reg  [255:0] fine;

    genvar m;

    // Input select
    generate
        for (m = 0; m < 32; m = m + 1) begin : g_source
            assign source[8*m +: 8] = select_llr ? {{2{llr_block[6*m+5]}}, llr_block[6*m +: 6]} : post_rdata[8*m +: 8];
        end
    endgenerate

    // Stage one, by groups of eight
    generate
        for (m = 0; m < 32; m = m + 1) begin : g_coarse
            always @(posedge clk) begin
                case (rotation[4:3])
                    2'd0: coarse[8*m +: 8] <= source[8*m +: 8];
                    2'd1: coarse[8*m +: 8] <= source[8*((m + 8) % 32) +: 8];
                    2'd2: coarse[8*m +: 8] <= source[8*((m + 16) % 32) +: 8];
                    default: coarse[8*m +: 8] <= source[8*((m + 24) % 32) +: 8];
                endcase
            end
        end
    endgenerate

    always @(posedge clk) begin
        fine_rotation <= rotation[2:0];
    end

    // Stage two, by zero to seven lanes
    generate
        for (m = 0; m < 32; m = m + 1) begin : g_fine
            always @(posedge clk) begin
                case (fine_rotation)
                    3'd0: fine[8*m +: 8] <= coarse[8*m +: 8];
                    3'd1: fine[8*m +: 8] <= coarse[8*((m + 1) % 32) +: 8];
                    3'd2: fine[8*m +: 8] <= coarse[8*((m + 2) % 32) +: 8];
                    3'd3: fine[8*m +: 8] <= coarse[8*((m + 3) % 32) +: 8];
                    3'd4: fine[8*m +: 8] <= coarse[8*((m + 4) % 32) +: 8];
                    3'd5: fine[8*m +: 8] <= coarse[8*((m + 5) % 32) +: 8];
                    3'd6: fine[8*m +: 8] <= coarse[8*((m + 6) % 32) +: 8];
                    default: fine[8*m +: 8] <= coarse[8*((m + 7) % 32) +: 8];
                endcase
            end
            assign sign_out[m] = fine[8*m+7];
        end
    endgenerate

    assign data_out = fine;

endmodule
