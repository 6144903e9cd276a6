// Formal proof of mutant 107 of the flow shard at the chain table's ports
// (scripts/m107_proof.py runs it). The design's chain table and a mutated
// copy (chain_table_m107, which the script makes: in mutant 107, entry 14's
// list clock-gate enable has its reset term inverted; MUTATED names the
// entry whose head and tail the lemmas leave free) take the same inputs from
// flip-flops of one clock, power up alike and start from a reset of four
// cycles; the reset may come again at any later cycle. The inputs are free,
// except that the slots are kept to what the shard's S2 gives the table: a
// released record re-enters its own chain entry, which is valid and holds
// the record's flow index, and the two slots of one cycle carry different
// flow indexes (S0 issues at most one operation a bank, the bank being the
// index's low two bits). A slot that would break either is dropped. Each
// slot's tail is compared as the park store reads it, while the slot parks
// and appends to a list; with COMPARE_RAW defined, in every cycle.
//
// The proof is in two parts. PART_UNIQUE asserts, on the design's table
// alone, that from the first clock edge (which is in reset) at most one
// valid entry holds a free flow index that stays constant, so any index.
// PART_PORTS assumes that for the two slots' indexes (at most one hit of
// each slot) and asserts, in every step after the first, the ports alike
// (the goal) and the lemmas of its induction: every register of the two
// tables alike but the head and tail of entry MUTATED, and those alike or
// that entry neither parked nor pending.
`ifndef MUTATED
`define MUTATED 14
`endif

module chain_m107 (
    input  wire [1:0] any_slot_valid,
    input  wire [1:0] any_slot_packet,
    input  wire any_slot0_released,
    input  wire [4:0] any_slot0_entry,
    input  wire [9:0] any_slot0_index,
    input  wire [9:0] any_slot1_index,
    input  wire [99:0] any_slot0_copy,
    input  wire [99:0] any_slot1_copy,
    input  wire [5:0] any_record0,
    input  wire [5:0] any_record1,
    input  wire [1:0] any_merge_valid,
    input  wire [9:0] any_merge0_index,
    input  wire [9:0] any_merge1_index,
    input  wire [1:0] any_entry_reserve,
    input  wire any_fetch,
    input  wire [5:0] any_fetch_next,
    input  wire any_reset_n,
    input  wire clk
);

    // The netlist's clock gates become the enables of their flip-flops
    // (scripts/m107_proof.py), so every flip-flop steps with the solver
    reg first = 1'b1;
    always @(posedge clk) begin
        first <= 1'b0;
    end

    // Inputs from flip-flops of the clock

    reg  [1:0] slot_valid;
    reg  [1:0] slot_packet;
    reg  slot0_released;
    reg  [4:0] slot0_entry;
    reg  [9:0] slot0_index;
    reg  [9:0] slot1_index;
    reg  [99:0] slot0_copy;
    reg  [99:0] slot1_copy;
    reg  [5:0] record0;
    reg  [5:0] record1;
    reg  [1:0] merge_valid;
    reg  [9:0] merge0_index;
    reg  [9:0] merge1_index;
    reg  [1:0] entry_reserve;
    reg  fetch;
    reg  [5:0] fetch_next;
    reg  reset_r;
    always @(posedge clk) begin
        slot_valid <= any_slot_valid;
        slot_packet <= any_slot_packet;
        slot0_released <= any_slot0_released;
        slot0_entry <= any_slot0_entry;
        slot0_index <= any_slot0_index;
        slot1_index <= any_slot1_index;
        slot0_copy <= any_slot0_copy;
        slot1_copy <= any_slot1_copy;
        record0 <= any_record0;
        record1 <= any_record1;
        merge_valid <= any_merge_valid;
        merge0_index <= any_merge0_index;
        merge1_index <= any_merge1_index;
        entry_reserve <= any_entry_reserve;
        fetch <= any_fetch;
        fetch_next <= any_fetch_next;
        reset_r <= any_reset_n;
    end

    // Reset for the first four cycles
    reg [2:0] cycles = 3'd0;
    always @(posedge clk) begin
        if (cycles != 3'd7) begin
            cycles <= cycles + 3'd1;
        end
    end
    wire reset_n = reset_r & (cycles > 3'd4);

    // Set at the first clock edge in reset, after which every entry is free
    reg cleared = 1'b0;
    always @(posedge clk) begin
        if (!reset_n) begin
            cleared <= 1'b1;
        end
    end

    // The slots that the shard's S2 gives
    wire [9:0] design_index [0:31];
    wire [31:0] design_valid;
    wire [9:0] own_index = design_index[slot0_entry];
    wire [1:0] kept;
    wire [9:0] index0 = slot0_released ? own_index : slot0_index;
    assign kept[0] = slot_valid[0] & (~slot0_released | design_valid[slot0_entry]);
    assign kept[1] = slot_valid[1] & ~(kept[0] & (index0 == slot1_index));

    wire [1:0] design_slot_park;
    wire [1:0] design_slot_append;
    wire [5:0] design_slot0_tail;
    wire [5:0] design_slot1_tail;
    wire [1:0] design_merge_hit;
    wire [99:0] design_merge0_copy;
    wire [99:0] design_merge1_copy;
    wire design_entry_ge1;
    wire design_entry_ge2;
    wire design_cand_ready;
    wire [4:0] design_cand_entry;
    wire [5:0] design_cand_record;
    wire [1:0] mutant_slot_park;
    wire [1:0] mutant_slot_append;
    wire [5:0] mutant_slot0_tail;
    wire [5:0] mutant_slot1_tail;
    wire [1:0] mutant_merge_hit;
    wire [99:0] mutant_merge0_copy;
    wire [99:0] mutant_merge1_copy;
    wire mutant_entry_ge1;
    wire mutant_entry_ge2;
    wire mutant_cand_ready;
    wire [4:0] mutant_cand_entry;
    wire [5:0] mutant_cand_record;

    chain_table #(
        .MID_CHAIN  (32),
        .ENTRY_BITS (5),
        .COUNT_BITS (6)
    ) u_design (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (1'b0),
        .slot_valid     (kept),
        .slot0_index    (index0),
        .slot_packet    (slot_packet),
        .slot0_released (slot0_released),
        .slot0_entry    (slot0_entry),
        .slot1_index    (slot1_index),
        .slot0_copy     (slot0_copy),
        .slot1_copy     (slot1_copy),
        .record0        (record0),
        .record1        (record1),
        .merge_valid    (merge_valid),
        .merge0_index   (merge0_index),
        .merge1_index   (merge1_index),
        .entry_reserve  (entry_reserve),
        .fetch          (fetch),
        .fetch_next     (fetch_next),
        .slot_park      (design_slot_park),
        .slot_append    (design_slot_append),
        .slot0_tail     (design_slot0_tail),
        .slot1_tail     (design_slot1_tail),
        .merge_hit      (design_merge_hit),
        .merge0_copy    (design_merge0_copy),
        .merge1_copy    (design_merge1_copy),
        .entry_ge1      (design_entry_ge1),
        .entry_ge2      (design_entry_ge2),
        .cand_ready     (design_cand_ready),
        .cand_entry     (design_cand_entry),
        .cand_record    (design_cand_record)
    );

    chain_table_m107 #(
        .MID_CHAIN  (32),
        .ENTRY_BITS (5),
        .COUNT_BITS (6)
    ) u_mutant (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (1'b0),
        .slot_valid     (kept),
        .slot0_index    (index0),
        .slot_packet    (slot_packet),
        .slot0_released (slot0_released),
        .slot0_entry    (slot0_entry),
        .slot1_index    (slot1_index),
        .slot0_copy     (slot0_copy),
        .slot1_copy     (slot1_copy),
        .record0        (record0),
        .record1        (record1),
        .merge_valid    (merge_valid),
        .merge0_index   (merge0_index),
        .merge1_index   (merge1_index),
        .entry_reserve  (entry_reserve),
        .fetch          (fetch),
        .fetch_next     (fetch_next),
        .slot_park      (mutant_slot_park),
        .slot_append    (mutant_slot_append),
        .slot0_tail     (mutant_slot0_tail),
        .slot1_tail     (mutant_slot1_tail),
        .merge_hit      (mutant_merge_hit),
        .merge0_copy    (mutant_merge0_copy),
        .merge1_copy    (mutant_merge1_copy),
        .entry_ge1      (mutant_entry_ge1),
        .entry_ge2      (mutant_entry_ge2),
        .cand_ready     (mutant_cand_ready),
        .cand_entry     (mutant_cand_entry),
        .cand_record    (mutant_cand_record)
    );

    // A free flow index that stays, and the valid entries that hold it
    reg [9:0] some_index;
    always @(posedge clk) begin
        some_index <= some_index;
    end
    wire [31:0] holding;

    // The chain entries' registers, by hierarchical names
    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : g_pair
            assign design_index[k] = u_design.g_entry[k].index;
            assign design_valid[k] = u_design.g_entry[k].entry_valid;
            assign holding[k]      = design_valid[k] && design_index[k] == some_index;
            always @(*) begin
                if (first) begin
                    assume (u_design.g_entry[k].entry_valid   == u_mutant.g_entry[k].entry_valid);
                    assume (u_design.g_entry[k].entry_parked  == u_mutant.g_entry[k].entry_parked);
                    assume (u_design.g_entry[k].entry_pending == u_mutant.g_entry[k].entry_pending);
                    assume (u_design.g_entry[k].index         == u_mutant.g_entry[k].index);
                    assume (u_design.g_entry[k].copy          == u_mutant.g_entry[k].copy);
                    assume (u_design.g_entry[k].head          == u_mutant.g_entry[k].head);
                    assume (u_design.g_entry[k].tail          == u_mutant.g_entry[k].tail);
                end
`ifndef PART_UNIQUE
                assert (u_design.g_entry[k].entry_valid   == u_mutant.g_entry[k].entry_valid);
                assert (u_design.g_entry[k].entry_parked  == u_mutant.g_entry[k].entry_parked);
                assert (u_design.g_entry[k].entry_pending == u_mutant.g_entry[k].entry_pending);
                assert (u_design.g_entry[k].index         == u_mutant.g_entry[k].index);
                assert (u_design.g_entry[k].copy          == u_mutant.g_entry[k].copy);
                if (k != `MUTATED) begin
                    assert (u_design.g_entry[k].head == u_mutant.g_entry[k].head);
                    assert (u_design.g_entry[k].tail == u_mutant.g_entry[k].tail);
                end
`endif
            end
        end
    endgenerate

    integer i;
    integer j;
    always @(*) begin
        if (first) begin
            assume (u_design.cand_valid  == u_mutant.cand_valid);
            assume (u_design.cand_fresh  == u_mutant.cand_fresh);
            assume (u_design.cand_record == u_mutant.cand_record);
            assume (u_design.cand_entry  == u_mutant.cand_entry);
            assume (u_design.available   == u_mutant.available);
        end
`ifndef PART_UNIQUE
        assert (u_design.cand_valid  == u_mutant.cand_valid);
        assert (u_design.cand_fresh  == u_mutant.cand_fresh);
        assert (u_design.cand_record == u_mutant.cand_record);
        assert (u_design.cand_entry  == u_mutant.cand_entry);
        assert (u_design.available   == u_mutant.available);
        assert ((u_design.g_entry[`MUTATED].head == u_mutant.g_entry[`MUTATED].head
                 && u_design.g_entry[`MUTATED].tail == u_mutant.g_entry[`MUTATED].tail)
                || (!u_design.g_entry[`MUTATED].entry_parked && !u_design.g_entry[`MUTATED].entry_pending));
`endif
        assert (!first || cycles == 3'd0);
        assert (first || cleared);
        // At most one valid entry with any one flow index: proved for a free
        // constant index in PART_UNIQUE, and taken for the slots' indexes,
        // the table's own hit vectors, in PART_PORTS
        if (cleared) begin
`ifdef PART_PORTS
            assume ((u_design.hit0 & (u_design.hit0 - 32'd1)) == 32'd0);
            assume ((u_design.hit1 & (u_design.hit1 - 32'd1)) == 32'd0);
`else
            assert ((holding & (holding - 32'd1)) == 32'd0);
`endif
        end
    end

    // The goal: the ports alike, each tail as the park store reads it
`ifdef COMPARE_RAW
    wire [1:0] design_read = 2'b11;
    wire [1:0] mutant_read = 2'b11;
`else
    wire [1:0] design_read = design_slot_park & design_slot_append;
    wire [1:0] mutant_read = mutant_slot_park & mutant_slot_append;
`endif
`ifndef PART_UNIQUE
    always @(*) begin
        if (!first) begin
            assert (design_slot_park == mutant_slot_park);
            assert (design_slot_append == mutant_slot_append);
            assert ((design_slot0_tail & {6{design_read[0]}}) == (mutant_slot0_tail & {6{mutant_read[0]}}));
            assert ((design_slot1_tail & {6{design_read[1]}}) == (mutant_slot1_tail & {6{mutant_read[1]}}));
            assert (design_merge_hit == mutant_merge_hit);
            assert (design_merge0_copy == mutant_merge0_copy);
            assert (design_merge1_copy == mutant_merge1_copy);
            assert (design_entry_ge1 == mutant_entry_ge1);
            assert (design_entry_ge2 == mutant_entry_ge2);
            assert (design_cand_ready == mutant_cand_ready);
            assert (design_cand_entry == mutant_cand_entry);
            assert (design_cand_record == mutant_cand_record);
        end
    end
`endif

endmodule
