// CRC-32 of the flow key in two stages, and the configuration command of lane 0
//
// The CRC is linear in the key, so stage 1 registers the contribution of each
// 5-byte group of the key on its own, as if the rest of the key were zero.
// Stage 2 is combinational: the eight contributions are XORed with the CRC of
// the all-zero key, which carries the initial value and the final XOR, and the
// result goes straight into the lookup bus register. The key itself is not kept
// past stage 1. A configuration descriptor has no hash, so its command fields
// take the place of the partial sums.
module crc32_key #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire         in_config,
    input  wire [319:0] in_key,
    input  wire [23:0]  in_reference,
    input  wire [13:0]  in_length,
    input  wire [23:0]  in_timestamp,
    output wire         blocked_next,
    input  wire         stage2_blocked_next,

    output wire         packet_valid,
    input  wire         packet_ready,
    output wire [31:0]  crc,
    output reg  [23:0]  reference,
    output reg  [13:0]  length,
    output reg  [23:0]  timestamp,

    output wire         command_valid,
    input  wire         command_ready,
    output wire [83:0]  command
);

    localparam [31:0] ZERO_KEY_CRC = 32'hE9EC3DB1;
    localparam [31:0] POLYNOMIAL = 32'hEDB88320;

    // CRC register that a single one at this key bit leaves, from zero. It is
    // only called with constants, so each column is fixed at elaboration.
    function [31:0] bit_column;
        input integer position;
        integer step;
        reg [31:0] state;
        begin
            state = 32'd0;
            for (step = 0; step < 320; step = step + 1) begin
                state = (state >> 1) ^ ((state[0] ^ (step == position)) ? POLYNOMIAL : 32'd0);
            end
            bit_column = state;
        end
    endfunction

    function [31:0] fold;
        input [1279:0] terms;
        integer index;
        begin
            fold = 32'd0;
            for (index = 0; index < 40; index = index + 1) begin
                fold = fold ^ terms[32 * index +: 32];
            end
        end
    endfunction

    // Stage 1 partial sums, one for each 5-byte group
    wire [255:0] partial_next;

    genvar group_index;
    genvar bit_index;
    generate
        for (group_index = 0; group_index < 8; group_index = group_index + 1) begin : groups
            wire [1279:0] terms;

            for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin : bits
                localparam [31:0] COLUMN = bit_column(40 * group_index + bit_index);

                assign terms[32 * bit_index +: 32] = in_key[40 * group_index + bit_index] ? COLUMN : 32'd0;
            end

            assign partial_next[32 * group_index +: 32] = fold(terms);
        end
    endgenerate

    // Handshake
    reg  stage_valid;
    wire stage_config;
    wire config_next;
    wire move = stage_valid & (stage_config ? command_ready : packet_ready);
    wire load = in_valid & in_ready;
    wire valid_next = load | (stage_valid & !move);

    assign in_ready = !stage_valid | move;
    assign blocked_next = valid_next & (config_next | stage2_blocked_next);
    assign packet_valid = stage_valid & !stage_config;
    assign command_valid = stage_valid & stage_config;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= valid_next;
        end
    end

    // Stage 1 register
    wire stage_clk;
    reg  [255:0] partial;
    wire [255:0] stage_next;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (load | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        partial <= stage_next;
        reference <= in_reference;
        length <= in_length;
        timestamp <= in_timestamp;
    end

    generate
        if (LANE == 0) begin : config_path
            reg is_config;

            always @(posedge stage_clk) begin
                is_config <= in_config;
            end

            // Command: entry in key bits 127:64, opcode, engine and argument in 19:0
            assign stage_next = in_config ? {172'd0, in_key[127:64], in_key[19:0]} : partial_next;
            assign stage_config = is_config;
            assign config_next = load ? in_config : is_config;
        end else begin : packets_only
            assign stage_next = partial_next;
            assign stage_config = 1'b0;
            assign config_next = 1'b0;
        end
    endgenerate

    assign command = partial[83:0];

    // Stage 2, registered by the lookup bus
    assign crc = partial[31:0] ^ partial[63:32] ^ partial[95:64] ^ partial[127:96]
               ^ partial[159:128] ^ partial[191:160] ^ partial[223:192] ^ partial[255:224]
               ^ ZERO_KEY_CRC;

endmodule
