// Table of the flow indexes that are mid-chain, with their parked lists.
// Each entry holds the flow index, the dispatcher-owned fields of the context
// last issued for it, and the head and tail of its list of parked records.
// S2 searches it to park or allocate, the write-back merges search it to
// release or free, and a released entry waits here as the release candidate
// until its record can be fetched from the park store.
module chain_table #(
    parameter MID_CHAIN  = 32,
    parameter ENTRY_BITS = 5,
    parameter COUNT_BITS = 6
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_en,

    input  wire [1:0]            slot_valid,
    input  wire [1:0]            slot_packet,
    input  wire                  slot0_released,
    input  wire [ENTRY_BITS-1:0] slot0_entry,
    input  wire [9:0]            slot0_index,
    input  wire [9:0]            slot1_index,
    input  wire [99:0]           slot0_copy,
    input  wire [99:0]           slot1_copy,
    input  wire [5:0]            record0,
    input  wire [5:0]            record1,
    output wire [1:0]            slot_park,
    output wire [1:0]            slot_append,
    output reg  [5:0]            slot0_tail,
    output reg  [5:0]            slot1_tail,

    input  wire [1:0]            merge_valid,
    input  wire [9:0]            merge0_index,
    input  wire [9:0]            merge1_index,
    output wire [1:0]            merge_hit,
    output reg  [99:0]           merge0_copy,
    output reg  [99:0]           merge1_copy,

    input  wire [1:0]            entry_reserve,
    output wire                  entry_ge1,
    output wire                  entry_ge2,

    input  wire                  fetch,
    input  wire [5:0]            fetch_next,
    output wire                  cand_ready,
    output reg  [ENTRY_BITS-1:0] cand_entry,
    output reg  [5:0]            cand_record
);

    wire [MID_CHAIN-1:0]     valid;
    wire [MID_CHAIN-1:0]     parked;
    wire [MID_CHAIN-1:0]     pending;
    wire [MID_CHAIN*100-1:0] copies;
    wire [MID_CHAIN*6-1:0]   heads;
    wire [MID_CHAIN*6-1:0]   tails;

    wire [MID_CHAIN-1:0]     hit0;
    wire [MID_CHAIN-1:0]     hit1;
    wire [MID_CHAIN-1:0]     match0;
    wire [MID_CHAIN-1:0]     match1;
    wire [MID_CHAIN-1:0]     park_now;
    wire [MID_CHAIN-1:0]     freed;
    reg  [MID_CHAIN-1:0]     lowest_free;
    reg  [MID_CHAIN-1:0]     highest_free;
    reg  [MID_CHAIN-1:0]     pick;
    reg                      cand_valid;
    reg                      cand_fresh;

    wire                     search0;
    wire                     search1;
    wire                     alloc0;
    wire                     alloc1;
    wire                     refresh0;
    wire                     cand_last;
    reg  [COUNT_BITS-1:0]    available;
    wire [1:0]               returned;
    wire [1:0]               released_free;

    // S2 search
    assign search0 = slot_valid[0] & slot_packet[0] & ~slot0_released;
    assign search1 = slot_valid[1] & slot_packet[1];

    assign slot_park[0] = search0 & (|hit0);
    assign slot_park[1] = search1 & (|hit1);
    assign alloc0       = search0 & ~(|hit0);
    assign alloc1       = search1 & ~(|hit1);
    assign refresh0     = slot_valid[0] & slot0_released;

    assign slot_append[0] = |(hit0 & parked);
    assign slot_append[1] = |(hit1 & parked);

    // Write-back search
    assign merge_hit[0] = merge_valid[0] & (|match0);
    assign merge_hit[1] = merge_valid[1] & (|match1);

    // Free entries for the two allocations, lowest for slot 0 and highest for
    // slot 1, so that two allocations in one cycle never take the same entry
    integer i;
    integer j;
    reg     seen_low;
    reg     seen_high;
    reg     seen_pick;

    always @(*) begin
        seen_low  = 1'b0;
        seen_high = 1'b0;
        seen_pick = 1'b0;
        for (i = 0; i < MID_CHAIN; i = i + 1) begin
            lowest_free[i]                 = ~valid[i] & ~seen_low;
            seen_low                       = seen_low | ~valid[i];
            highest_free[MID_CHAIN-1-i]    = ~valid[MID_CHAIN-1-i] & ~seen_high;
            seen_high                      = seen_high | ~valid[MID_CHAIN-1-i];
            pick[i]                        = pending[i] & ~cand_valid & ~seen_pick;
            seen_pick                      = seen_pick | pending[i];
        end
    end

    // Multiplexers for the slots, the merges and the candidate
    reg [5:0]            cand_tail;
    reg [5:0]            pick_head;
    reg [ENTRY_BITS-1:0] pick_entry;

    always @(*) begin
        slot0_tail  = 6'd0;
        slot1_tail  = 6'd0;
        merge0_copy = 100'd0;
        merge1_copy = 100'd0;
        cand_tail   = 6'd0;
        pick_head   = 6'd0;
        pick_entry  = {ENTRY_BITS{1'b0}};
        for (j = 0; j < MID_CHAIN; j = j + 1) begin
            slot0_tail  = slot0_tail  | ({6{hit0[j]}}     & tails[j*6 +: 6]);
            slot1_tail  = slot1_tail  | ({6{hit1[j]}}     & tails[j*6 +: 6]);
            merge0_copy = merge0_copy | ({100{match0[j]}} & copies[j*100 +: 100]);
            merge1_copy = merge1_copy | ({100{match1[j]}} & copies[j*100 +: 100]);
            cand_tail   = cand_tail   | ({6{cand_entry == j[ENTRY_BITS-1:0]}} & tails[j*6 +: 6]);
            pick_head   = pick_head   | ({6{pick[j]}}     & heads[j*6 +: 6]);
            pick_entry  = pick_entry  | ({ENTRY_BITS{pick[j]}} & j[ENTRY_BITS-1:0]);
        end
    end

    assign cand_last = (cand_record == cand_tail);

    // Release candidate. The park store registers the written flag of the
    // candidate's record, so a new candidate waits one cycle for it.
    assign cand_ready = cand_valid & ~cand_fresh;

    // cand_record keeps its reset, because the park store reads the written
    // flag at cand_record every cycle, candidate or not
    always @(posedge clk) begin
        if (!reset_n) begin
            cand_valid  <= 1'b0;
            cand_fresh  <= 1'b0;
            cand_record <= 6'd0;
        end else begin
            cand_fresh <= |pick;
            if (|pick) begin
                cand_valid  <= 1'b1;
                cand_record <= pick_head;
            end else if (fetch) begin
                cand_valid  <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (|pick) begin
            cand_entry <= pick_entry;
        end
    end

    // Free entries not yet reserved by a lookup in flight
    assign returned[0]      = slot_park[0];
    assign returned[1]      = slot_park[1];
    assign released_free[0] = merge_valid[0] & (|(match0 & freed));
    assign released_free[1] = merge_valid[1] & (|(match1 & freed));

    always @(posedge clk) begin
        if (!reset_n) begin
            available <= MID_CHAIN[COUNT_BITS-1:0];
        end else begin
            available <= available - {{(COUNT_BITS-2){1'b0}}, entry_reserve}
                                   + {{(COUNT_BITS-1){1'b0}}, returned[0]}
                                   + {{(COUNT_BITS-1){1'b0}}, returned[1]}
                                   + {{(COUNT_BITS-1){1'b0}}, released_free[0]}
                                   + {{(COUNT_BITS-1){1'b0}}, released_free[1]};
        end
    end

    assign entry_ge1 = (available != {COUNT_BITS{1'b0}});
    assign entry_ge2 = (available > {{(COUNT_BITS-1){1'b0}}, 1'b1});

    // Entries
    genvar k;
    generate
        for (k = 0; k < MID_CHAIN; k = k + 1) begin : g_entry
            reg         entry_valid;
            reg         entry_parked;
            reg         entry_pending;
            reg  [9:0]  index;
            reg  [99:0] copy;
            reg  [5:0]  head;
            reg  [5:0]  tail;
            wire        copy_clk;
            wire        list_clk;
            wire        take0;
            wire        take1;
            wire        merge;
            wire        popped;
            wire        emptied;
            wire [5:0]  park_record;

            assign hit0[k]   = entry_valid & (index == slot0_index);
            assign hit1[k]   = entry_valid & (index == slot1_index);
            assign match0[k] = entry_valid & (index == merge0_index);
            assign match1[k] = entry_valid & (index == merge1_index);

            assign take0       = (alloc0 & lowest_free[k]) | (refresh0 & (slot0_entry == k));
            assign take1       = alloc1 & highest_free[k];
            assign park_now[k] = (slot_park[0] & hit0[k]) | (slot_park[1] & hit1[k]);
            assign park_record = (slot_park[0] & hit0[k]) ? record0 : record1;
            assign merge       = (merge_valid[0] & match0[k]) | (merge_valid[1] & match1[k]);
            assign freed[k]    = ~entry_parked & ~park_now[k];
            assign popped      = fetch & (cand_entry == k);
            assign emptied     = popped & cand_last;

            always @(posedge clk) begin
                if (!reset_n) begin
                    entry_valid   <= 1'b0;
                    entry_parked  <= 1'b0;
                    entry_pending <= 1'b0;
                end else begin
                    entry_valid   <= take0 | take1 | (entry_valid & ~(merge & freed[k]));
                    entry_parked  <= (entry_parked & ~emptied) | park_now[k];
                    entry_pending <= (entry_pending & ~pick[k]) | (merge & ~freed[k]);
                end
            end

            clock_gate u_copy_gate (
                .clk         (clk),
                .enable      (take0 | take1 | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (copy_clk)
            );

            always @(posedge copy_clk) begin
                if (take0) begin
                    index <= slot0_index;
                    copy  <= slot0_copy;
                end else begin
                    index <= slot1_index;
                    copy  <= slot1_copy;
                end
            end

            // A park into an empty list, or into one that the fetch of this
            // cycle empties, starts the list again
            clock_gate u_list_gate (
                .clk         (clk),
                .enable      (park_now[k] | popped | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (list_clk)
            );

            always @(posedge list_clk) begin
                if (!reset_n) begin
                    head <= 6'd0;
                    tail <= 6'd0;
                end else begin
                    if (park_now[k] & (~entry_parked | emptied)) begin
                        head <= park_record;
                    end else if (popped) begin
                        head <= fetch_next;
                    end
                    if (park_now[k]) begin
                        tail <= park_record;
                    end
                end
            end

            assign valid[k]              = entry_valid;
            assign parked[k]             = entry_parked;
            assign pending[k]            = entry_pending;
            assign copies[k*100 +: 100]  = copy;
            assign heads[k*6 +: 6]       = head;
            assign tails[k*6 +: 6]       = tail;
        end
    endgenerate

endmodule
