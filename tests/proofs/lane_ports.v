// Dispatch lane 1 at its ports, for the proofs of scripts/mutant_proofs.py

module lane_ports (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           scrubbing,
    input  wire           tc_valid,
    output wire           tc_ready,
    input  wire [175:0]   tc_data,
    output wire           tail_accepted,
    input  wire           result_valid,
    input  wire [163:0]   result_word,
    output wire           result_take,
    input  wire           response_valid,
    input  wire [11:0]    response_flow_id,
    input  wire [23:0]    response_reference,
    input  wire [8:0]     response_index,
    input  wire [127:0]   response_data,
    input  wire [3:0]     response_engine,
    input  wire [1:0]     response_status,
    input  wire           response_table_read,
    output wire           response_taken,
    output wire           response_sent,
    output wire           table_read,
    output wire [8:0]     table_index,
    output wire           table_bank,
    input  wire           table_busy,
    input  wire [63:0]    table_entry,
    output wire           credit_request,
    output wire [15:0]    credit_mask,
    input  wire           credit_found,
    input  wire [3:0]     credit_engine,
    output wire           dsp_valid,
    output wire [199:0]   dsp_data
);

    wire [199:0] word;

    dispatch_lane #(.LANE(1)) u_dispatch_lane1 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scrubbing           (scrubbing),
        .tc_valid            (tc_valid),
        .tc_ready            (tc_ready),
        .tc_data             (tc_data),
        .tail_accepted       (tail_accepted),
        .result_valid        (result_valid),
        .result_word         (result_word),
        .result_take         (result_take),
        .response_valid      (response_valid),
        .response_flow_id    (response_flow_id),
        .response_reference  (response_reference),
        .response_index      (response_index),
        .response_data       (response_data),
        .response_engine     (response_engine),
        .response_status     (response_status),
        .response_table_read (response_table_read),
        .response_taken      (response_taken),
        .response_sent       (response_sent),
        .table_read          (table_read),
        .table_index         (table_index),
        .table_bank          (table_bank),
        .table_busy          (table_busy),
        .table_entry         (table_entry),
        .credit_request      (credit_request),
        .credit_mask         (credit_mask),
        .credit_found        (credit_found),
        .credit_engine       (credit_engine),
        .dsp_valid           (dsp_valid),
        .dsp_data            (word)
    );

    // The dispatch word is defined only while its valid is high
    assign dsp_data = dsp_valid ? word : 200'd0;

endmodule

module lane_ports_raw (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           scan_en,
    input  wire           scrubbing,
    input  wire           tc_valid,
    output wire           tc_ready,
    input  wire [175:0]   tc_data,
    output wire           tail_accepted,
    input  wire           result_valid,
    input  wire [163:0]   result_word,
    output wire           result_take,
    input  wire           response_valid,
    input  wire [11:0]    response_flow_id,
    input  wire [23:0]    response_reference,
    input  wire [8:0]     response_index,
    input  wire [127:0]   response_data,
    input  wire [3:0]     response_engine,
    input  wire [1:0]     response_status,
    input  wire           response_table_read,
    output wire           response_taken,
    output wire           response_sent,
    output wire           table_read,
    output wire [8:0]     table_index,
    output wire           table_bank,
    input  wire           table_busy,
    input  wire [63:0]    table_entry,
    output wire           credit_request,
    output wire [15:0]    credit_mask,
    input  wire           credit_found,
    input  wire [3:0]     credit_engine,
    output wire           dsp_valid,
    output wire [199:0]   dsp_data
);

    wire [199:0] word;

    dispatch_lane #(.LANE(1)) u_dispatch_lane1 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scrubbing           (scrubbing),
        .tc_valid            (tc_valid),
        .tc_ready            (tc_ready),
        .tc_data             (tc_data),
        .tail_accepted       (tail_accepted),
        .result_valid        (result_valid),
        .result_word         (result_word),
        .result_take         (result_take),
        .response_valid      (response_valid),
        .response_flow_id    (response_flow_id),
        .response_reference  (response_reference),
        .response_index      (response_index),
        .response_data       (response_data),
        .response_engine     (response_engine),
        .response_status     (response_status),
        .response_table_read (response_table_read),
        .response_taken      (response_taken),
        .response_sent       (response_sent),
        .table_read          (table_read),
        .table_index         (table_index),
        .table_bank          (table_bank),
        .table_busy          (table_busy),
        .table_entry         (table_entry),
        .credit_request      (credit_request),
        .credit_mask         (credit_mask),
        .credit_found        (credit_found),
        .credit_engine       (credit_engine),
        .dsp_valid           (dsp_valid),
        .dsp_data            (word)
    );

    assign dsp_data = word;

endmodule
