// Counters 0 to 7 of the top
module stats (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  packet_accepted,
    input  wire        config_accepted,
    input  wire [1:0]  dropped,
    input  wire [1:0]  dispatched,
    input  wire [1:0]  tail_accepted,
    input  wire [1:0]  writeback_accepted,

    input  wire [2:0]  counter_select,
    output wire [31:0] counter_value
);

    // Events are registered first, because the tail-call and write-back
    // handshakes arrive late in the cycle. Dispatches come from registers.
    reg [1:0] packet_event;
    reg       config_event;
    reg [1:0] drop_event;
    reg [1:0] tail_event;
    reg [1:0] writeback_event;

    always @(posedge clk) begin
        if (!rst_n) begin
            packet_event <= 2'd0;
            config_event <= 1'b0;
            drop_event <= 2'd0;
            tail_event <= 2'd0;
            writeback_event <= 2'd0;
        end else begin
            packet_event <= packet_accepted;
            config_event <= config_accepted;
            drop_event <= dropped;
            tail_event <= tail_accepted;
            writeback_event <= writeback_accepted;
        end
    end

    // Increment of each counter
    wire [15:0] increment = {
        {1'b0, writeback_event[0]} + {1'b0, writeback_event[1]},
        {1'b0, tail_event[0]} + {1'b0, tail_event[1]},
        {1'b0, dispatched[1]},
        {1'b0, dispatched[0]},
        {1'b0, drop_event[0]} + {1'b0, drop_event[1]},
        {1'b0, config_event},
        {1'b0, packet_event[1]},
        {1'b0, packet_event[0]}
    };

    wire [255:0] counters;

    genvar number;
    generate
        for (number = 0; number < 8; number = number + 1) begin : counter
            wire       counter_clk;
            wire [1:0] step = increment[2 * number +: 2];
            reg [31:0] value;

            clock_gate u_counter_gate (
                .clk         (clk),
                .enable      ((|step) | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= value + {30'd0, step};
                end
            end

            assign counters[32 * number +: 32] = value;
        end
    endgenerate

    assign counter_value = counters[32 * counter_select +: 32];

endmodule
