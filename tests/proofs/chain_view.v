// The shard's chain table at its ports, for the proofs of
// scripts/mutant_proofs.py. Each slot's tail leaves as the park store reads
// it: while the slot parks and appends to a list, and as zero otherwise
// (rtl/shard/park_store.v, next pointers). chain_view_raw gives the tails
// in every cycle, and chain_view_park_only masks them by the park alone.
module chain_view #(
    parameter MASK = 2
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [1:0]   slot_valid,
    input  wire [1:0]   slot_packet,
    input  wire         slot0_released,
    input  wire [4:0]   slot0_entry,
    input  wire [9:0]   slot0_index,
    input  wire [9:0]   slot1_index,
    input  wire [99:0]  slot0_copy,
    input  wire [99:0]  slot1_copy,
    input  wire [5:0]   record0,
    input  wire [5:0]   record1,
    output wire [1:0]   slot_park,
    output wire [1:0]   slot_append,
    output wire [5:0]   slot0_tail,
    output wire [5:0]   slot1_tail,
    input  wire [1:0]   merge_valid,
    input  wire [9:0]   merge0_index,
    input  wire [9:0]   merge1_index,
    output wire [1:0]   merge_hit,
    output wire [99:0]  merge0_copy,
    output wire [99:0]  merge1_copy,
    input  wire [1:0]   entry_reserve,
    output wire         entry_ge1,
    output wire         entry_ge2,
    input  wire         fetch,
    input  wire [5:0]   fetch_next,
    output wire         cand_ready,
    output wire [4:0]   cand_entry,
    output wire [5:0]   cand_record
);

    wire [5:0] tail0;
    wire [5:0] tail1;
    wire [1:0] read;

    // MASK = 2: park and append, as the park store reads a tail; 1: park
    // alone; 0: no mask
    assign read = (MASK == 2) ? (slot_park & slot_append) :
                  (MASK == 1) ? slot_park : 2'b11;

    assign slot0_tail = tail0 & {6{read[0]}};
    assign slot1_tail = tail1 & {6{read[1]}};

    chain_table #(
        .MID_CHAIN  (32),
        .ENTRY_BITS (5),
        .COUNT_BITS (6)
    ) u_chain (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_packet    (slot_packet),
        .slot0_released (slot0_released),
        .slot0_entry    (slot0_entry),
        .slot0_index    (slot0_index),
        .slot1_index    (slot1_index),
        .slot0_copy     (slot0_copy),
        .slot1_copy     (slot1_copy),
        .record0        (record0),
        .record1        (record1),
        .slot_park      (slot_park),
        .slot_append    (slot_append),
        .slot0_tail     (tail0),
        .slot1_tail     (tail1),
        .merge_valid    (merge_valid),
        .merge0_index   (merge0_index),
        .merge1_index   (merge1_index),
        .merge_hit      (merge_hit),
        .merge0_copy    (merge0_copy),
        .merge1_copy    (merge1_copy),
        .entry_reserve  (entry_reserve),
        .entry_ge1      (entry_ge1),
        .entry_ge2      (entry_ge2),
        .fetch          (fetch),
        .fetch_next     (fetch_next),
        .cand_ready     (cand_ready),
        .cand_entry     (cand_entry),
        .cand_record    (cand_record)
    );

endmodule

module chain_view_raw (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [1:0]   slot_valid,
    input  wire [1:0]   slot_packet,
    input  wire         slot0_released,
    input  wire [4:0]   slot0_entry,
    input  wire [9:0]   slot0_index,
    input  wire [9:0]   slot1_index,
    input  wire [99:0]  slot0_copy,
    input  wire [99:0]  slot1_copy,
    input  wire [5:0]   record0,
    input  wire [5:0]   record1,
    output wire [1:0]   slot_park,
    output wire [1:0]   slot_append,
    output wire [5:0]   slot0_tail,
    output wire [5:0]   slot1_tail,
    input  wire [1:0]   merge_valid,
    input  wire [9:0]   merge0_index,
    input  wire [9:0]   merge1_index,
    output wire [1:0]   merge_hit,
    output wire [99:0]  merge0_copy,
    output wire [99:0]  merge1_copy,
    input  wire [1:0]   entry_reserve,
    output wire         entry_ge1,
    output wire         entry_ge2,
    input  wire         fetch,
    input  wire [5:0]   fetch_next,
    output wire         cand_ready,
    output wire [4:0]   cand_entry,
    output wire [5:0]   cand_record
);

    chain_view #(.MASK(0)) u_view (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_packet    (slot_packet),
        .slot0_released (slot0_released),
        .slot0_entry    (slot0_entry),
        .slot0_index    (slot0_index),
        .slot1_index    (slot1_index),
        .slot0_copy     (slot0_copy),
        .slot1_copy     (slot1_copy),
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
        .entry_reserve  (entry_reserve),
        .entry_ge1      (entry_ge1),
        .entry_ge2      (entry_ge2),
        .fetch          (fetch),
        .fetch_next     (fetch_next),
        .cand_ready     (cand_ready),
        .cand_entry     (cand_entry),
        .cand_record    (cand_record)
    );

endmodule

module chain_view_park_only (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [1:0]   slot_valid,
    input  wire [1:0]   slot_packet,
    input  wire         slot0_released,
    input  wire [4:0]   slot0_entry,
    input  wire [9:0]   slot0_index,
    input  wire [9:0]   slot1_index,
    input  wire [99:0]  slot0_copy,
    input  wire [99:0]  slot1_copy,
    input  wire [5:0]   record0,
    input  wire [5:0]   record1,
    output wire [1:0]   slot_park,
    output wire [1:0]   slot_append,
    output wire [5:0]   slot0_tail,
    output wire [5:0]   slot1_tail,
    input  wire [1:0]   merge_valid,
    input  wire [9:0]   merge0_index,
    input  wire [9:0]   merge1_index,
    output wire [1:0]   merge_hit,
    output wire [99:0]  merge0_copy,
    output wire [99:0]  merge1_copy,
    input  wire [1:0]   entry_reserve,
    output wire         entry_ge1,
    output wire         entry_ge2,
    input  wire         fetch,
    input  wire [5:0]   fetch_next,
    output wire         cand_ready,
    output wire [4:0]   cand_entry,
    output wire [5:0]   cand_record
);

    chain_view #(.MASK(1)) u_view (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .slot_valid     (slot_valid),
        .slot_packet    (slot_packet),
        .slot0_released (slot0_released),
        .slot0_entry    (slot0_entry),
        .slot0_index    (slot0_index),
        .slot1_index    (slot1_index),
        .slot0_copy     (slot0_copy),
        .slot1_copy     (slot1_copy),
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
        .entry_reserve  (entry_reserve),
        .entry_ge1      (entry_ge1),
        .entry_ge2      (entry_ge2),
        .fetch          (fetch),
        .fetch_next     (fetch_next),
        .cand_ready     (cand_ready),
        .cand_entry     (cand_entry),
        .cand_record    (cand_record)
    );

endmodule
