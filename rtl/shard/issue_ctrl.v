// S0 issue: bank arbitration and reservations, and the S0 register.
// Up to two operations go each cycle, one per bank. A released record goes
// first, then the lane whose turn it is, then the other lane. An operation goes
// only with a result slot reserved, and a packet also with a chain entry, a
// park record and a write-queue place. The turn passes to the other lane in
// the cycle after the lane with the turn went while the other lane's head was
// held, so each lane's head waits only for a bank, a resource or a release,
// never for the other lane alone. The release candidate reserves its result
// slot before its record is fetched.
module issue_ctrl #(
    parameter ENTRY_BITS = 5
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_en,

    input  wire                  release_valid,
    input  wire [ENTRY_BITS-1:0] release_entry,
    input  wire [91:0]           release_data,
    input  wire                  lane0_valid,
    input  wire [93:0]           lane0_data,
    input  wire                  lane1_valid,
    input  wire [93:0]           lane1_data,
    input  wire [3:0]            readable,

    input  wire                  slot_ge1,
    input  wire                  slot_ge2,
    input  wire                  slot_ge3,
    input  wire                  entry_ge1,
    input  wire                  entry_ge2,
    input  wire                  record_ge1,
    input  wire                  record_ge2,
    input  wire                  queue_ge1,
    input  wire                  queue_ge2,

    input  wire                  cand_ready,
    input  wire                  fetch_written,
    input  wire                  fetch_free,
    output wire                  fetch,

    output wire                  release_take,
    output wire                  lane0_pop,
    output wire                  lane1_pop,
    output wire [1:0]            slot_reserve,
    output wire [1:0]            packet_reserve,
    output wire [3:0]            bank_wanted,
    output wire [3:0]            bank_read,
    output wire [4*8-1:0]        bank_row,

    output reg  [1:0]            s0_valid,
    output reg                   s0_released,
    output reg  [ENTRY_BITS-1:0] s0_entry,
    output reg  [93:0]           s0_word0,
    output reg  [93:0]           s0_word1
);

    wire [93:0] release_word;
    wire [1:0]  release_bank;
    wire [1:0]  bank0;
    wire [1:0]  bank1;
    wire        packet0;
    wire        packet1;
    wire        one_slot;
    wire        two_slots;
    wire        one_packet;
    wire        two_packets;
    wire        go_release;
    wire        go0;
    wire        go1;
    wire        slot0_go;
    wire        slot1_go;
    wire [93:0] slot0_word;
    wire [93:0] slot1_word;

    assign release_word = {release_data, 2'b00};
    assign release_bank = release_data[1:0];
    assign bank0        = lane0_data[3:2];
    assign bank1        = lane1_data[3:2];
    assign packet0      = (lane0_data[1:0] == 2'd0);
    assign packet1      = (lane1_data[1:0] == 2'd0);

    // The release candidate takes its result slot first
    assign fetch = cand_ready & fetch_written & fetch_free & slot_ge1;

    assign one_slot    = fetch ? slot_ge2 : slot_ge1;
    assign two_slots   = fetch ? slot_ge3 : slot_ge2;
    assign one_packet  = entry_ge1 & record_ge1 & queue_ge1;
    assign two_packets = entry_ge2 & record_ge2 & queue_ge2;

    // Arbitration
    assign go_release = release_valid & readable[release_bank];

    // Each lane's go, with lane 0 first (a) and with lane 1 first (b)
    wire clear0 = lane0_valid & readable[bank0] & ~(go_release & (bank0 == release_bank));
    wire clear1 = lane1_valid & readable[bank1] & ~(go_release & (bank1 == release_bank));
    wire go0_a;
    wire go1_a;
    wire go0_b;
    wire go1_b;

    assign go0_a = clear0
                 & one_slot
                 & (~packet0 | one_packet);

    assign go1_a = clear1
                 & ~(go0_a & (bank1 == bank0))
                 & ~(go_release & go0_a)
                 & (go0_a ? two_slots : one_slot)
                 & (~packet1 | ((go0_a & packet0) ? two_packets : one_packet));

    assign go1_b = clear1
                 & one_slot
                 & (~packet1 | one_packet);

    assign go0_b = clear0
                 & ~(go1_b & (bank0 == bank1))
                 & ~(go_release & go1_b)
                 & (go1_b ? two_slots : one_slot)
                 & (~packet0 | ((go1_b & packet1) ? two_packets : one_packet));

    reg lane1_first;

    assign go0 = lane1_first ? go0_b : go0_a;
    assign go1 = lane1_first ? go1_b : go1_a;

    // Turn: passes when the lane with it went and the other lane's head was held
    wire pass_turn = lane1_first ? (go1 & lane0_valid & ~go0) : (go0 & lane1_valid & ~go1);

    always @(posedge clk) begin
        if (!reset_n) begin
            lane1_first <= 1'b0;
        end else if (pass_turn) begin
            lane1_first <= ~lane1_first;
        end
    end

    assign release_take = go_release;
    assign lane0_pop    = go0;
    assign lane1_pop    = go1;

    assign slot_reserve   = {1'b0, fetch} + {1'b0, go0} + {1'b0, go1};
    assign packet_reserve = {1'b0, go0 & packet0} + {1'b0, go1 & packet1};

    // Slot 0 carries the release or lane 0, slot 1 lane 0 or lane 1. With a
    // release only one lane goes, in slot 1.
    assign slot0_go   = go_release | go0;
    assign slot1_go   = (go_release & go0) | go1;
    assign slot0_word = go_release ? release_word : lane0_data;
    assign slot1_word = go1 ? lane1_data : lane0_data;

    // Bank addresses
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire slot0_here;
            wire slot1_here;

            assign slot0_here  = slot0_go & (slot0_word[3:2] == b);
            assign slot1_here  = slot1_go & (slot1_word[3:2] == b);
            assign bank_wanted[b] = (release_valid & (release_bank == b))
                                  | (lane0_valid & (bank0 == b))
                                  | (lane1_valid & (bank1 == b));
            assign bank_read[b]   = slot0_here | slot1_here;
            assign bank_row[b*8 +: 8] = slot0_here ? slot0_word[11:4] : slot1_word[11:4];
        end
    endgenerate

    // S0 register
    always @(posedge clk) begin
        if (!reset_n) begin
            s0_valid <= 2'b00;
        end else begin
            s0_valid <= {slot1_go, slot0_go};
        end
    end

    wire slot0_clk;
    wire slot1_clk;

    clock_gate u_slot0_gate (
        .clk         (clk),
        .enable      (slot0_go | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (slot0_clk)
    );

    clock_gate u_slot1_gate (
        .clk         (clk),
        .enable      (slot1_go | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        s0_released <= go_release;
        s0_entry    <= release_entry;
        s0_word0    <= slot0_word;
    end

    always @(posedge slot1_clk) begin
        s0_word1 <= slot1_word;
    end

endmodule
