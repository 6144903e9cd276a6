// Flow shard: 1,024 flow contexts in four banks, the chain table of flows in
// the engine pool, and the parked packets that wait for their write-backs.
// Lookups pass lk_in, S0 (bank arbitration), S1 (bank read with write-buffer
// forwarding) and S2 (chain search, update, park or issue) into rs_out.
// Write-backs merge into the chain entry's copy and reach the banks through
// the write buffers, which are the only writers of a bank besides the scrub.
module flow_shard #(
    parameter MID_CHAIN = 32
) (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire         lk0_valid,
    output wire         lk0_ready,
    input  wire [93:0]  lk0_data,
    input  wire         lk1_valid,
    output wire         lk1_ready,
    input  wire [93:0]  lk1_data,

    output wire         rs_valid,
    input  wire         rs_ready,
    output wire [163:0] rs_data,

    input  wire         sw0_valid,
    output wire         sw0_ready,
    input  wire [141:0] sw0_data,
    input  wire         sw1_valid,
    output wire         sw1_ready,
    input  wire [141:0] sw1_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    function integer index_bits;
        input integer count;
        integer reach;
        begin
            index_bits = 1;
            reach      = 2;
            while (reach < count) begin
                index_bits = index_bits + 1;
                reach      = reach * 2;
            end
        end
    endfunction

    localparam ENTRY_BITS = index_bits(MID_CHAIN);
    localparam COUNT_BITS = index_bits(MID_CHAIN + 1);

    // Chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Reset register
    reg reset_n;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            reset_n <= 1'b0;
        end else begin
            reset_n <= 1'b1;
        end
    end

    // Scrub
    wire       scrub_busy_next;
    wire       scrub_write;
    wire [7:0] scrub_row;

    shard_scrub u_scrub (
        .clk       (core_clk),
        .reset_n   (reset_n),
        .busy_next (scrub_busy_next),
        .write     (scrub_write),
        .row       (scrub_row)
    );

    // Lookup inputs
    wire        lane0_valid;
    wire [93:0] lane0_data;
    wire        lane0_pop;
    wire        lane1_valid;
    wire [93:0] lane1_data;
    wire        lane1_pop;

    lk_in u_lk_in0 (
        .clk        (core_clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .open_next  (~scrub_busy_next),
        .in_valid   (lk0_valid),
        .in_ready   (lk0_ready),
        .in_data    (lk0_data),
        .pop        (lane0_pop),
        .head_valid (lane0_valid),
        .head_data  (lane0_data)
    );

    lk_in u_lk_in1 (
        .clk        (core_clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .open_next  (~scrub_busy_next),
        .in_valid   (lk1_valid),
        .in_ready   (lk1_ready),
        .in_data    (lk1_data),
        .pop        (lane1_pop),
        .head_valid (lane1_valid),
        .head_data  (lane1_data)
    );

    // S0 issue
    wire                  release_valid;
    wire [ENTRY_BITS-1:0] release_entry;
    wire [91:0]           release_data;
    wire                  release_take;
    wire [3:0]            readable;
    wire                  slot_ge1;
    wire                  slot_ge2;
    wire                  slot_ge3;
    wire                  entry_ge1;
    wire                  entry_ge2;
    wire                  record_ge1;
    wire                  record_ge2;
    wire                  queue_ge1;
    wire                  queue_ge2;
    wire                  cand_ready;
    wire [ENTRY_BITS-1:0] cand_entry;
    wire [5:0]            cand_record;
    wire                  fetch;
    wire                  fetch_written;
    wire                  fetch_free;
    wire [5:0]            fetch_next;
    wire [1:0]            slot_reserve;
    wire [1:0]            packet_reserve;
    wire [3:0]            bank_wanted;
    wire [3:0]            bank_read;
    wire [4*8-1:0]        bank_row;
    wire [1:0]            s0_valid;
    wire                  s0_released;
    wire [ENTRY_BITS-1:0] s0_entry;
    wire [93:0]           s0_word0;
    wire [93:0]           s0_word1;

    issue_ctrl #(
        .ENTRY_BITS (ENTRY_BITS)
    ) u_issue (
        .clk            (core_clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .release_valid  (release_valid),
        .release_entry  (release_entry),
        .release_data   (release_data),
        .lane0_valid    (lane0_valid),
        .lane0_data     (lane0_data),
        .lane1_valid    (lane1_valid),
        .lane1_data     (lane1_data),
        .readable       (readable),
        .slot_ge1       (slot_ge1),
        .slot_ge2       (slot_ge2),
        .slot_ge3       (slot_ge3),
        .entry_ge1      (entry_ge1),
        .entry_ge2      (entry_ge2),
        .record_ge1     (record_ge1),
        .record_ge2     (record_ge2),
        .queue_ge1      (queue_ge1),
        .queue_ge2      (queue_ge2),
        .cand_ready     (cand_ready),
        .fetch_written  (fetch_written),
        .fetch_free     (fetch_free),
        .fetch          (fetch),
        .release_take   (release_take),
        .lane0_pop      (lane0_pop),
        .lane1_pop      (lane1_pop),
        .slot_reserve   (slot_reserve),
        .packet_reserve (packet_reserve),
        .bank_wanted    (bank_wanted),
        .bank_read      (bank_read),
        .bank_row       (bank_row),
        .s0_valid       (s0_valid),
        .s0_released    (s0_released),
        .s0_entry       (s0_entry),
        .s0_word0       (s0_word0),
        .s0_word1       (s0_word1)
    );

    // Write-back lanes
    wire         sw_accept_ready;
    wire [1:0]   merge_valid;
    wire [9:0]   merge0_index;
    wire [9:0]   merge1_index;
    wire [1:0]   merge_hit;
    wire [99:0]  merge0_copy;
    wire [99:0]  merge1_copy;
    wire [1:0]   merge_push;
    wire [1:0]   merge0_bank;
    wire [1:0]   merge1_bank;
    wire [7:0]   merge0_row;
    wire [7:0]   merge1_row;
    wire [127:0] merge0_data;
    wire [127:0] merge1_data;

    wb_merge u_wb_merge0 (
        .clk       (core_clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (sw0_valid),
        .in_ready  (sw_accept_ready),
        .in_data   (sw0_data),
        .valid     (merge_valid[0]),
        .index     (merge0_index),
        .hit       (merge_hit[0]),
        .copy      (merge0_copy),
        .push      (merge_push[0]),
        .push_bank (merge0_bank),
        .push_row  (merge0_row),
        .push_data (merge0_data)
    );

    wb_merge u_wb_merge1 (
        .clk       (core_clk),
        .reset_n   (reset_n),
        .scan_en   (scan_en),
        .in_valid  (sw1_valid),
        .in_ready  (sw_accept_ready),
        .in_data   (sw1_data),
        .valid     (merge_valid[1]),
        .index     (merge1_index),
        .hit       (merge_hit[1]),
        .copy      (merge1_copy),
        .push      (merge_push[1]),
        .push_bank (merge1_bank),
        .push_row  (merge1_row),
        .push_data (merge1_data)
    );

    // Banks
    wire [4*128-1:0] read_data;
    wire [3:0]       forward_hit;
    wire [4*128-1:0] forward_data;
    wire [4*3-1:0]   buffer_count_next;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire         macro_enable;
            wire         macro_write;
            wire [7:0]   macro_row;
            wire [127:0] macro_data;
            wire [127:0] bank_forward;

            bank_sched u_sched (
                .clk          (core_clk),
                .reset_n      (reset_n),
                .scan_en      (scan_en),
                .scrub_write  (scrub_write),
                .scrub_row    (scrub_row),
                .wanted       (bank_wanted[b]),
                .read         (bank_read[b]),
                .read_row     (bank_row[b*8 +: 8]),
                .push0        (merge_push[0] & (merge0_bank == b)),
                .push0_row    (merge0_row),
                .push0_data   (merge0_data),
                .push1        (merge_push[1] & (merge1_bank == b)),
                .push1_row    (merge1_row),
                .push1_data   (merge1_data),
                .readable     (readable[b]),
                .count_next   (buffer_count_next[b*3 +: 3]),
                .macro_enable (macro_enable),
                .macro_write  (macro_write),
                .macro_row    (macro_row),
                .macro_data   (macro_data),
                .forward_hit  (forward_hit[b]),
                .forward_data (bank_forward)
            );

            ctx_bank u_bank (
                .clk        (core_clk),
                .enable     (macro_enable),
                .write      (macro_write),
                .row        (macro_row),
                .write_data (macro_data),
                .read_data  (read_data[b*128 +: 128])
            );

            assign forward_data[b*128 +: 128] = bank_forward;
        end
    endgenerate

    // Write-back ready: the next count of every write buffer plus the merges
    // already accepted stays at three or less, so a merge never waits for a bank
    reg        sw_ready_q;
    wire [3:0] room;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_room
            wire [2:0] accepted;

            assign accepted = {2'd0, sw0_valid & sw_ready_q & (sw0_data[129:128] == b)}
                            + {2'd0, sw1_valid & sw_ready_q & (sw1_data[129:128] == b)};
            assign room[b]  = (buffer_count_next[b*3 +: 3] + accepted) < 3'd4;
        end
    endgenerate

    always @(posedge core_clk) begin
        if (!reset_n) begin
            sw_ready_q <= 1'b0;
        end else begin
            sw_ready_q <= ~scrub_busy_next & (&room);
        end
    end

    assign sw_accept_ready = sw_ready_q;
    assign sw0_ready       = sw_ready_q;
    assign sw1_ready       = sw_ready_q;

    // S1 forwarding select and register
    wire [127:0] s1_next_context0;
    wire [127:0] s1_next_context1;

    fwd_select u_fwd_select (
        .bank0        (s0_word0[3:2]),
        .bank1        (s0_word1[3:2]),
        .read_data    (read_data),
        .forward_hit  (forward_hit),
        .forward_data (forward_data),
        .context0     (s1_next_context0),
        .context1     (s1_next_context1)
    );

    reg  [1:0]            s1_valid;
    reg                   s1_released;
    reg  [ENTRY_BITS-1:0] s1_entry;
    reg  [93:0]           s1_word0;
    reg  [93:0]           s1_word1;
    reg  [127:0]          s1_context0;
    reg  [127:0]          s1_context1;
    wire                  s1_clk0;
    wire                  s1_clk1;

    always @(posedge core_clk) begin
        if (!reset_n) begin
            s1_valid <= 2'b00;
        end else begin
            s1_valid <= s0_valid;
        end
    end

    clock_gate u_s1_gate0 (
        .clk         (core_clk),
        .enable      (s0_valid[0] | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (s1_clk0)
    );

    clock_gate u_s1_gate1 (
        .clk         (core_clk),
        .enable      (s0_valid[1] | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (s1_clk1)
    );

    always @(posedge s1_clk0) begin
        s1_released <= s0_released;
        s1_entry    <= s0_entry;
        s1_word0    <= s0_word0;
        s1_context0 <= s1_next_context0;
    end

    always @(posedge s1_clk1) begin
        s1_word1    <= s0_word1;
        s1_context1 <= s1_next_context1;
    end

    // S2 update
    wire [31:0]  counter0;
    wire [31:0]  counter1;
    wire [163:0] result0;
    wire [163:0] result1;
    wire [99:0]  copy0;
    wire [99:0]  copy1;
    wire [1:0]   miss;

    ctx_update u_update0 (
        .word       (s1_word0),
        .context_in (s1_context0),
        .counter    (counter0),
        .result     (result0),
        .copy       (copy0),
        .miss       (miss[0])
    );

    ctx_update u_update1 (
        .word       (s1_word1),
        .context_in (s1_context1),
        .counter    (counter1),
        .result     (result1),
        .copy       (copy1),
        .miss       (miss[1])
    );

    // S2 chain search, park or issue
    wire [1:0] packet;
    wire [1:0] slot_park;
    wire [1:0] slot_append;
    wire [5:0] slot0_tail;
    wire [5:0] slot1_tail;
    wire [5:0] record0;
    wire [5:0] record1;
    wire [1:0] issued;
    wire [1:0] lookup;
    wire [1:0] packet_return;

    assign packet[0]     = (s1_word0[1:0] == 2'd0);
    assign packet[1]     = (s1_word1[1:0] == 2'd0);
    assign issued        = s1_valid & packet & ~slot_park;
    assign lookup        = s1_valid & packet & {1'b1, ~s1_released};
    assign packet_return = lookup & ~slot_park;

    chain_table #(
        .MID_CHAIN  (MID_CHAIN),
        .ENTRY_BITS (ENTRY_BITS),
        .COUNT_BITS (COUNT_BITS)
    ) u_chain (
        .clk            (core_clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .slot_valid     (s1_valid),
        .slot_packet    (packet),
        .slot0_released (s1_released),
        .slot0_entry    (s1_entry),
        .slot0_index    (s1_word0[11:2]),
        .slot1_index    (s1_word1[11:2]),
        .slot0_copy     (copy0),
        .slot1_copy     (copy1),
        .record0        (record0),
        .record1        (record1),
        .slot_park      (slot_park),
        .slot_append    (slot_append),
        .slot0_tail     (slot0_tail),
        .slot1_tail     (slot1_tail),
        .merge_valid    (merge_valid),
        .merge0_index   (merge0_index),
        .merge1_index   (merge1_index),
        .merge_hit      (merge_hit),
        .merge0_copy    (merge0_copy),
        .merge1_copy    (merge1_copy),
        .entry_reserve  (packet_reserve),
        .entry_ge1      (entry_ge1),
        .entry_ge2      (entry_ge2),
        .fetch          (fetch),
        .fetch_next     (fetch_next),
        .cand_ready     (cand_ready),
        .cand_entry     (cand_entry),
        .cand_record    (cand_record)
    );

    park_store #(
        .ENTRY_BITS (ENTRY_BITS)
    ) u_park (
        .clk            (core_clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .park           (slot_park),
        .append         (slot_append),
        .tail0          (slot0_tail),
        .tail1          (slot1_tail),
        .park0_data     (s1_word0[93:2]),
        .park1_data     (s1_word1[93:2]),
        .record0        (record0),
        .record1        (record1),
        .packet_reserve (packet_reserve),
        .packet_return  (packet_return),
        .record_ge1     (record_ge1),
        .record_ge2     (record_ge2),
        .queue_ge1      (queue_ge1),
        .queue_ge2      (queue_ge2),
        .fetch          (fetch),
        .fetch_record   (cand_record),
        .fetch_entry    (cand_entry),
        .fetch_written  (fetch_written),
        .fetch_free     (fetch_free),
        .fetch_next     (fetch_next),
        .release_take   (release_take),
        .release_valid  (release_valid),
        .release_entry  (release_entry),
        .release_data   (release_data)
    );

    // Results
    rs_out u_rs_out (
        .clk        (core_clk),
        .reset_n    (reset_n),
        .scan_en    (scan_en),
        .push0      (s1_valid[0] & ~slot_park[0]),
        .push0_data (result0),
        .push1      (s1_valid[1] & ~slot_park[1]),
        .push1_data (result1),
        .out_ready  (rs_ready),
        .out_valid  (rs_valid),
        .out_data   (rs_data),
        .reserve    (slot_reserve),
        .parked     (slot_park),
        .slot_ge1   (slot_ge1),
        .slot_ge2   (slot_ge2),
        .slot_ge3   (slot_ge3)
    );

    // Counters
    shard_stats u_stats (
        .clk      (core_clk),
        .reset_n  (reset_n),
        .scan_en  (scan_en),
        .lookups  (lookup),
        .misses   (issued & miss),
        .parks    (slot_park),
        .releases (s1_valid[0] & s1_released),
        .merges   (merge_hit),
        .drops    (merge_valid & ~merge_hit),
        .select0  (s1_word0[14:12]),
        .select1  (s1_word1[14:12]),
        .value0   (counter0),
        .value1   (counter1)
    );

endmodule
