// Reset synchronizers: one for the functional logic, which bist_en also holds, and one for the BIST port
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire bist_en,
    input  wire scan_mode,
    output wire rst_sync_n,
    output wire rst_test_n
);

    reg stage1;
    reg stage2;
    reg test_stage1;
    reg test_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= ~bist_en;
            stage2 <= stage1;
        end
    end

    // The BIST port and the SRAM read registers keep running while bist_en holds the functional logic.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_stage1 <= 1'b0;
            test_stage2 <= 1'b0;
        end else begin
            test_stage1 <= 1'b1;
            test_stage2 <= test_stage1;
        end
    end

    // Scan controls the reset directly, so that test patterns can reset every flop.
    assign rst_sync_n = scan_mode ? rst_n : stage2;
    assign rst_test_n = scan_mode ? rst_n : test_stage2;

endmodule
