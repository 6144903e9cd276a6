// Reset synchronizer with test bypass
module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg stage1_n;
    reg stage2_n;

    // Assertion is asynchronous and release takes two edges. These two flops
    // are the only ones off the scan chains.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    // Scan controls the reset directly in test mode
    assign rst_sync_n = test_mode ? rst_n : stage2_n;

endmodule
