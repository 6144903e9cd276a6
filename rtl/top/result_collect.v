// Result queues of the four shards and the choice of results for both lanes
//
// Each shard's packet results land in a queue of three entries, and rs_ready
// stays high while the queue has room for one more after this cycle's
// departures. Every cycle the collector offers the head of the longest queue
// to lane 0 and the next result to lane 1, which takes the first one instead
// when lane 0 does not take it. The next result comes from the same queue when
// that queue is full or no other queue holds one, and otherwise from the
// longest of the other queues. Ties are broken round-robin from the queue after
// the one served last. A head that has been passed over in PATIENCE cycles
// that took a result is overdue, and overdue heads go to lane 0 first,
// round-robin among themselves, so no head waits more than PATIENCE + 4 such
// cycles. Both offers are chosen from registers only, so the late take of
// lane 0 only switches lane 1 between them. Read responses skip the queues and
// go to the configuration controller.
module result_collect #(
    parameter PATIENCE = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [3:0]   rs_valid,
    output reg  [3:0]   rs_ready,
    input  wire [655:0] rs_data,

    output wire         first_valid,
    output wire [163:0] first_word,
    input  wire         first_take,

    output wire         lane1_valid,
    output wire [163:0] lane1_word,
    input  wire         lane1_take,

    output wire         read_valid,
    output wire [127:0] read_data
);

    // First requested queue at or after start
    function [3:0] round_robin;
        input [3:0] request;
        input [1:0] start;
        integer offset;
        reg [1:0] index;
        reg found;
        begin
            round_robin = 4'd0;
            found = 1'b0;
            for (offset = 0; offset < 4; offset = offset + 1) begin
                index = start + offset[1:0];
                if (request[index] && !found) begin
                    round_robin[index] = 1'b1;
                    found = 1'b1;
                end
            end
        end
    endfunction

    // Longest requested queue, round-robin among equals
    function [3:0] longest;
        input [3:0] request;
        input [3:0] has1;
        input [3:0] has2;
        input [3:0] has3;
        input [1:0] start;
        begin
            if (|(request & has3)) begin
                longest = round_robin(request & has3, start);
            end else if (|(request & has2)) begin
                longest = round_robin(request & has2, start);
            end else begin
                longest = round_robin(request & has1, start);
            end
        end
    endfunction

    function [1:0] encode;
        input [3:0] onehot;
        integer index;
        begin
            encode = 2'd0;
            for (index = 0; index < 4; index = index + 1) begin
                encode = encode | (onehot[index] ? index[1:0] : 2'd0);
            end
        end
    endfunction

    // Entry after a given one in a queue of three
    function [1:0] advance;
        input [1:0] slot;
        input [1:0] steps;
        reg [2:0] sum;
        begin
            sum = {1'b0, slot} + {1'b0, steps};
            advance = (sum >= 3'd3) ? sum[1:0] - 2'd3 : sum[1:0];
        end
    endfunction

    // Arrivals
    wire [3:0] arrived;
    wire [3:0] is_packet;
    wire [3:0] is_read;

    genvar shard;
    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : arrivals
            assign arrived[shard] = rs_valid[shard] & rs_ready[shard];
            assign is_packet[shard] = (rs_data[164 * shard +: 2] == 2'd0);
            assign is_read[shard] = (rs_data[164 * shard +: 2] == 2'd1);
        end
    endgenerate

    wire [3:0] push = arrived & is_packet;
    wire [3:0] read_arrived = arrived & is_read;

    // Only one read is outstanding, so an OR of the masked contexts selects it
    assign read_valid = |read_arrived;
    assign read_data = ({128{read_arrived[0]}} & rs_data[36 +: 128])
                     | ({128{read_arrived[1]}} & rs_data[164 + 36 +: 128])
                     | ({128{read_arrived[2]}} & rs_data[328 + 36 +: 128])
                     | ({128{read_arrived[3]}} & rs_data[492 + 36 +: 128]);

    // Queue state: head entry and count of each queue
    reg [7:0]  head;
    reg [7:0]  count;
    reg [1:0]  pointer;
    reg [11:0] waited;
    reg [1:0]  overdue_pointer;

    wire [3:0] has1;
    wire [3:0] has2;
    wire [3:0] has3;
    wire [3:0] overdue;

    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : state
            assign has1[shard] = (count[2 * shard +: 2] != 2'd0);
            assign has2[shard] = count[2 * shard + 1];
            assign has3[shard] = (count[2 * shard +: 2] == 2'd3);
            assign overdue[shard] = (waited[3 * shard +: 3] >= PATIENCE);
        end
    endgenerate

    // Offers, from registers only
    wire [3:0] first_queue = (|overdue) ? round_robin(overdue, overdue_pointer)
                                        : longest(4'hf, has1, has2, has3, pointer);
    wire [3:0] other_queue = longest(~first_queue, has1, has2, has3, pointer);
    wire       second_same = |(first_queue & (has3 | (has2 & {4{~|other_queue}})));
    wire [3:0] second_queue = second_same ? first_queue : other_queue;
    wire       second_valid = |second_queue;
    wire [1:0] first_shard = encode(first_queue);
    wire [1:0] second_shard = encode(second_queue);

    // Slot 3s+k is entry k of shard s's queue
    wire [11:0] first_slot;
    wire [11:0] second_slot;

    generate
        for (shard = 0; shard < 4; shard = shard + 1) begin : slots
            wire [1:0] head_entry = head[2 * shard +: 2];
            wire [1:0] next_entry = advance(head[2 * shard +: 2], {1'b0, second_same});

            assign first_slot[3 * shard +: 3] = {3{first_queue[shard]}} & (3'd1 << head_entry);
            assign second_slot[3 * shard +: 3] = {3{second_queue[shard]}} & (3'd1 << next_entry);
        end
    endgenerate

    // Entries: context, reference and flow index of a result
    wire [1943:0] entries;

    genvar slot;
    generate
        for (slot = 0; slot < 12; slot = slot + 1) begin : queue_entries
            localparam integer POSITION = slot % 3;
            wire        slot_clk;
            wire [1:0]  tail = advance(head[2 * (slot / 3) +: 2], count[2 * (slot / 3) +: 2]);
            wire        write = push[slot / 3] & (tail == POSITION[1:0]);
            reg [161:0] entry;

            clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (write | !rst_n),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                entry <= rs_data[164 * (slot / 3) + 2 +: 162];
            end

            assign entries[162 * slot +: 162] = entry;
        end
    endgenerate

    function [161:0] select_entry;
        input [1943:0] candidates;
        input [11:0] onehot;
        integer index;
        begin
            select_entry = 162'd0;
            for (index = 0; index < 12; index = index + 1) begin
                select_entry = select_entry | (candidates[162 * index +: 162] & {162{onehot[index]}});
            end
        end
    endfunction

    wire [161:0] first_entry = select_entry(entries, first_slot);
    wire [161:0] second_entry = select_entry(entries, second_slot);

    // Lane word: context, reference, flow id with the shard in its low bits
    wire [163:0] second_word = {second_entry[161:10], second_entry[9:0], second_shard};

    assign first_valid = |has1;
    assign first_word = {first_entry[161:10], first_entry[9:0], first_shard};
    assign lane1_valid = first_take ? second_valid : first_valid;
    assign lane1_word = first_take ? second_word : first_word;

    // Departures
    wire [3:0] lane1_queue = first_take ? second_queue : first_queue;
    wire [3:0] first_pop = first_queue & {4{first_take}};
    wire [3:0] lane1_pop = lane1_queue & {4{lane1_take}};
    wire [1:0] lane1_shard = first_take ? second_shard : first_shard;
    wire [1:0] served_shard = lane1_take ? lane1_shard : first_shard;

    // Queue update. The ready for the next cycle allows for one more arrival.
    // A head's wait counts the cycles that took a result but not this head.
    wire       taken = first_take | lane1_take;
    reg [7:0]  count_next;
    reg [7:0]  head_next;
    reg [3:0]  ready_next;
    reg [11:0] waited_next;
    integer    queue;

    always @(*) begin
        for (queue = 0; queue < 4; queue = queue + 1) begin
            if (!has1[queue] || first_pop[queue] || lane1_pop[queue]) begin
                waited_next[3 * queue +: 3] = 3'd0;
            end else if (taken && waited[3 * queue +: 3] != 3'd7) begin
                waited_next[3 * queue +: 3] = waited[3 * queue +: 3] + 3'd1;
            end else begin
                waited_next[3 * queue +: 3] = waited[3 * queue +: 3];
            end
            count_next[2 * queue +: 2] = count[2 * queue +: 2] + {1'b0, push[queue]}
                                       - {1'b0, first_pop[queue]} - {1'b0, lane1_pop[queue]};
            head_next[2 * queue +: 2] = advance(head[2 * queue +: 2],
                                                {1'b0, first_pop[queue]} + {1'b0, lane1_pop[queue]});
            ready_next[queue] = (count_next[2 * queue +: 2] != 2'd3);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 8'd0;
            count <= 8'd0;
            pointer <= 2'd0;
            waited <= 12'd0;
            overdue_pointer <= 2'd0;
            rs_ready <= 4'd0;
        end else begin
            head <= head_next;
            count <= count_next;
            waited <= waited_next;
            rs_ready <= ready_next;
            if (taken) begin
                pointer <= served_shard + 2'd1;
            end
            if (taken && |overdue) begin
                overdue_pointer <= first_shard + 2'd1;
            end
        end
    end

endmodule
