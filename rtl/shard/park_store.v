// Parked records of the shard, in two 64x64 two-port macros side by side.
// Parks from S2 go through a write queue to the single write port. A lookup
// that may park holds one of PLACES places from issue until it leaves S2
// unparked or its record is written, so the queue needs PLACES - 1 registers
// (see the specification, section Shard pipeline). Each record has a written
// flag that a release waits for. The free map,
// the list pointers and the flags are flip-flops. A fetched record lands in
// the release register, from which it enters S0 ahead of new lookups.
module park_store #(
    parameter ENTRY_BITS  = 5,
    parameter PLACES      = 4,
    parameter QUEUE_DEPTH = 3
) (
    input  wire                  clk,
    input  wire                  reset_n,
    input  wire                  scan_en,

    input  wire [1:0]            park,
    input  wire [1:0]            append,
    input  wire [5:0]            tail0,
    input  wire [5:0]            tail1,
    input  wire [91:0]           park0_data,
    input  wire [91:0]           park1_data,
    output reg  [5:0]            record0,
    output reg  [5:0]            record1,

    input  wire [1:0]            packet_reserve,
    input  wire [1:0]            packet_return,
    output wire                  record_ge1,
    output wire                  record_ge2,
    output wire                  queue_ge1,
    output wire                  queue_ge2,

    input  wire                  fetch,
    input  wire [5:0]            fetch_record,
    input  wire [ENTRY_BITS-1:0] fetch_entry,
    output reg                   fetch_written,
    output wire                  fetch_free,
    output reg  [5:0]            fetch_next,

    input  wire                  release_take,
    output reg                   release_valid,
    output reg  [ENTRY_BITS-1:0] release_entry,
    output reg  [91:0]           release_data
);

    reg  [63:0]       free;
    reg  [63:0]       written;
    reg  [6:0]        record_available;
    localparam COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

    reg  [2:0]        queue_available;
    reg  [COUNT_BITS-1:0] queue_count;
    reg               fetching;
    reg  [ENTRY_BITS-1:0] fetching_entry;
    wire [QUEUE_DEPTH*98-1:0] queue;
    reg  [64*6-1:0]   next_pointers;
    wire              queue_write;
    wire [5:0]        queue_record;
    wire [2:0]        base;
    wire [2:0]        second;
    wire [QUEUE_DEPTH-1:0] take_next;
    wire [QUEUE_DEPTH-1:0] take_park0;
    wire [QUEUE_DEPTH-1:0] take_park1;
    wire [127:0]      read_data;

    // Free records for the two slots, lowest for slot 0 and highest for slot 1
    integer i;
    integer j;
    integer n;
    integer m;
    reg     seen_low;
    reg     seen_high;

    always @(*) begin
        seen_low  = 1'b0;
        seen_high = 1'b0;
        record0   = 6'd0;
        record1   = 6'd0;
        for (i = 0; i < 64; i = i + 1) begin
            if (free[i] & ~seen_low) begin
                record0 = i[5:0];
            end
            seen_low = seen_low | free[i];
            if (free[63-i] & ~seen_high) begin
                record1 = 6'd63 - i[5:0];
            end
            seen_high = seen_high | free[63-i];
        end
    end

    // Record and queue places not yet reserved by a lookup in flight
    assign record_ge1 = (record_available != 7'd0);
    assign record_ge2 = (record_available > 7'd1);
    assign queue_ge1  = (queue_available != 3'd0);
    assign queue_ge2  = (queue_available > 3'd1);

    always @(posedge clk) begin
        if (!reset_n) begin
            record_available <= 7'd64;
            queue_available  <= PLACES;
        end else begin
            record_available <= record_available - {5'd0, packet_reserve}
                                                 + {6'd0, packet_return[0]}
                                                 + {6'd0, packet_return[1]}
                                                 + {6'd0, fetch};
            queue_available  <= queue_available - {1'b0, packet_reserve}
                                                + {2'd0, packet_return[0]}
                                                + {2'd0, packet_return[1]}
                                                + {2'd0, queue_write};
        end
    end

    // Free map and written flags
    always @(posedge clk) begin
        if (!reset_n) begin
            free    <= {64{1'b1}};
            written <= 64'd0;
        end else begin
            for (j = 0; j < 64; j = j + 1) begin
                if (fetch & (fetch_record == j[5:0])) begin
                    free[j]    <= 1'b1;
                    written[j] <= 1'b0;
                end else begin
                    if ((park[0] & (record0 == j[5:0])) | (park[1] & (record1 == j[5:0]))) begin
                        free[j] <= 1'b0;
                    end
                    if (queue_write & (queue_record == j[5:0])) begin
                        written[j] <= 1'b1;
                    end
                end
            end
        end
    end

    // The flag only rises while its record is the candidate, so a copy that
    // is a cycle late is safe
    always @(posedge clk) begin
        if (!reset_n) begin
            fetch_written <= 1'b0;
        end else begin
            fetch_written <= written[fetch_record] & ~fetch;
        end
    end

    // Next pointers, written when a park appends to a list
    always @(posedge clk) begin
        if (!reset_n) begin
            next_pointers <= {64*6{1'b0}};
        end else begin
            for (n = 0; n < 64; n = n + 1) begin
                if (park[0] & append[0] & (tail0 == n[5:0])) begin
                    next_pointers[n*6 +: 6] <= record0;
                end else if (park[1] & append[1] & (tail1 == n[5:0])) begin
                    next_pointers[n*6 +: 6] <= record1;
                end
            end
        end
    end

    always @(*) begin
        fetch_next = 6'd0;
        for (m = 0; m < 64; m = m + 1) begin
            if (fetch_record == m[5:0]) begin
                fetch_next = next_pointers[m*6 +: 6];
            end
        end
    end

    // Write queue, head in a fixed register
    assign queue_write  = (queue_count != 0);
    assign queue_record = queue[5:0];
    assign base         = {{(3-COUNT_BITS){1'b0}}, queue_count} - {2'd0, queue_write};
    assign second       = base + {2'd0, park[0]};

    always @(posedge clk) begin
        if (!reset_n) begin
            queue_count <= {COUNT_BITS{1'b0}};
        end else begin
            queue_count <= second[COUNT_BITS-1:0] + {{(COUNT_BITS-1){1'b0}}, park[1]};
        end
    end

    genvar k;
    generate
        for (k = 0; k < QUEUE_DEPTH; k = k + 1) begin : g_queue
            wire       gated_clk;
            reg [97:0] data;

            if (k < QUEUE_DEPTH - 1) begin : g_shift
                assign take_next[k] = queue_write & (queue_count > k + 1);
            end else begin : g_last
                assign take_next[k] = 1'b0;
            end

            assign take_park0[k] = park[0] & (base == k);
            assign take_park1[k] = park[1] & (second == k);

            clock_gate u_gate (
                .clk         (clk),
                .enable      (take_next[k] | take_park0[k] | take_park1[k] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            if (k < QUEUE_DEPTH - 1) begin : g_data_shift
                always @(posedge gated_clk) begin
                    if (take_park0[k]) begin
                        data <= {park0_data, record0};
                    end else if (take_park1[k]) begin
                        data <= {park1_data, record1};
                    end else begin
                        data <= queue[(k+1)*98 +: 98];
                    end
                end
            end else begin : g_data_last
                always @(posedge gated_clk) begin
                    if (take_park0[k]) begin
                        data <= {park0_data, record0};
                    end else begin
                        data <= {park1_data, record1};
                    end
                end
            end

            assign queue[k*98 +: 98] = data;
        end
    endgenerate

    // Record macros, low and high halves of each record
    park_bank u_bank_low (
        .clk        (clk),
        .read       (fetch),
        .read_row   (fetch_record),
        .read_data  (read_data[63:0]),
        .write      (queue_write),
        .write_row  (queue_record),
        .write_data (queue[69:6])
    );

    park_bank u_bank_high (
        .clk        (clk),
        .read       (fetch),
        .read_row   (fetch_record),
        .read_data  (read_data[127:64]),
        .write      (queue_write),
        .write_row  (queue_record),
        .write_data ({36'd0, queue[97:70]})
    );

    // Release register
    assign fetch_free = ~release_valid & ~fetching;

    always @(posedge clk) begin
        if (!reset_n) begin
            fetching      <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            fetching      <= fetch;
            release_valid <= fetching | (release_valid & ~release_take);
        end
    end

    always @(posedge clk) begin
        fetching_entry <= fetch_entry;
    end

    wire release_clk;

    clock_gate u_release_gate (
        .clk         (clk),
        .enable      (fetching | ~reset_n),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
    );

    always @(posedge release_clk) begin
        release_entry <= fetching_entry;
        release_data  <= read_data[91:0];
    end

endmodule
