// The shard's chain table at its ports, for the proofs of
// scripts/mutant_proofs.py, with its slots kept to what the shard's S2 gives
// it: the two slots of one cycle carry different flow indexes (S0 issues at
// most one operation a bank, and the bank is the index's low two bits), and
// a released record re-enters its own chain entry, which is valid and holds
// the record's flow index. A slot that would break either is dropped. The
// table's copy in the proof has two probe ports, probe_indexes and
// probe_valid, that show each entry's index and valid flag. Each slot's
// tail leaves as the park store reads it, while the slot parks and appends
// to a list, and as zero otherwise. chain_kept_raw gives the tails in every
// cycle.
module chain_kept #(
    parameter MASK = 1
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

    wire [5:0]   tail0;
    wire [5:0]   tail1;
    wire [319:0] indexes;
    wire [31:0]  valid;
    wire [9:0]   index0;
    wire [1:0]   kept;
    wire [1:0]   read;

    assign index0  = slot0_released ? indexes[slot0_entry*10 +: 10] : slot0_index;
    assign kept[0] = slot_valid[0] & (~slot0_released | valid[slot0_entry]);
    assign kept[1] = slot_valid[1] & ~(kept[0] & (index0 == slot1_index));

    assign read       = (MASK == 1) ? (slot_park & slot_append) : 2'b11;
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
        .slot_valid     (kept),
        .slot_packet    (slot_packet),
        .slot0_released (slot0_released),
        .slot0_entry    (slot0_entry),
        .slot0_index    (index0),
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
        .cand_record    (cand_record),
        .probe_indexes  (indexes),
        .probe_valid    (valid)
    );

endmodule

module chain_kept_raw (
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

    chain_kept #(.MASK(0)) u_view (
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
