// Bianca-DISP flow dispatcher: ingress, hashing, four flow shards and dispatch
module bianca_disp (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire         ing0_valid,
    output wire         ing0_ready,
    input  wire [391:0] ing0_data,
    input  wire         ing1_valid,
    output wire         ing1_ready,
    input  wire [391:0] ing1_data,

    output wire         dsp0_valid,
    output wire [199:0] dsp0_data,
    output wire         dsp1_valid,
    output wire [199:0] dsp1_data,
    input  wire [15:0]  dsp_crd,

    input  wire         tc0_valid,
    output wire         tc0_ready,
    input  wire [175:0] tc0_data,
    input  wire         tc1_valid,
    output wire         tc1_ready,
    input  wire [175:0] tc1_data,

    input  wire         wb0_valid,
    output wire         wb0_ready,
    input  wire [143:0] wb0_data,
    input  wire         wb1_valid,
    output wire         wb1_ready,
    input  wire [143:0] wb1_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    // Reset: synchronizer, then one distribution register for the top and the
    // shards. The port readies take the synchronizer's output, one edge ahead.
    wire rst_sync_n;
    reg  top_rst_n;

    reset_sync u_reset_sync (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    always @(posedge core_clk) begin
        if (!rst_sync_n) begin
            top_rst_n <= 1'b0;
        end else begin
            top_rst_n <= 1'b1;
        end
    end

    wire scrubbing;

    // Ingress lanes
    wire         s0_valid [0:1];
    wire         s0_ready [0:1];
    wire         s0_config [0:1];
    wire [319:0] s0_key [0:1];
    wire [23:0]  s0_reference [0:1];
    wire [13:0]  s0_length [0:1];
    wire [23:0]  s0_timestamp [0:1];
    wire         s1_blocked_next [0:1];
    wire         s2_blocked_next [0:1];

    wire         hash_valid [0:1];
    wire         hash_ready [0:1];
    wire [31:0]  hash_crc [0:1];
    wire [23:0]  hash_reference [0:1];
    wire [13:0]  hash_length [0:1];
    wire [23:0]  hash_timestamp [0:1];

    wire [1:0]   packet_accepted;
    wire         config_accepted;
    wire [1:0]   dropped;

    wire         command_valid;
    wire         command_ready;
    wire [83:0]  command;

    wire         cfg_active_next;
    wire         lookup_valid;
    wire         lookup_ready;
    wire [1:0]   lookup_shard;
    wire [93:0]  lookup_word;

    wire [3:0]   lk0_valid;
    wire [3:0]   lk0_ready;
    wire [93:0]  lk0_data;
    wire [3:0]   lk1_valid;
    wire [3:0]   lk1_ready;
    wire [93:0]  lk1_data;

    ing_port #(.LANE(0)) u_ing_port0 (
        .clk                     (core_clk),
        .rst_n                   (top_rst_n),
        .ready_rst_n             (rst_sync_n),
        .scan_en                 (scan_en),
        .scrubbing               (scrubbing),
        .ing_valid               (ing0_valid),
        .ing_ready               (ing0_ready),
        .ing_data                (ing0_data),
        .out_valid               (s0_valid[0]),
        .out_config              (s0_config[0]),
        .out_key                 (s0_key[0]),
        .out_reference           (s0_reference[0]),
        .out_length              (s0_length[0]),
        .out_timestamp           (s0_timestamp[0]),
        .out_ready               (s0_ready[0]),
        .downstream_blocked_next (s1_blocked_next[0]),
        .packet_accepted         (packet_accepted[0]),
        .config_accepted         (config_accepted),
        .dropped                 (dropped[0])
    );

    ing_port #(.LANE(1)) u_ing_port1 (
        .clk                     (core_clk),
        .rst_n                   (top_rst_n),
        .ready_rst_n             (rst_sync_n),
        .scan_en                 (scan_en),
        .scrubbing               (scrubbing),
        .ing_valid               (ing1_valid),
        .ing_ready               (ing1_ready),
        .ing_data                (ing1_data),
        .out_valid               (s0_valid[1]),
        .out_config              (s0_config[1]),
        .out_key                 (s0_key[1]),
        .out_reference           (s0_reference[1]),
        .out_length              (s0_length[1]),
        .out_timestamp           (s0_timestamp[1]),
        .out_ready               (s0_ready[1]),
        .downstream_blocked_next (s1_blocked_next[1]),
        .packet_accepted         (packet_accepted[1]),
        .config_accepted         (),
        .dropped                 (dropped[1])
    );

    crc32_key #(.LANE(0)) u_crc32_key0 (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .in_valid            (s0_valid[0]),
        .in_ready            (s0_ready[0]),
        .in_config           (s0_config[0]),
        .in_key              (s0_key[0]),
        .in_reference        (s0_reference[0]),
        .in_length           (s0_length[0]),
        .in_timestamp        (s0_timestamp[0]),
        .blocked_next        (s1_blocked_next[0]),
        .stage2_blocked_next (s2_blocked_next[0]),
        .packet_valid        (hash_valid[0]),
        .packet_ready        (hash_ready[0]),
        .crc                 (hash_crc[0]),
        .reference           (hash_reference[0]),
        .length              (hash_length[0]),
        .timestamp           (hash_timestamp[0]),
        .command_valid       (command_valid),
        .command_ready       (command_ready),
        .command             (command)
    );

    crc32_key #(.LANE(1)) u_crc32_key1 (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .in_valid            (s0_valid[1]),
        .in_ready            (s0_ready[1]),
        .in_config           (s0_config[1]),
        .in_key              (s0_key[1]),
        .in_reference        (s0_reference[1]),
        .in_length           (s0_length[1]),
        .in_timestamp        (s0_timestamp[1]),
        .blocked_next        (s1_blocked_next[1]),
        .stage2_blocked_next (s2_blocked_next[1]),
        .packet_valid        (hash_valid[1]),
        .packet_ready        (hash_ready[1]),
        .crc                 (hash_crc[1]),
        .reference           (hash_reference[1]),
        .length              (hash_length[1]),
        .timestamp           (hash_timestamp[1]),
        .command_valid       (),
        .command_ready       (1'b0),
        .command             ()
    );

    steer #(.LANE(0)) u_steer0 (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .packet_valid        (hash_valid[0]),
        .packet_ready        (hash_ready[0]),
        .crc                 (hash_crc[0]),
        .reference           (hash_reference[0]),
        .length              (hash_length[0]),
        .timestamp           (hash_timestamp[0]),
        .command_valid       (lookup_valid),
        .command_ready       (lookup_ready),
        .command_shard       (lookup_shard),
        .command_word        (lookup_word),
        .command_active_next (cfg_active_next),
        .blocked_next        (s2_blocked_next[0]),
        .lk_valid            (lk0_valid),
        .lk_ready            (lk0_ready),
        .lk_data             (lk0_data)
    );

    steer #(.LANE(1)) u_steer1 (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .packet_valid        (hash_valid[1]),
        .packet_ready        (hash_ready[1]),
        .crc                 (hash_crc[1]),
        .reference           (hash_reference[1]),
        .length              (hash_length[1]),
        .timestamp           (hash_timestamp[1]),
        .command_valid       (1'b0),
        .command_ready       (),
        .command_shard       (2'd0),
        .command_word        (94'd0),
        .command_active_next (1'b0),
        .blocked_next        (s2_blocked_next[1]),
        .lk_valid            (lk1_valid),
        .lk_ready            (lk1_ready),
        .lk_data             (lk1_data)
    );

    // Configuration
    wire [2:0]   counter_select;
    wire [31:0]  counter_value;
    wire         read_valid;
    wire [127:0] read_data;
    wire [1:0]   table_write_bank;
    wire [7:0]   table_write_row;
    wire [63:0]  table_write_entry;

    wire         response_valid;
    wire         response_taken;
    wire         response_sent;
    wire [11:0]  response_flow_id;
    wire [23:0]  response_reference;
    wire [8:0]   response_index;
    wire [127:0] response_data;
    wire [3:0]   response_engine;
    wire [1:0]   response_status;
    wire         response_table_read;

    cfg_ctrl u_cfg_ctrl (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .scan_en             (scan_en),
        .command_valid       (command_valid),
        .command_ready       (command_ready),
        .command             (command),
        .command_reference   (hash_reference[0]),
        .active_next         (cfg_active_next),
        .counter_select      (counter_select),
        .counter_value       (counter_value),
        .lookup_valid        (lookup_valid),
        .lookup_ready        (lookup_ready),
        .lookup_shard        (lookup_shard),
        .lookup_word         (lookup_word),
        .read_valid          (read_valid),
        .read_data           (read_data),
        .scrubbing           (scrubbing),
        .table_write_bank    (table_write_bank),
        .table_write_row     (table_write_row),
        .table_write_entry   (table_write_entry),
        .response_valid      (response_valid),
        .response_taken      (response_taken),
        .response_sent       (response_sent),
        .response_flow_id    (response_flow_id),
        .response_reference  (response_reference),
        .response_index      (response_index),
        .response_data       (response_data),
        .response_engine     (response_engine),
        .response_status     (response_status),
        .response_table_read (response_table_read)
    );

    // Flow shards
    wire [3:0]   rs_valid;
    wire [3:0]   rs_ready;
    wire [655:0] rs_data;
    wire [3:0]   sw0_valid;
    wire [3:0]   sw0_ready;
    wire [141:0] sw0_data;
    wire [3:0]   sw1_valid;
    wire [3:0]   sw1_ready;
    wire [141:0] sw1_data;

    // Scan chains 0 to 3 are the top's own, stitched after synthesis
    assign scan_out[3:0] = 4'd0;

    flow_shard u_shard0 (
        .core_clk  (core_clk),
        .rst_n     (top_rst_n),
        .lk0_valid (lk0_valid[0]),
        .lk0_ready (lk0_ready[0]),
        .lk0_data  (lk0_data),
        .lk1_valid (lk1_valid[0]),
        .lk1_ready (lk1_ready[0]),
        .lk1_data  (lk1_data),
        .rs_valid  (rs_valid[0]),
        .rs_ready  (rs_ready[0]),
        .rs_data   (rs_data[163:0]),
        .sw0_valid (sw0_valid[0]),
        .sw0_ready (sw0_ready[0]),
        .sw0_data  (sw0_data),
        .sw1_valid (sw1_valid[0]),
        .sw1_ready (sw1_ready[0]),
        .sw1_data  (sw1_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:4]),
        .scan_out  (scan_out[11:4])
    );

    flow_shard u_shard1 (
        .core_clk  (core_clk),
        .rst_n     (top_rst_n),
        .lk0_valid (lk0_valid[1]),
        .lk0_ready (lk0_ready[1]),
        .lk0_data  (lk0_data),
        .lk1_valid (lk1_valid[1]),
        .lk1_ready (lk1_ready[1]),
        .lk1_data  (lk1_data),
        .rs_valid  (rs_valid[1]),
        .rs_ready  (rs_ready[1]),
        .rs_data   (rs_data[327:164]),
        .sw0_valid (sw0_valid[1]),
        .sw0_ready (sw0_ready[1]),
        .sw0_data  (sw0_data),
        .sw1_valid (sw1_valid[1]),
        .sw1_ready (sw1_ready[1]),
        .sw1_data  (sw1_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:12]),
        .scan_out  (scan_out[19:12])
    );

    flow_shard u_shard2 (
        .core_clk  (core_clk),
        .rst_n     (top_rst_n),
        .lk0_valid (lk0_valid[2]),
        .lk0_ready (lk0_ready[2]),
        .lk0_data  (lk0_data),
        .lk1_valid (lk1_valid[2]),
        .lk1_ready (lk1_ready[2]),
        .lk1_data  (lk1_data),
        .rs_valid  (rs_valid[2]),
        .rs_ready  (rs_ready[2]),
        .rs_data   (rs_data[491:328]),
        .sw0_valid (sw0_valid[2]),
        .sw0_ready (sw0_ready[2]),
        .sw0_data  (sw0_data),
        .sw1_valid (sw1_valid[2]),
        .sw1_ready (sw1_ready[2]),
        .sw1_data  (sw1_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[27:20]),
        .scan_out  (scan_out[27:20])
    );

    flow_shard u_shard3 (
        .core_clk  (core_clk),
        .rst_n     (top_rst_n),
        .lk0_valid (lk0_valid[3]),
        .lk0_ready (lk0_ready[3]),
        .lk0_data  (lk0_data),
        .lk1_valid (lk1_valid[3]),
        .lk1_ready (lk1_ready[3]),
        .lk1_data  (lk1_data),
        .rs_valid  (rs_valid[3]),
        .rs_ready  (rs_ready[3]),
        .rs_data   (rs_data[655:492]),
        .sw0_valid (sw0_valid[3]),
        .sw0_ready (sw0_ready[3]),
        .sw0_data  (sw0_data),
        .sw1_valid (sw1_valid[3]),
        .sw1_ready (sw1_ready[3]),
        .sw1_data  (sw1_data),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[35:28]),
        .scan_out  (scan_out[35:28])
    );

    // Results
    wire         first_valid;
    wire [163:0] first_word;
    wire         first_take;
    wire         lane1_valid;
    wire [163:0] lane1_word;
    wire         lane1_take;

    result_collect u_result_collect (
        .clk         (core_clk),
        .rst_n       (top_rst_n),
        .scan_en     (scan_en),
        .rs_valid    (rs_valid),
        .rs_ready    (rs_ready),
        .rs_data     (rs_data),
        .first_valid (first_valid),
        .first_word  (first_word),
        .first_take  (first_take),
        .lane1_valid (lane1_valid),
        .lane1_word  (lane1_word),
        .lane1_take  (lane1_take),
        .read_valid  (read_valid),
        .read_data   (read_data)
    );

    // Program tables
    wire         table_read [0:1];
    wire [8:0]   table_index [0:1];
    wire         table_bank [0:1];
    wire [63:0]  table_entry [0:1];
    wire         table_busy = |table_write_bank;

    prog_table u_prog_table0 (
        .clk         (core_clk),
        .read        (table_read[0]),
        .read_index  (table_index[0]),
        .read_bank   (table_bank[0]),
        .entry       (table_entry[0]),
        .write_bank  (table_write_bank),
        .write_row   (table_write_row),
        .write_entry (table_write_entry)
    );

    prog_table u_prog_table1 (
        .clk         (core_clk),
        .read        (table_read[1]),
        .read_index  (table_index[1]),
        .read_bank   (table_bank[1]),
        .entry       (table_entry[1]),
        .write_bank  (table_write_bank),
        .write_row   (table_write_row),
        .write_entry (table_write_entry)
    );

    // Engine choice
    wire         credit_request [0:1];
    wire [15:0]  credit_mask [0:1];
    wire         credit_found [0:1];
    wire [3:0]   credit_engine [0:1];

    engine_credit u_engine_credit (
        .clk       (core_clk),
        .rst_n     (top_rst_n),
        .scan_en   (scan_en),
        .scrubbing (scrubbing),
        .dsp_crd   (dsp_crd),
        .request0  (credit_request[0]),
        .mask0     (credit_mask[0]),
        .found0    (credit_found[0]),
        .engine0   (credit_engine[0]),
        .request1  (credit_request[1]),
        .mask1     (credit_mask[1]),
        .found1    (credit_found[1]),
        .engine1   (credit_engine[1])
    );

    // Dispatch lanes
    wire [1:0] tail_accepted;

    dispatch_lane #(.LANE(0)) u_dispatch_lane0 (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .ready_rst_n         (rst_sync_n),
        .scan_en             (scan_en),
        .scrubbing           (scrubbing),
        .tc_valid            (tc0_valid),
        .tc_ready            (tc0_ready),
        .tc_data             (tc0_data),
        .tail_accepted       (tail_accepted[0]),
        .result_valid        (first_valid),
        .result_word         (first_word),
        .result_take         (first_take),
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
        .table_read          (table_read[0]),
        .table_index         (table_index[0]),
        .table_bank          (table_bank[0]),
        .table_busy          (table_busy),
        .table_entry         (table_entry[0]),
        .credit_request      (credit_request[0]),
        .credit_mask         (credit_mask[0]),
        .credit_found        (credit_found[0]),
        .credit_engine       (credit_engine[0]),
        .dsp_valid           (dsp0_valid),
        .dsp_data            (dsp0_data)
    );

    dispatch_lane #(.LANE(1)) u_dispatch_lane1 (
        .clk                 (core_clk),
        .rst_n               (top_rst_n),
        .ready_rst_n         (rst_sync_n),
        .scan_en             (scan_en),
        .scrubbing           (scrubbing),
        .tc_valid            (tc1_valid),
        .tc_ready            (tc1_ready),
        .tc_data             (tc1_data),
        .tail_accepted       (tail_accepted[1]),
        .result_valid        (lane1_valid),
        .result_word         (lane1_word),
        .result_take         (lane1_take),
        .response_valid      (1'b0),
        .response_flow_id    (12'd0),
        .response_reference  (24'd0),
        .response_index      (9'd0),
        .response_data       (128'd0),
        .response_engine     (4'd0),
        .response_status     (2'd0),
        .response_table_read (1'b0),
        .response_taken      (),
        .response_sent       (),
        .table_read          (table_read[1]),
        .table_index         (table_index[1]),
        .table_bank          (table_bank[1]),
        .table_busy          (table_busy),
        .table_entry         (table_entry[1]),
        .credit_request      (credit_request[1]),
        .credit_mask         (credit_mask[1]),
        .credit_found        (credit_found[1]),
        .credit_engine       (credit_engine[1]),
        .dsp_valid           (dsp1_valid),
        .dsp_data            (dsp1_data)
    );

    // Write-backs
    wire [1:0] writeback_accepted;

    wb_route u_wb_route0 (
        .clk         (core_clk),
        .rst_n       (top_rst_n),
        .ready_rst_n (rst_sync_n),
        .scan_en     (scan_en),
        .scrubbing   (scrubbing),
        .wb_valid    (wb0_valid),
        .wb_ready    (wb0_ready),
        .wb_data     (wb0_data),
        .accepted    (writeback_accepted[0]),
        .sw_valid    (sw0_valid),
        .sw_ready    (sw0_ready),
        .sw_data     (sw0_data)
    );

    wb_route u_wb_route1 (
        .clk         (core_clk),
        .rst_n       (top_rst_n),
        .ready_rst_n (rst_sync_n),
        .scan_en     (scan_en),
        .scrubbing   (scrubbing),
        .wb_valid    (wb1_valid),
        .wb_ready    (wb1_ready),
        .wb_data     (wb1_data),
        .accepted    (writeback_accepted[1]),
        .sw_valid    (sw1_valid),
        .sw_ready    (sw1_ready),
        .sw_data     (sw1_data)
    );

    // Counters
    stats u_stats (
        .clk                (core_clk),
        .rst_n              (top_rst_n),
        .scan_en            (scan_en),
        .packet_accepted    (packet_accepted),
        .config_accepted    (config_accepted),
        .dropped            (dropped),
        .dispatched         ({dsp1_valid, dsp0_valid}),
        .tail_accepted      (tail_accepted),
        .writeback_accepted (writeback_accepted),
        .counter_select     (counter_select),
        .counter_value      (counter_value)
    );

endmodule
