// Reset synchronizer; bist_en holds the functional logic in reset
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire bist_en,
    input  wire scan_mode,
    output wire rst_sync_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= ~bist_en;
            stage2 <= stage1;
        end
    end

    // Scan controls the reset directly, so that test patterns can reset every flop.
    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule
