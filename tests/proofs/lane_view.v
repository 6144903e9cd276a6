// Lane 1's dispatch lane and engine choice with the table word as an input,
// for the proofs of scripts/mutant_proofs.py. With MASKED = 1 the word is
// zero in every cycle that does not follow a read of it.
module lane_view #(
    parameter MASKED = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         scrubbing,
    input  wire [15:0]  dsp_crd,
    input  wire         request0,
    input  wire [15:0]  mask0,
    output wire         found0,
    output wire [3:0]   engine0,
    input  wire [1:0]   write_bank,
    input  wire [7:0]   write_row,
    input  wire [63:0]  write_entry,
    input  wire [63:0]  table_data,
    input  wire         tc_valid,
    output wire         tc_ready,
    input  wire [175:0] tc_data,
    output wire         tail_accepted,
    input  wire         result_valid,
    input  wire [163:0] result_word,
    output wire         result_take,
    output wire         dsp_valid,
    output wire [199:0] dsp_data
);

    wire        table_read;
    wire [8:0]  table_index;
    wire        table_bank;
    wire [63:0] table_entry;
    wire        credit_request;
    wire [15:0] credit_mask;
    wire        credit_found;
    wire [3:0]  credit_engine;

    wire [199:0] word;
    reg          was_read;
    reg          index_bank;

    // A table word is defined in the cycle after a read of its bank, in which
    // read_bank names that bank
    always @(posedge clk) begin
        was_read   <= table_read & ~write_bank[table_index[8]];
        index_bank <= table_index[8];
    end

    assign table_entry = (MASKED == 0 || (was_read && table_bank == index_bank)) ? table_data : 64'd0;

    engine_credit u_engine_credit (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .scrubbing (scrubbing), .dsp_crd (dsp_crd),
        .request0 (request0), .mask0 (mask0), .found0 (found0), .engine0 (engine0),
        .request1 (credit_request), .mask1 (credit_mask), .found1 (credit_found), .engine1 (credit_engine)
    );

    dispatch_lane #(.LANE(1)) u_dispatch_lane1 (
        .clk (clk), .rst_n (rst_n), .ready_rst_n (rst_n), .scan_en (scan_en), .scrubbing (scrubbing),
        .tc_valid (tc_valid), .tc_ready (tc_ready), .tc_data (tc_data), .tail_accepted (tail_accepted),
        .result_valid (result_valid), .result_word (result_word), .result_take (result_take),
        .response_valid (1'b0), .response_flow_id (12'd0), .response_reference (24'd0),
        .response_index (9'd0), .response_data (128'd0), .response_engine (4'd0),
        .response_status (2'd0), .response_table_read (1'b0), .response_taken (), .response_sent (),
        .table_read (table_read), .table_index (table_index), .table_bank (table_bank),
        .table_busy (|write_bank), .table_entry (table_entry),
        .credit_request (credit_request), .credit_mask (credit_mask), .credit_found (credit_found),
        .credit_engine (credit_engine), .dsp_valid (dsp_valid), .dsp_data (word)
    );

    assign dsp_data = dsp_valid ? word : 200'd0;

endmodule
