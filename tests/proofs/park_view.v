// The shard's park store at its ports, for the proofs of
// scripts/mutant_proofs.py. With MASKED = 1 each slot's tail reaches the
// store only while the slot parks and appends to a list, and is zero
// otherwise; with MASKED = 0 it reaches it in every cycle.
module park_view #(
    parameter MASKED = 0
) (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire [1:0]   park,
    input  wire [1:0]   append,
    input  wire [5:0]   tail0,
    input  wire [5:0]   tail1,
    input  wire [91:0]  park0_data,
    input  wire [91:0]  park1_data,
    output wire [5:0]   record0,
    output wire [5:0]   record1,
    input  wire [1:0]   packet_reserve,
    input  wire [1:0]   packet_return,
    output wire         record_ge1,
    output wire         record_ge2,
    output wire         queue_ge1,
    output wire         queue_ge2,
    input  wire         fetch,
    input  wire [5:0]   fetch_record,
    input  wire [4:0]   fetch_entry,
    output wire         fetch_written,
    output wire         fetch_free,
    output wire [5:0]   fetch_next,
    input  wire         release_take,
    output wire         release_valid,
    output wire [4:0]   release_entry,
    output wire [91:0]  release_data
);

    wire [1:0] read;

    assign read = (MASKED == 0) ? 2'b11 : (park & append);

    park_store #(
        .ENTRY_BITS (5)
    ) u_park (
        .clk            (clk),
        .reset_n        (reset_n),
        .scan_en        (scan_en),
        .park           (park),
        .append         (append),
        .tail0          (tail0 & {6{read[0]}}),
        .tail1          (tail1 & {6{read[1]}}),
        .park0_data     (park0_data),
        .park1_data     (park1_data),
        .record0        (record0),
        .record1        (record1),
        .packet_reserve (packet_reserve),
        .packet_return  (packet_return),
        .record_ge1     (record_ge1),
        .record_ge2     (record_ge2),
        .queue_ge1      (queue_ge1),
        .queue_ge2      (queue_ge2),
        .fetch          (fetch),
        .fetch_record   (fetch_record),
        .fetch_entry    (fetch_entry),
        .fetch_written  (fetch_written),
        .fetch_free     (fetch_free),
        .fetch_next     (fetch_next),
        .release_take   (release_take),
        .release_valid  (release_valid),
        .release_entry  (release_entry),
        .release_data   (release_data)
    );

endmodule
