// Formal proof of the first slot condition of the mutant 107 proof at the
// shard (scripts/m107_proof.py runs it): from the first clock edge with the
// shard's reset register low, the two slots of S0 and of S1 (the chain
// table's S2 slots) are never both valid in one bank, so their flow indexes
// differ. Every input of the shard is free, scan and test mode held off;
// the script cuts the macros out, so that their outputs are free too.
module slots_shard (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         lk0_valid,
    input  wire [93:0]  lk0_data,
    input  wire         lk1_valid,
    input  wire [93:0]  lk1_data,
    input  wire         rs_ready,
    input  wire         sw0_valid,
    input  wire [141:0] sw0_data,
    input  wire         sw1_valid,
    input  wire [141:0] sw1_data
);

    wire         lk0_ready;
    wire         lk1_ready;
    wire         rs_valid;
    wire [163:0] rs_data;
    wire         sw0_ready;
    wire         sw1_ready;
    wire [7:0]   scan_out;

    flow_shard u_shard (
        .core_clk  (clk),
        .rst_n     (rst_n),
        .lk0_valid (lk0_valid),
        .lk0_ready (lk0_ready),
        .lk0_data  (lk0_data),
        .lk1_valid (lk1_valid),
        .lk1_ready (lk1_ready),
        .lk1_data  (lk1_data),
        .rs_valid  (rs_valid),
        .rs_ready  (rs_ready),
        .rs_data   (rs_data),
        .sw0_valid (sw0_valid),
        .sw0_ready (sw0_ready),
        .sw0_data  (sw0_data),
        .sw1_valid (sw1_valid),
        .sw1_ready (sw1_ready),
        .sw1_data  (sw1_data),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // Set at the first clock edge with the shard's reset register low
    reg cleared = 1'b0;
    always @(posedge clk) begin
        if (!u_shard.reset_n) begin
            cleared <= 1'b1;
        end
    end

    always @(*) begin
        if (cleared) begin
            assert (!(u_shard.s0_valid == 2'b11 && u_shard.s0_word0[3:2] == u_shard.s0_word1[3:2]));
            assert (!(u_shard.s1_valid == 2'b11 && u_shard.s1_word0[3:2] == u_shard.s1_word1[3:2]));
        end
    end

endmodule
