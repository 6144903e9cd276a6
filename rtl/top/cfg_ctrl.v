// Configuration commands, the program-table scrub and the table write port
//
// One command is held from its acceptance at stage 2 of lane 0 until its
// response has left on dispatch lane 0. Table writes use one cycle of both
// lanes' table ports. Top counter values are taken at acceptance. Context and
// shard counter reads go to the shard as lookups on lane 0's bus, and the
// shard's read response lands in the data register. After reset the scrub
// writes the reset entry to every row of both lanes' tables.
module cfg_ctrl (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         command_valid,
    output wire         command_ready,
    input  wire [83:0]  command,
    input  wire [23:0]  command_reference,
    output wire         active_next,

    output wire [2:0]   counter_select,
    input  wire [31:0]  counter_value,

    output wire         lookup_valid,
    input  wire         lookup_ready,
    output wire [1:0]   lookup_shard,
    output wire [93:0]  lookup_word,
    input  wire         read_valid,
    input  wire [127:0] read_data,

    output reg          scrubbing,
    output wire [1:0]   table_write_bank,
    output wire [7:0]   table_write_row,
    output wire [63:0]  table_write_entry,

    output wire         response_valid,
    input  wire         response_taken,
    input  wire         response_sent,
    output wire [11:0]  response_flow_id,
    output wire [23:0]  response_reference,
    output wire [8:0]   response_index,
    output wire [127:0] response_data,
    output wire [3:0]   response_engine,
    output wire [1:0]   response_status,
    output wire         response_table_read
);

    // Code address 0, all sixteen engines allowed
    localparam [63:0] RESET_ENTRY = 64'h0000_001F_FFE0_0000;

    localparam [1:0] STATUS_DONE = 2'd0;
    localparam [1:0] STATUS_REFUSED = 2'd1;
    localparam [1:0] STATUS_UNKNOWN = 2'd2;

    // Command decode
    wire [3:0]  opcode = command[3:0];
    wire [11:0] argument = command[19:8];
    wire [63:0] entry = command[83:20];
    wire [7:0]  counter = argument[7:0];

    wire is_write = (opcode == 4'd1);
    wire is_read = (opcode == 4'd2);
    wire is_count = (opcode == 4'd3);
    wire is_context = (opcode == 4'd4);

    // Top counters are 0 to 7, shard s counters 16+8s to 16+8s+5
    wire top_counter = (counter[7:3] == 5'd0);
    wire shard_counter = (counter[7:6] == 2'd0) & (counter[5:3] >= 3'd2) & (counter[5:3] <= 3'd5)
                       & (counter[2:0] <= 3'd5);

    wire refused = is_write & (entry[36:21] == 16'd0);
    wire known = is_write | is_read | is_context | (is_count & (top_counter | shard_counter));
    wire needs_write = is_write & !refused;
    wire needs_lookup = is_context | (is_count & shard_counter);

    wire [1:0] status_next = refused ? STATUS_REFUSED : (known ? STATUS_DONE : STATUS_UNKNOWN);

    wire [127:0] data_next = needs_write ? {64'd0, entry}
                           : (is_count & top_counter) ? {96'd0, counter_value}
                           : 128'd0;

    assign counter_select = counter[2:0];

    // Command state
    reg busy;
    reg write_pending;
    reg lookup_pending;
    reg read_pending;
    reg response_pending;

    wire accept = command_valid & !busy;
    wire busy_next = accept | (busy & !response_sent);
    wire read_done = read_pending & read_valid;

    assign command_ready = !busy;
    assign active_next = busy_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            write_pending <= 1'b0;
            lookup_pending <= 1'b0;
            read_pending <= 1'b0;
            response_pending <= 1'b0;
        end else begin
            busy <= busy_next;
            write_pending <= accept & needs_write;
            lookup_pending <= accept ? needs_lookup : (lookup_pending & !lookup_ready);
            read_pending <= (lookup_pending & lookup_ready) | (read_pending & !read_valid);
            response_pending <= (accept & !needs_write & !needs_lookup) | write_pending | read_done
                              | (response_pending & !response_taken);
        end
    end

    // Command register
    wire command_clk;
    reg  [1:0]  status;
    reg  [3:0]  engine;
    reg  [11:0] held_argument;
    reg  [23:0] reference;
    reg         table_command;
    reg         table_read;
    reg         context_read;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (accept | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        status <= status_next;
        engine <= command[7:4];
        held_argument <= argument;
        reference <= command_reference;
        table_command <= is_write | is_read;
        table_read <= is_read;
        context_read <= is_context;
    end

    // Data register: the entry written, a counter, or a shard's read response
    wire    data_clk;
    reg [127:0] data;

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (accept | read_done | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk) begin
        if (accept) begin
            data <= data_next;
        end else begin
            data <= read_data;
        end
    end

    // Shard reads: operation 1 reads a context, operation 2 a counter
    wire [1:0] counter_shard = held_argument[4:3] - 2'd2;

    assign lookup_valid = lookup_pending;
    assign lookup_shard = context_read ? held_argument[1:0] : counter_shard;
    assign lookup_word = context_read
                       ? {38'd0, reference, 20'd0, held_argument[11:2], 2'd1}
                       : {38'd0, reference, 17'd0, held_argument[2:0], 10'd0, 2'd2};

    // Response
    assign response_valid = response_pending;
    assign response_flow_id = context_read ? held_argument : 12'd0;
    assign response_reference = reference;
    assign response_index = table_command ? held_argument[8:0] : 9'd0;
    assign response_data = data;
    assign response_engine = engine;
    assign response_status = status;
    assign response_table_read = table_read;

    // Scrub
    wire      scrub_clk;
    reg [7:0] scrub_row;

    clock_gate u_scrub_gate (
        .clk         (clk),
        .enable      (scrubbing | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (scrub_clk)
    );

    always @(posedge scrub_clk) begin
        if (!rst_n) begin
            scrubbing <= 1'b1;
            scrub_row <= 8'd0;
        end else begin
            scrubbing <= (scrub_row != 8'd255);
            scrub_row <= scrub_row + 8'd1;
        end
    end

    // Table write port, shared by the scrub and table writes
    assign table_write_bank = {scrubbing | (write_pending & held_argument[8]),
                               scrubbing | (write_pending & !held_argument[8])};
    assign table_write_row = scrubbing ? scrub_row : held_argument[7:0];
    assign table_write_entry = scrubbing ? RESET_ENTRY : data[63:0];

endmodule
