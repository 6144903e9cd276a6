// Result FIFO of four, with the head driving the result port from a register
module rs_out (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         push0,
    input  wire [163:0] push0_data,
    input  wire         push1,
    input  wire [163:0] push1_data,
    input  wire         out_ready,
    output reg          out_valid,
    output wire [163:0] out_data,
    input  wire [1:0]   reserve,
    input  wire [1:0]   parked,
    output wire         slot_ge1,
    output wire         slot_ge2,
    output wire         slot_ge3
);

    reg  [2:0]       count;
    reg  [2:0]       credits;
    wire [4*164-1:0] entries;
    wire             pop;
    wire [2:0]       base;
    wire [2:0]       second;
    wire [2:0]       count_next;
    wire [3:0]       take_next;
    wire [3:0]       take_push0;
    wire [3:0]       take_push1;

    assign out_data  = entries[163:0];
    assign pop       = out_valid & out_ready;

    // Slots not yet reserved by an operation in flight
    assign slot_ge1 = (credits != 3'd0);
    assign slot_ge2 = (credits > 3'd1);
    assign slot_ge3 = (credits > 3'd2);

    assign base   = count - {2'd0, pop};
    assign second     = base + {2'd0, push0};
    assign count_next = second + {2'd0, push1};

    always @(posedge clk) begin
        if (!reset_n) begin
            count     <= 3'd0;
            out_valid <= 1'b0;
            credits   <= 3'd4;
        end else begin
            count     <= count_next;
            out_valid <= (count_next != 3'd0);
            credits   <= credits - {1'b0, reserve}
                                 + {2'd0, parked[0]}
                                 + {2'd0, parked[1]}
                                 + {2'd0, pop};
        end
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_entry
            wire        gated_clk;
            reg [163:0] data;

            if (k < 3) begin : g_shift
                assign take_next[k] = pop & (count > k + 1);
            end else begin : g_last
                assign take_next[k] = 1'b0;
            end

            assign take_push0[k] = push0 & (base == k);
            assign take_push1[k] = push1 & (second == k);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_next[k] | take_push0[k] | take_push1[k] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            if (k < 3) begin : g_data_shift
                always @(posedge gated_clk) begin
                    if (take_push0[k]) begin
                        data <= push0_data;
                    end else if (take_push1[k]) begin
                        data <= push1_data;
                    end else begin
                        data <= entries[(k+1)*164 +: 164];
                    end
                end
            end else begin : g_data_last
                always @(posedge gated_clk) begin
                    if (take_push0[k]) begin
                        data <= push0_data;
                    end else begin
                        data <= push1_data;
                    end
                end
            end

            assign entries[k*164 +: 164] = data;
        end
    endgenerate

endmodule
