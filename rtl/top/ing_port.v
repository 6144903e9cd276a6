// Ingress register of one lane and descriptor kind decode
module ing_port #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ready_rst_n,
    input  wire         scan_en,
    input  wire         scrubbing,

    input  wire         ing_valid,
    output reg          ing_ready,
    input  wire [391:0] ing_data,

    output reg          out_valid,
    output wire         out_config,
    output reg  [319:0] out_key,
    output reg  [23:0]  out_reference,
    output reg  [13:0]  out_length,
    output reg  [23:0]  out_timestamp,
    input  wire         out_ready,
    input  wire         downstream_blocked_next,

    output wire         packet_accepted,
    output wire         config_accepted,
    output wire         dropped
);

    // Kind decode
    wire       config_allowed = (LANE == 0);
    wire       accepted = ing_valid & ing_ready;
    wire [1:0] kind = ing_data[1:0];

    assign packet_accepted = accepted & (kind == 2'd0);
    assign config_accepted = accepted & (kind == 2'd1) & config_allowed;
    assign dropped = accepted & (kind[1] | ((kind == 2'd1) & !config_allowed));

    // Handshake
    wire store = packet_accepted | config_accepted;
    wire move = out_valid & out_ready;
    wire valid_next = store | (out_valid & !move);

    // The ready only falls when this register and every stage behind it will
    // be full, so a word offered while it is high always finds room.
    always @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= valid_next;
        end
    end

    // The ready's reset comes one edge ahead of the block's, so the port takes
    // nothing in the first cycle in which the logic behind it is held
    always @(posedge clk) begin
        if (!ready_rst_n) begin
            ing_ready <= 1'b0;
        end else begin
            ing_ready <= !scrubbing & !(valid_next & downstream_blocked_next);
        end
    end

    // Descriptor register, metadata dropped
    wire descriptor_clk;

    clock_gate u_descriptor_gate (
        .clk         (clk),
        .enable      (store | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        out_key <= ing_data[321:2];
        out_reference <= ing_data[345:322];
        out_length <= ing_data[359:346];
        out_timestamp <= ing_data[383:360];
    end

    generate
        if (LANE == 0) begin : config_flag
            reg is_config;

            always @(posedge descriptor_clk) begin
                is_config <= kind[0];
            end

            assign out_config = is_config;
        end else begin : packets_only
            assign out_config = 1'b0;
        end
    endgenerate

endmodule
