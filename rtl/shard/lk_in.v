// Lookup FIFO of one lane, six deep with the head in a fixed register
module lk_in #(
    parameter DEPTH = 6
) (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire        open_next,
    input  wire        in_valid,
    output reg         in_ready,
    input  wire [93:0] in_data,
    input  wire        pop,
    output wire        head_valid,
    output wire [93:0] head_data
);

    reg  [DEPTH-1:0]    valid;
    wire [DEPTH*94-1:0] entries;
    wire                push;
    wire [DEPTH-1:0]    valid_after_pop;
    wire [DEPTH-1:0]    take_next;
    wire [DEPTH-1:0]    take_input;
    reg  [DEPTH-1:0]    valid_next;

    assign push            = in_valid & in_ready;
    assign valid_after_pop = pop ? {1'b0, valid[DEPTH-1:1]} : valid;
    assign head_valid      = valid[0];
    assign head_data       = entries[93:0];

    // Occupancy, kept as a thermometer
    always @(*) begin
        valid_next = valid_after_pop;
        if (push) begin
            valid_next = {valid_after_pop[DEPTH-2:0], 1'b1};
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            valid    <= {DEPTH{1'b0}};
            in_ready <= 1'b0;
        end else begin
            valid    <= valid_next;
            in_ready <= open_next & ~valid_next[DEPTH-1];
        end
    end

    // Entries
    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire       gated_clk;
            reg [93:0] data;

            if (k < DEPTH - 1) begin : g_shift
                assign take_next[k] = pop & valid[k+1];
            end else begin : g_last
                assign take_next[k] = 1'b0;
            end

            if (k == 0) begin : g_first
                assign take_input[k] = push & ~valid_after_pop[0];
            end else begin : g_rest
                assign take_input[k] = push & ~valid_after_pop[k] & valid_after_pop[k-1];
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_next[k] | take_input[k] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            if (k < DEPTH - 1) begin : g_data_shift
                always @(posedge gated_clk) begin
                    if (take_next[k]) begin
                        data <= entries[(k+1)*94 +: 94];
                    end else begin
                        data <= in_data;
                    end
                end
            end else begin : g_data_last
                always @(posedge gated_clk) begin
                    data <= in_data;
                end
            end

            assign entries[k*94 +: 94] = data;
        end
    endgenerate

endmodule
