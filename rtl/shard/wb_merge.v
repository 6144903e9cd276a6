// Write-back register of one lane and the merge into the chain entry's copy
module wb_merge (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         in_valid,
    input  wire         in_ready,
    input  wire [141:0] in_data,
    output reg          valid,
    output reg  [9:0]   index,
    input  wire         hit,
    input  wire [99:0]  copy,
    output wire         push,
    output wire [1:0]   push_bank,
    output wire [7:0]   push_row,
    output wire [127:0] push_data
);

    wire       accept;
    wire       gated_clk;
    reg        evict;
    reg  [8:0] program_index;
    reg [17:0] program_state;

    assign accept = in_valid & in_ready;

    always @(posedge clk) begin
        if (!reset_n) begin
            valid <= 1'b0;
        end else begin
            valid <= accept;
        end
    end

    // Only the flow index, the operation and the engine-owned fields are kept
    clock_gate u_gate (
        .clk         (clk),
        .enable      (accept | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        index         <= in_data[137:128];
        evict         <= in_data[138];
        program_index <= in_data[29:21];
        program_state <= in_data[127:110];
    end

    // Merge: dispatcher-owned fields from the copy, engine-owned from the write-back
    assign push      = valid & hit;
    assign push_bank = index[1:0];
    assign push_row  = index[9:2];
    assign push_data = {program_state, copy[99:20], program_index, copy[19:0], ~evict};

endmodule
