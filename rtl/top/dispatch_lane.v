// Tail-call register, lane register and dispatch register of one dispatch lane
//
// The lane register takes a tail-call first, then a configuration response
// (lane 0), then a result, whenever it is empty or its word is dispatched.
// The table macro latches the new word's program index at the same edge, and
// the word is dispatched at the next edge if an engine with a credit is found.
// A word that finds none stays and reads the same row again every cycle,
// because the macro does not hold its output. A cycle in which the
// configuration controller writes the table is not a read, so a word loaded
// then waits one cycle more.
module dispatch_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ready_rst_n,
    input  wire         scan_en,
    input  wire         scrubbing,

    input  wire         tc_valid,
    output reg          tc_ready,
    input  wire [175:0] tc_data,
    output wire         tail_accepted,

    input  wire         result_valid,
    input  wire [163:0] result_word,
    output wire         result_take,

    input  wire         response_valid,
    input  wire [11:0]  response_flow_id,
    input  wire [23:0]  response_reference,
    input  wire [8:0]   response_index,
    input  wire [127:0] response_data,
    input  wire [3:0]   response_engine,
    input  wire [1:0]   response_status,
    input  wire         response_table_read,
    output wire         response_taken,
    output wire         response_sent,

    output wire         table_read,
    output wire [8:0]   table_index,
    output wire         table_bank,
    input  wire         table_busy,
    input  wire [63:0]  table_entry,

    output wire         credit_request,
    output wire [15:0]  credit_mask,
    input  wire         credit_found,
    input  wire [3:0]   credit_engine,

    output reg          dsp_valid,
    output wire [199:0] dsp_data
);

    // Tail-call register: program index, reference, flow id, context
    reg         tail_valid;
    reg [172:0] tail_word;

    // Lane register
    reg         lane_valid;
    reg         lane_read;
    reg         lane_tail;
    wire        lane_response;
    reg [11:0]  lane_flow_id;
    reg [23:0]  lane_reference;
    reg [8:0]   lane_index;
    reg [127:0] lane_context;

    // Lane arbitration
    wire go = credit_found;
    wire open = !lane_valid | go;
    wire take_tail = open & tail_valid;
    wire load = open & (tail_valid | response_valid | result_valid);
    wire lane_valid_next = load | (lane_valid & !go);

    assign response_taken = open & !tail_valid & response_valid;
    assign result_take = open & !tail_valid & !response_valid & result_valid;

    // Source of the next word
    wire [11:0]  source_flow_id = tail_valid ? tail_word[139:128]
                                : response_valid ? response_flow_id : result_word[11:0];
    wire [23:0]  source_reference = tail_valid ? tail_word[163:140]
                                  : response_valid ? response_reference : result_word[35:12];
    wire [8:0]   source_index = tail_valid ? tail_word[172:164]
                              : response_valid ? response_index : result_word[65:57];
    wire [127:0] source_context = tail_valid ? tail_word[127:0]
                                : response_valid ? response_data : result_word[163:36];

    // Table read
    assign table_read = lane_valid_next & !table_busy;
    assign table_index = load ? source_index : lane_index;
    assign table_bank = lane_index[8];

    // Tail-call link
    assign tail_accepted = tc_valid & tc_ready;

    wire tail_valid_next = tail_accepted | (tail_valid & !take_tail);

    always @(posedge clk) begin
        if (!rst_n) begin
            tail_valid <= 1'b0;
            lane_valid <= 1'b0;
            lane_read <= 1'b0;
            dsp_valid <= 1'b0;
        end else begin
            tail_valid <= tail_valid_next;
            lane_valid <= lane_valid_next;
            lane_read <= !table_busy;
            dsp_valid <= go;
        end
    end

    // The ready's reset comes one edge ahead of the block's, so the port takes
    // nothing in the first cycle in which the logic behind it is held
    always @(posedge clk) begin
        if (!ready_rst_n) begin
            tc_ready <= 1'b0;
        end else begin
            tc_ready <= !scrubbing & !(tail_valid_next & lane_valid_next);
        end
    end

    wire tail_clk;

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_accepted | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        tail_word <= tc_data[172:0];
    end

    // Lane register
    wire lane_clk;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    always @(posedge lane_clk) begin
        lane_tail <= tail_valid;
        lane_flow_id <= source_flow_id;
        lane_reference <= source_reference;
        lane_index <= source_index;
        lane_context <= source_context;
    end

    // Engine choice. A response goes to the engine named in its command.
    assign credit_request = lane_valid & lane_read;
    assign credit_mask = lane_response ? (16'd1 << response_engine) : table_entry[36:21];

    // Dispatch register
    wire        dispatch_clk;
    reg  [197:0] dispatch_body;
    reg          dispatch_tail;
    wire         dispatch_response;
    wire [20:0]  code_address = lane_response ? {19'd0, response_status} : table_entry[20:0];
    wire [127:0] dispatch_context = (lane_response & response_table_read) ? {64'd0, table_entry} : lane_context;

    clock_gate u_dispatch_gate (
        .clk         (clk),
        .enable      (go | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (dispatch_clk)
    );

    always @(posedge dispatch_clk) begin
        dispatch_body <= {dispatch_context, code_address, lane_index, lane_reference, lane_flow_id, credit_engine};
        dispatch_tail <= lane_tail;
    end

    assign dsp_data = {dispatch_body, dispatch_response, dispatch_tail};
    assign response_sent = dsp_valid & dispatch_response;

    // Responses only exist on lane 0
    generate
        if (LANE == 0) begin : responses
            reg lane_is_response;
            reg dispatch_is_response;

            always @(posedge lane_clk) begin
                lane_is_response <= !tail_valid & response_valid;
            end

            always @(posedge dispatch_clk) begin
                dispatch_is_response <= lane_is_response;
            end

            assign lane_response = lane_is_response;
            assign dispatch_response = dispatch_is_response;
        end else begin : no_responses
            assign lane_response = 1'b0;
            assign dispatch_response = 1'b0;
        end
    endgenerate

endmodule
