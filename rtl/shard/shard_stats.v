// Shard counters and their read port for counter reads at S2
module shard_stats (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        scan_en,
    input  wire [1:0]  lookups,
    input  wire [1:0]  misses,
    input  wire [1:0]  parks,
    input  wire        releases,
    input  wire [1:0]  merges,
    input  wire [1:0]  drops,
    input  wire [2:0]  select0,
    input  wire [2:0]  select1,
    output reg  [31:0] value0,
    output reg  [31:0] value1
);

    wire [6*32-1:0] counters;
    wire [6*2-1:0]  slot_events;

    assign slot_events = {drops, merges, 1'b0, releases, parks, misses, lookups};

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_counter
            wire        gated_clk;
            reg  [1:0]  events;
            wire [1:0]  step;
            reg  [31:0] count;

            // Events are registered first to keep the searches out of the adder
            always @(posedge clk) begin
                if (!reset_n) begin
                    events <= 2'b00;
                end else begin
                    events <= slot_events[k*2 +: 2];
                end
            end

            assign step   = {events[1] & events[0], events[1] ^ events[0]};

            clock_gate u_gate (
                .clk         (clk),
                .enable      ((events != 2'd0) | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                if (!reset_n) begin
                    count <= 32'd0;
                end else begin
                    count <= count + {30'd0, step};
                end
            end

            assign counters[k*32 +: 32] = count;
        end
    endgenerate

    // Counters 6 and 7 read as zero
    always @(*) begin
        case (select0)
            3'd0:    value0 = counters[31:0];
            3'd1:    value0 = counters[63:32];
            3'd2:    value0 = counters[95:64];
            3'd3:    value0 = counters[127:96];
            3'd4:    value0 = counters[159:128];
            3'd5:    value0 = counters[191:160];
            default: value0 = 32'd0;
        endcase
    end

    always @(*) begin
        case (select1)
            3'd0:    value1 = counters[31:0];
            3'd1:    value1 = counters[63:32];
            3'd2:    value1 = counters[95:64];
            3'd3:    value1 = counters[127:96];
            3'd4:    value1 = counters[159:128];
            3'd5:    value1 = counters[191:160];
            default: value1 = 32'd0;
        endcase
    end

endmodule
