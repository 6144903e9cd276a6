// Write-back register and broadcast write-back bus of one lane
//
// The bus register drives the bus, and a spare register behind it takes one
// write-back while the target shard is not ready, so the registered ready
// allows a write-back every cycle. Only the engine-owned fields, the flow id
// and operation bit 0 are kept. The shard merges nothing else, so the other
// bus bits are driven low.
module wb_route (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ready_rst_n,
    input  wire         scan_en,
    input  wire         scrubbing,

    input  wire         wb_valid,
    output reg          wb_ready,
    input  wire [143:0] wb_data,
    output wire         accepted,

    output reg  [3:0]   sw_valid,
    input  wire [3:0]   sw_ready,
    output wire [141:0] sw_data
);

    // Word: evict, flow index, program state, program index
    reg        spare_valid;
    reg [1:0]  spare_shard;
    reg [37:0] spare_word;
    reg [37:0] bus_word;

    assign accepted = wb_valid & wb_ready;

    wire [1:0]  arrive_shard = wb_data[129:128];
    wire [37:0] arrive_word = {wb_data[140], wb_data[139:130], wb_data[127:110], wb_data[29:21]};

    // Handshake
    wire drain = |(sw_valid & sw_ready);
    wire head_open = !(|sw_valid) | drain;
    wire load_head = head_open & (spare_valid | accepted);
    wire load_spare = accepted & !head_open;
    wire spare_valid_next = (spare_valid | accepted) & !head_open;

    wire [1:0] head_shard = spare_valid ? spare_shard : arrive_shard;
    wire [3:0] valid_next = load_head ? (4'd1 << head_shard) : (drain ? 4'd0 : sw_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            sw_valid <= 4'd0;
            spare_valid <= 1'b0;
        end else begin
            sw_valid <= valid_next;
            spare_valid <= spare_valid_next;
        end
    end

    // The ready's reset comes one edge ahead of the block's, so the port takes
    // nothing in the first cycle in which the logic behind it is held
    always @(posedge clk) begin
        if (!ready_rst_n) begin
            wb_ready <= 1'b0;
        end else begin
            wb_ready <= !scrubbing & !spare_valid_next;
        end
    end

    // Bus register
    wire bus_clk;

    clock_gate u_bus_gate (
        .clk         (clk),
        .enable      (load_head | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (bus_clk)
    );

    always @(posedge bus_clk) begin
        bus_word <= spare_valid ? spare_word : arrive_word;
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
        spare_word <= arrive_word;
    end

    // Bus word: operation, flow index, context with only the engine-owned fields
    assign sw_data = {3'd0, bus_word[37], bus_word[36:27], bus_word[26:9], 80'd0, bus_word[8:0], 21'd0};

endmodule
