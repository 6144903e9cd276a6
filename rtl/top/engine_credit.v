// Credit counters of the sixteen engines and the engine choice of both lanes
//
// Each engine starts with four credits. A dispatch spends one and a pulse on
// dsp_crd gives one back, saturating at four. Each lane picks, round-robin from
// the engine after the one it chose last, an engine that its mask allows and
// that has a credit. Lane 0 picks first, and lane 1 may take the same engine
// only when it has a second credit. When lane 1 is refused because lane 0 took
// the last credit that its mask allows, lane 1 picks first from the next cycle
// until it dispatches. Returned pulses are registered first and dropped during
// the scrub, and the reset clears the register.
module engine_credit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scrubbing,

    input  wire [15:0] dsp_crd,

    input  wire        request0,
    input  wire [15:0] mask0,
    output wire        found0,
    output wire [3:0]  engine0,

    input  wire        request1,
    input  wire [15:0] mask1,
    output wire        found1,
    output wire [3:0]  engine1
);

    localparam [2:0] ENGINE_CREDITS = 3'd4;

    // Lowest requested engine
    function [15:0] lowest;
        input [15:0] request;
        integer index;
        reg below;
        begin
            lowest = 16'd0;
            below = 1'b0;
            for (index = 0; index < 16; index = index + 1) begin
                lowest[index] = request[index] & !below;
                below = below | request[index];
            end
        end
    endfunction

    // Round-robin choice starting after the last engine chosen
    function [15:0] round_robin;
        input [15:0] request;
        input [3:0] last;
        integer index;
        reg [15:0] after;
        begin
            for (index = 0; index < 16; index = index + 1) begin
                after[index] = (index > last);
            end
            if (|(request & after)) begin
                round_robin = lowest(request & after);
            end else begin
                round_robin = lowest(request);
            end
        end
    endfunction

    function [3:0] encode;
        input [15:0] onehot;
        integer index;
        begin
            encode = 4'd0;
            for (index = 0; index < 16; index = index + 1) begin
                encode = encode | (onehot[index] ? index[3:0] : 4'd0);
            end
        end
    endfunction

    reg [47:0] credits;
    reg [15:0] returned;
    reg [3:0]  last0;
    reg [3:0]  last1;

    wire [15:0] has_one;
    wire [15:0] has_two;

    genvar engine;
    generate
        for (engine = 0; engine < 16; engine = engine + 1) begin : levels
            assign has_one[engine] = (credits[3 * engine +: 3] != 3'd0);
            assign has_two[engine] = (credits[3 * engine +: 3] >= 3'd2);
        end
    endgenerate

    // Lane 0 first
    wire [15:0] available0_first = mask0 & has_one;
    wire [15:0] pick0_first = round_robin(available0_first, last0);
    wire [15:0] spent0_first = pick0_first & {16{request0 & (|available0_first)}};
    wire [15:0] available1_second = mask1 & (has_two | (has_one & ~spent0_first));
    wire [15:0] pick1_second = round_robin(available1_second, last1);

    // Lane 1 first
    wire [15:0] available1_first = mask1 & has_one;
    wire [15:0] pick1_first = round_robin(available1_first, last1);
    wire [15:0] spent1_first = pick1_first & {16{request1 & (|available1_first)}};
    wire [15:0] available0_second = mask0 & (has_two | (has_one & ~spent1_first));
    wire [15:0] pick0_second = round_robin(available0_second, last0);

    reg         lane1_first;
    wire [15:0] available0 = lane1_first ? available0_second : available0_first;
    wire [15:0] available1 = lane1_first ? available1_first : available1_second;
    wire [15:0] pick0 = lane1_first ? pick0_second : pick0_first;
    wire [15:0] pick1 = lane1_first ? pick1_first : pick1_second;
    wire [15:0] spent0 = pick0 & {16{found0}};
    wire [15:0] spent1 = pick1 & {16{found1}};

    assign found0 = request0 & (|available0);
    assign engine0 = encode(pick0);
    assign found1 = request1 & (|available1);
    assign engine1 = encode(pick1);

    // Lane 1 refused only for the credit that lane 0 took
    wire refused1 = request1 & ~found1 & (|(mask1 & has_one));

    // Returned credits
    always @(posedge clk) begin
        if (!rst_n) begin
            returned <= 16'd0;
        end else begin
            returned <= scrubbing ? 16'd0 : dsp_crd;
        end
    end

    // Counters and round-robin positions
    wire    counter_clk;
    reg [47:0] credits_next;
    reg [3:0]  sum;
    integer    index;

    always @(*) begin
        for (index = 0; index < 16; index = index + 1) begin
            sum = {1'b0, credits[3 * index +: 3]} + {3'd0, returned[index]}
                - {3'd0, spent0[index]} - {3'd0, spent1[index]};
            credits_next[3 * index +: 3] = (sum > {1'b0, ENGINE_CREDITS}) ? ENGINE_CREDITS : sum[2:0];
        end
    end

    clock_gate u_counter_gate (
        .clk         (clk),
        .enable      ((|returned) | found0 | found1 | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
    );

    always @(posedge counter_clk) begin
        if (!rst_n) begin
            credits <= {16{ENGINE_CREDITS}};
            last0 <= 4'd15;
            last1 <= 4'd15;
            lane1_first <= 1'b0;
        end else begin
            credits <= credits_next;
            if (found0) begin
                last0 <= engine0;
            end
            if (found1) begin
                last1 <= engine1;
            end
            if (found1) begin
                lane1_first <= 1'b0;
            end else if (refused1) begin
                lane1_first <= 1'b1;
            end
        end
    end

endmodule
