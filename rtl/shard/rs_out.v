// Result FIFO of five, with the head driving the result port from a register
//
// Results are written into a ring of four entries at the tail and never move
// there. The head register takes the ring entry behind it, or the first
// result pushed when the ring is empty, whose ring copy is then skipped. The
// head's source depends on registers only, so rs_ready reaches the data
// through the head's clock gate enable and nowhere else.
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
    output reg  [163:0] out_data,
    input  wire [1:0]   reserve,
    input  wire [1:0]   parked,
    output wire         slot_ge1,
    output wire         slot_ge2,
    output wire         slot_ge3
);

    reg  [2:0]   count;
    reg  [4:0]   credits;
    reg  [1:0]   read;
    reg  [1:0]   write;
    reg          behind;
    wire [655:0] ring;
    wire         pop = out_valid & out_ready;

    // Slots not yet reserved by an operation in flight, as a thermometer so
    // that a pop only shifts it and no adder follows rs_ready
    assign slot_ge1 = credits[0];
    assign slot_ge2 = credits[1];
    assign slot_ge3 = credits[2];

    // Pushes
    wire         pushed = push0 | push1;
    wire [1:0]   pushes = {1'b0, push0} + {1'b0, push1};
    wire [163:0] first_data = push0 ? push0_data : push1_data;

    // Head. With nothing behind the head, the first push goes straight to it.
    wire         head_load = pop | (!out_valid & pushed);
    wire [163:0] ring_head = ring[164 * read +: 164];
    wire         head_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        out_data <= behind ? ring_head : first_data;
    end

    // Next state for both outcomes of the pop, which only picks between them
    wire [2:0] count_stay = count + {1'b0, pushes};
    wire [2:0] count_pop = count_stay - 3'd1;
    wire [4:0] credits_kept = credits >> reserve;
    wire [4:0] credits_stay = (parked == 2'b11) ? {credits_kept[2:0], 2'b11}
                            : (|parked) ? {credits_kept[3:0], 1'b1} : credits_kept;
    // behind implies out_valid, so an empty head alone marks the skipped copy
    wire [1:0] read_stay = (!out_valid & pushed) ? read + 2'd1 : read;
    wire [1:0] read_pop = read + {1'b0, behind | pushed};

    always @(posedge clk) begin
        if (!reset_n) begin
            count     <= 3'd0;
            out_valid <= 1'b0;
            behind    <= 1'b0;
            read      <= 2'd0;
            write     <= 2'd0;
            credits   <= 5'b11111;
        end else begin
            count     <= pop ? count_pop : count_stay;
            out_valid <= pop ? (count_pop != 3'd0) : (count_stay != 3'd0);
            behind    <= pop ? (count_pop > 3'd1) : (count_stay > 3'd1);
            read      <= pop ? read_pop : read_stay;
            write     <= write + pushes;
            credits   <= pop ? {credits_stay[3:0], 1'b1} : credits_stay;
        end
    end

    // Ring entries, written at the tail only
    wire [1:0] write_after = write + {1'b0, push0};

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_entry
            wire        gated_clk;
            localparam [1:0] POSITION = k;
            wire        take_push0 = push0 & (write == POSITION);
            wire        take_push1 = push1 & (write_after == POSITION);
            reg [163:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_push0 | take_push1 | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                data <= take_push0 ? push0_data : push1_data;
            end

            assign ring[164 * k +: 164] = data;
        end
    endgenerate

endmodule
