// Shard decode and the broadcast lookup bus of one lane
//
// The lookup bus register drives the bus, and a spare register behind it
// takes one word while the target shard is not ready. The stages upstream
// move whenever the spare is empty, so a stream flows at one word a cycle
// with a registered ingress ready, and only the two registers here wait on
// the shards' readies. Configuration reads of lane 0 go ahead of packets.
module steer #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        packet_valid,
    output wire        packet_ready,
    input  wire [31:0] crc,
    input  wire [23:0] reference,
    input  wire [13:0] length,
    input  wire [23:0] timestamp,

    input  wire        command_valid,
    output wire        command_ready,
    input  wire [1:0]  command_shard,
    input  wire [93:0] command_word,
    input  wire        command_active_next,

    output wire        blocked_next,

    output reg  [3:0]  lk_valid,
    input  wire [3:0]  lk_ready,
    output wire [93:0] lk_data
);

    reg        spare_valid;
    reg [1:0]  spare_shard;
    reg [93:2] spare_word;
    reg [93:2] head_word;

    // Arrivals
    assign command_ready = !spare_valid;
    assign packet_ready = !spare_valid & !command_valid;

    wire        arrive = (command_valid | packet_valid) & !spare_valid;
    wire [1:0]  arrive_shard = command_valid ? command_shard : crc[1:0];
    wire [93:0] arrive_word = command_valid ? command_word
                            : {timestamp, length, reference, crc[31:12], crc[11:2], 2'd0};

    // Bus handshake, kept shallow behind the shards' readies
    wire drain = |(lk_valid & lk_ready);
    wire head_open = !(|lk_valid) | drain;
    wire load_head = head_open & (spare_valid | arrive);
    wire load_spare = arrive & !head_open;
    wire spare_valid_next = (spare_valid | arrive) & !head_open;

    wire [1:0] head_shard = spare_valid ? spare_shard : arrive_shard;
    wire [3:0] valid_next = load_head ? (4'd1 << head_shard) : (drain ? 4'd0 : lk_valid);

    // A pending configuration read holds packets back, so count it as full
    assign blocked_next = spare_valid_next | command_active_next;

    always @(posedge clk) begin
        if (!rst_n) begin
            lk_valid <= 4'd0;
            spare_valid <= 1'b0;
        end else begin
            lk_valid <= valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    // Lookup bus register
    wire head_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load_head | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk) begin
        head_word <= spare_valid ? spare_word : arrive_word[93:2];
    end

    // Spare register
    wire spare_clk;

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (load_spare | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_shard <= arrive_shard;
        spare_word <= arrive_word[93:2];
    end

    // Operation bits: packets are 0, so only lane 0 has them
    generate
        if (LANE == 0) begin : operations
            reg [1:0] head_operation;
            reg [1:0] spare_operation;

            always @(posedge head_clk) begin
                head_operation <= spare_valid ? spare_operation : arrive_word[1:0];
            end

            always @(posedge spare_clk) begin
                spare_operation <= arrive_word[1:0];
            end

            assign lk_data = {head_word, head_operation};
        end else begin : packets_only
            assign lk_data = {head_word, 2'd0};
        end
    endgenerate

endmodule
