// Access to one context bank, with its write buffer of merged contexts.
// The buffer has DEPTH entries, its largest reachable occupancy (see the
// specification, section Shard pipeline). The bank takes one access a cycle. A read from S0 goes first unless the
// write buffer holds two or more entries, when the oldest write goes first.
// During S1 the buffer is searched with the row that was read, and the newest
// matching entry is offered in place of the macro data.
module bank_sched #(
    parameter DEPTH = 4
) (
    input  wire           clk,
    input  wire           reset_n,
    input  wire           scan_en,
    input  wire           scrub_write,
    input  wire [7:0]     scrub_row,
    input  wire           wanted,
    input  wire           read,
    input  wire [7:0]     read_row,
    input  wire           push0,
    input  wire [7:0]     push0_row,
    input  wire [127:0]   push0_data,
    input  wire           push1,
    input  wire [7:0]     push1_row,
    input  wire [127:0]   push1_data,
    output wire           readable,
    output wire [2:0]     count_next,
    output wire           macro_enable,
    output wire           macro_write,
    output wire [7:0]     macro_row,
    output wire [127:0]   macro_data,
    output wire           forward_hit,
    output reg  [127:0]   forward_data
);

    localparam COUNT_BITS = $clog2(DEPTH + 1);

    reg  [COUNT_BITS-1:0] count;
    wire [2:0]        count_wide;
    reg  [7:0]        forward_row;
    wire [DEPTH*136-1:0] entries;
    wire              has_entry;
    wire              drain;
    wire [2:0]        base;
    wire [2:0]        second;
    wire [DEPTH-1:0]  take_next;
    wire [DEPTH-1:0]  take_push0;
    wire [DEPTH-1:0]  take_push1;
    wire [DEPTH-1:0]  match;

    assign has_entry = (count != 0);
    assign readable  = (count < 2);

    // A single entry waits while any S0 operation asks for this bank, even one
    // that is not issued, so that the drain does not wait for the arbitration
    assign drain = has_entry & (~wanted | ~readable) & ~scrub_write;

    // Macro port
    assign macro_enable = scrub_write | read | drain;
    assign macro_write  = scrub_write | drain;
    assign macro_row    = scrub_write ? scrub_row : (drain ? entries[7:0] : read_row);
    assign macro_data   = entries[135:8];

    // Pushes land behind the entries left after the drain
    assign count_wide = count;
    assign base       = count_wide - {2'd0, drain};
    assign second     = base + {2'd0, push0};
    assign count_next = second + {2'd0, push1};

    always @(posedge clk) begin
        if (!reset_n) begin
            count <= {COUNT_BITS{1'b0}};
        end else begin
            count <= count_next[COUNT_BITS-1:0];
        end
    end

    always @(posedge clk) begin
        if (read) begin
            forward_row <= read_row;
        end
    end

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            wire        gated_clk;
            reg [135:0] data;

            if (k < DEPTH - 1) begin : g_shift
                assign take_next[k] = drain & (count > k + 1);
            end else begin : g_last
                assign take_next[k] = 1'b0;
            end

            assign take_push0[k] = push0 & (base == k);
            assign take_push1[k] = push1 & (second == k);
            assign match[k]      = (count > k) & (data[7:0] == forward_row);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_next[k] | take_push0[k] | take_push1[k] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            // The scrub writes the head entry to the bank, so the head entry
            // keeps its reset and the scrub writes zeros
            if (k == 0) begin : g_data_head
                always @(posedge gated_clk) begin
                    if (!reset_n) begin
                        data <= 136'd0;
                    end else if (take_push0[k]) begin
                        data <= {push0_data, push0_row};
                    end else if (take_push1[k]) begin
                        data <= {push1_data, push1_row};
                    end else begin
                        data <= entries[(k+1)*136 +: 136];
                    end
                end
            end else if (k < DEPTH - 1) begin : g_data_shift
                always @(posedge gated_clk) begin
                    if (take_push0[k]) begin
                        data <= {push0_data, push0_row};
                    end else if (take_push1[k]) begin
                        data <= {push1_data, push1_row};
                    end else begin
                        data <= entries[(k+1)*136 +: 136];
                    end
                end
            end else begin : g_data_last
                always @(posedge gated_clk) begin
                    if (take_push0[k]) begin
                        data <= {push0_data, push0_row};
                    end else begin
                        data <= {push1_data, push1_row};
                    end
                end
            end

            assign entries[k*136 +: 136] = data;
        end
    endgenerate

    // Newest match, for the read of the previous cycle
    assign forward_hit = |match;

    integer f;

    always @(*) begin
        forward_data = entries[135:8];
        for (f = 1; f < DEPTH; f = f + 1) begin
            if (match[f]) begin
                forward_data = entries[f*136+8 +: 128];
            end
        end
    end

endmodule
