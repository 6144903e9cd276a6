`timescale 1ns/1ps

// Self-checking testbench of bianca_disp, written against its ports
module tb;

    import bench_pkg::*;

    localparam int FLOWS          = 4096;
    localparam int SLOTS          = 16384;
    localparam int VECTORS        = 64;
    localparam int UPDATE_VECTORS = 32;
    localparam int MERGE_VECTORS  = 32;

    // Acceptance offset of a descriptor after a write-back at which the
    // descriptor's read stage meets the write-back register (erratum E1)
    localparam int E1_OFFSET = -3;

    // Edges from the ports to the shard ports without contention: a context
    // read accepted on ing0 is taken at lk0 READ_TO_SHARD edges later, and a
    // write-back on wb{L} at sw{L} WRITEBACK_TO_SHARD edges later
    localparam int READ_TO_SHARD      = 4;
    localparam int WRITEBACK_TO_SHARD = 1;

    // Bounds that the guard against erratum E1 relies on: a write-back merges
    // within MERGE_WINDOW cycles of its handshake, a flow is not offered for
    // REOFFER_GAP cycles after its write-back, and at most LOOKUP_DEPTH lookups
    // of one lane and shard wait ahead of the shard's update stage.
    localparam int MERGE_WINDOW = 32;
    localparam int REOFFER_GAP  = 28;
    localparam int LOOKUP_DEPTH = 16;

    // Lookups of one bank that hold its write buffer's single entry while
    // write-backs of that bank arrive
    localparam int ROOM_STREAM = 10;

    // Reset edges, counted from the rising edge before rst_n falls: readies
    // low from READY_LOW_EDGE, dsp{L}_valid low from DISPATCH_LOW_EDGE, and
    // both held low for SCRUB_CYCLES after the release
    localparam int READY_LOW_EDGE    = 2;
    localparam int DISPATCH_LOW_EDGE = 3;
    localparam int SCRUB_CYCLES      = 256;

    // Throughput windows
    localparam int WINDOW_CYCLES      = 10000;
    localparam int WINDOWS            = 16;
    localparam int THROUGHPUT_SEEDS   = 6;
    localparam int THROUGHPUT_WINDOWS = 3;

    // Lane sharing: the shard and bank that ing0 keeps busy, and the limits
    // on the lone ing1 packet's wait and on the smaller lane's share (percent)
    localparam int SHARE_SHARD       = 2;
    localparam int SHARE_BANK        = 1;
    localparam int SHARE_CYCLES      = 3000;
    localparam int LONE_WAIT_LIMIT   = 24;
    localparam int LANE_SHARE_LOW    = 40;

    // Engine sharing: the one engine of entry 0, and the limits on a result's
    // wait and on a tail-call's wait on dispatch lane 1
    localparam int SHARE_ENGINE       = 6;
    localparam int RESULT_WAIT_LIMIT  = 600;
    localparam int TAILCALL_WAIT_LIMIT = 16;

    // Lone result: flows of each shard in the traffic, the limit on the lone
    // packet's wait and how long a part watches for it
    localparam int LONE_FLOWS        = 1000;
    localparam int LONE_RESULT_LIMIT = 100;
    localparam int LONE_RESULT_WATCH = 2000;
    localparam int LONE_PART_CYCLES  = 12000;

    // Lane turn: the patterns, the park-queue places of a shard, how long a
    // part may take and how long it waits for each of its dispatches
    localparam int TURN_PATTERNS    = 5;
    localparam int TURN_PLACES      = 4;
    localparam int TURN_PART_CYCLES = 2000;
    localparam int TURN_WATCH       = 200;

    // Shard tallies behind the shard counters
    localparam int T_ACC       = 0;
    localparam int T_DISP      = 1;
    localparam int T_MISS      = 2;
    localparam int T_PARK_SURE = 3;
    localparam int T_PARK_NO   = 4;
    localparam int T_MERGE     = 5;
    localparam int T_DROP      = 6;
    localparam int TALLIES     = 36;

    typedef struct packed {
        logic [391:0] word;
        logic [31:0]  due;
    } ingress_item_t;

    typedef struct packed {
        logic [175:0] word;
        logic [31:0]  due;
    } tailcall_job_t;

    typedef struct packed {
        logic [175:0] word;
        logic [31:0]  accept;
        logic         follow;
    } tailcall_expect_t;

    typedef struct packed {
        logic [143:0] word;
        logic [31:0]  due;
        logic [1:0]   lane;
        logic         forced;
    } writeback_job_t;

    typedef struct packed {
        logic [3:0]   opcode;
        logic [3:0]   engine;
        logic [11:0]  argument;
        logic [63:0]  entry;
        logic [23:0]  reference;
        logic [31:0]  accept;
        logic [31:0]  low;
    } command_t;

    typedef struct packed {
        logic [23:0] reference;
        logic [31:0] sequence_number;
    } pending_lookup_t;

    typedef struct {
        int lane;
        int offset;
        int role;
    } turn_packet_t;

    // Run settings
    string           test_name;
    logic            eco1;
    real             period_ns;
    longint unsigned random_state;

    // Ports
    logic         clk;
    logic         rst_n;
    logic         ing_valid [0:1];
    wire          ing_ready [0:1];
    logic [391:0] ing_data  [0:1];
    wire          dsp_valid [0:1];
    wire  [199:0] dsp_data  [0:1];
    logic [15:0]  dsp_crd;
    logic         tc_valid  [0:1];
    wire          tc_ready  [0:1];
    logic [175:0] tc_data   [0:1];
    logic         wb_valid  [0:1];
    wire          wb_ready  [0:1];
    logic [143:0] wb_data   [0:1];
    logic         scan_en;
    logic         test_mode;
    logic [35:0]  scan_in;
    wire  [35:0]  scan_out;

    bianca_disp dut (
        .core_clk   (clk),
        .rst_n      (rst_n),
        .ing0_valid (ing_valid[0]),
        .ing0_ready (ing_ready[0]),
        .ing0_data  (ing_data[0]),
        .ing1_valid (ing_valid[1]),
        .ing1_ready (ing_ready[1]),
        .ing1_data  (ing_data[1]),
        .dsp0_valid (dsp_valid[0]),
        .dsp0_data  (dsp_data[0]),
        .dsp1_valid (dsp_valid[1]),
        .dsp1_data  (dsp_data[1]),
        .dsp_crd    (dsp_crd),
        .tc0_valid  (tc_valid[0]),
        .tc0_ready  (tc_ready[0]),
        .tc0_data   (tc_data[0]),
        .tc1_valid  (tc_valid[1]),
        .tc1_ready  (tc_ready[1]),
        .tc1_data   (tc_data[1]),
        .wb0_valid  (wb_valid[0]),
        .wb0_ready  (wb_ready[0]),
        .wb0_data   (wb_data[0]),
        .wb1_valid  (wb_valid[1]),
        .wb1_ready  (wb_ready[1]),
        .wb1_data   (wb_data[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Cycle count, reset state and verdict
    int   cycle;
    int   release_cycle;
    int   reset_fall;
    int   judge_from;
    int   dispatch_from;
    logic reset_offer;
    int   reset_offer_from;
    int   ready_low_edge;
    int   dispatch_low_edge;
    int   ready_rise;
    int   watchdog_limit;
    int   watchdog_span;
    int unsigned run_seed;
    logic in_reset;
    logic hold_drivers;
    logic ready_seen [0:5];
    logic dispatch_quiet;
    int   errors;
    int   error_limit;
    logic finished;
    int   idle_cycles;
    int   last_progress;

    // Values for the ports at the next falling edge
    logic         ing_next_valid [0:1];
    logic [391:0] ing_next_data  [0:1];
    logic         tc_next_valid  [0:1];
    logic [175:0] tc_next_data   [0:1];
    logic         wb_next_valid  [0:1];
    logic [143:0] wb_next_data   [0:1];
    logic [15:0]  crd_next;

    // Words held by the drivers until accepted
    logic            ing_current_on   [0:1];
    logic [391:0]    ing_current      [0:1];
    int              ing_current_flow [0:1];
    logic            tc_current_on    [0:1];
    logic [175:0]    tc_current       [0:1];
    logic            wb_current_on    [0:1];
    writeback_job_t  wb_current       [0:1];

    ingress_item_t    ing_queue  [0:1][$];
    tailcall_job_t    tc_jobs    [0:1][$];
    tailcall_expect_t tc_expect  [0:1][$];
    writeback_job_t   wb_jobs    [$];
    command_t         commands   [$];
    pending_lookup_t  lookups    [0:1][0:3][$];

    // Packets in flight, by reference
    logic        pk_alive  [SLOTS];
    logic        pk_sent   [SLOTS];
    logic [23:0] pk_ref    [SLOTS];
    logic [11:0] pk_flow   [SLOTS];
    logic        pk_lane   [SLOTS];
    logic [19:0] pk_sig    [SLOTS];
    logic [13:0] pk_len    [SLOTS];
    logic [23:0] pk_time   [SLOTS];
    int          pk_accept [SLOTS];
    int          pk_seq    [SLOTS];
    int          pk_next   [SLOTS];
    int          pk_past   [SLOTS];
    int          pk_calls  [SLOTS];
    int          pk_order  [SLOTS];
    int          packets_alive;

    // Flows
    logic [127:0] fl_ctx       [FLOWS];
    logic         fl_known     [FLOWS];
    logic [127:0] fl_sent_ctx  [FLOWS];
    logic         fl_pool      [FLOWS];
    int           fl_pool_slot [FLOWS];
    logic         fl_ever      [FLOWS];
    int           fl_wb_cycle  [FLOWS];
    int           fl_head      [0:1][FLOWS];
    int           fl_tail      [0:1][FLOWS];
    logic         fl_directed  [FLOWS];
    logic         fl_hold      [FLOWS];
    logic         fl_unguarded [FLOWS];
    logic         fl_no_calls  [FLOWS];
    int           fl_reads     [FLOWS];
    int           fl_offset    [FLOWS];
    logic         fl_read_set    [FLOWS];
    logic [127:0] fl_read_expect [FLOWS];
    logic         fl_pair        [FLOWS];
    logic         fl_pair_taken  [FLOWS];
    string        fl_note        [FLOWS];
    int           lookup_seq   [0:1][0:3];

    // Program table
    logic [63:0] table_entry   [0:511];
    logic [63:0] table_next    [0:511];
    logic        table_pending [0:511];

    // Engine pool
    int          engine_sent    [0:15];
    int          engine_check   [0:15];
    logic        engine_hold    [0:15];
    int          engine_release [0:15];
    logic [31:0] credit_due     [0:15][$];
    logic [15:0] pulse_last;
    logic [15:0] pulse_before;
    logic        flush_need [0:1][0:3];
    int          flush_last [0:1][0:3];
    int          flushes;
    int          rr_last  [0:1];
    logic        rr_known [0:1];
    logic        rr_strict;

    // Counters
    int tally       [TALLIES];
    int tally_start [TALLIES];
    int merge_ring  [0:63][0:3];
    int drop_ring   [0:63][0:3];
    int counter_seen [0:47];
    logic counter_read [0:47];

    // Traffic settings
    logic gen_on [0:1];
    int   gen_rate;
    int   pool_base;
    int   pool_size;
    int   pool_list [$];
    logic pool_listed;
    int   tc_permille;
    int   tc_max;
    int   tc_program_low;
    int   tc_program_high;
    int   wb_program_low;
    int   wb_program_high;
    int   wb_delay_low;
    int   wb_delay_high;
    int   tc_delay_low;
    int   tc_delay_high;
    int   credit_delay_low;
    int   credit_delay_high;
    int   evict_permille;
    int   ing_gap;
    int   tc_gap;
    int   wb_gap;
    int   spurious_permille;
    int   hold_permille;
    int   config_permille;
    int   drop_permille;
    logic shard_turns;
    int   turn_shard [0:1][0:2];
    int   turn_next  [0:1];
    int   shard_pool [0:3][0:1][$];

    // Figures and statistics
    int   max_dispatch_latency;
    int   max_tailcall_latency;
    int   lane_latency [0:1];
    int   lane_tailcall_latency [0:1];
    int   window_low;
    int   window_high;
    int   window_accepted;
    int   window_parts [0:WINDOWS-1];
    int   window_stalls;
    int   stall_ingress;
    int   stall_tailcall;
    int   stall_writeback;
    int   guard_releases;
    int   wb_late_total;
    int   wb_late_max;
    int   dispatched_packets;
    int   dispatched_calls;
    int   dispatched_responses;
    int   offer_misses;
    int   reference_counter;
    int   directed_key;

    // Reference vectors from the model
    logic [387:0] crc_vectors    [0:VECTORS-1];
    logic [319:0] update_vectors [0:UPDATE_VECTORS-1];
    logic [387:0] merge_vectors  [0:MERGE_VECTORS-1];

    // -----------------------------------------------------------------
    // Random numbers and keys

    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return 32'((random_state * 64'h2545f4914f6cdd1d) >> 32);
    endfunction

    function automatic int random_below(input int limit);
        if (limit <= 1)
            return 0;
        return int'(random32() % 32'(limit));
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic logic chance(input int permille);
        return random_below(1000) < permille;
    endfunction

    function automatic logic [127:0] random128();
        return {random32(), random32(), random32(), random32()};
    endfunction

    function automatic logic [31:0] mix32(input logic [31:0] value);
        logic [31:0] h;
        h = value;
        h = h ^ (h >> 16);
        h = h * 32'h85ebca6b;
        h = h ^ (h >> 13);
        h = h * 32'hc2b2ae35;
        h = h ^ (h >> 16);
        return h;
    endfunction

    function automatic logic [319:0] key_of(input logic [31:0] index);
        logic [319:0] key;
        for (int i = 0; i < 10; i++)
            key[32*i +: 32] = mix32(index * 32'd10 + 32'(i) + 32'h6a09e667);
        return key;
    endfunction

    function automatic logic [11:0] flow_of(input logic [319:0] key);
        logic [31:0] crc;
        crc = crc32_key(key);
        return crc[11:0];
    endfunction

    function automatic int next_reference();
        int slot;
        for (int tries = 0; tries < SLOTS; tries++) begin
            reference_counter = (reference_counter + 1) & 32'hffffff;
            slot = reference_counter % SLOTS;
            if (!pk_alive[slot])
                return reference_counter;
        end
        return reference_counter;
    endfunction

    // -----------------------------------------------------------------
    // Reporting

    function automatic void finish_run();
        if (finished)
            return;
        finished = 1'b1;
`ifdef BENCH_PROBES
        report_occupancy();
`endif
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in +test=%s", errors, test_name);
        $finish;
    endfunction

    function automatic void fail(input string message);
        if (finished)
            return;
        errors++;
        $display("ERROR cycle %0d (%0d after reset): %s", cycle, cycle - release_cycle, message);
        if (errors >= error_limit)
            finish_run();
    endfunction

    function automatic string hit_text(input logic miss);
        if (miss)
            return "miss";
        return "hit";
    endfunction

    function automatic string flow_note(input int flow);
        if (fl_note[flow] != "")
            return $sformatf(" [%s]", fl_note[flow]);
        if (fl_directed[flow] && fl_offset[flow] != 999)
            return $sformatf(" [directed trial, descriptor accepted at offset %0d from the write-back]", fl_offset[flow]);
        return "";
    endfunction

    // -----------------------------------------------------------------
    // Model state

    function automatic void clear_model();
        for (int slot = 0; slot < SLOTS; slot++) begin
            pk_alive[slot] = 1'b0;
            pk_sent[slot] = 1'b0;
            pk_next[slot] = -1;
            pk_past[slot] = -1;
            pk_calls[slot] = 0;
        end
        packets_alive = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
            fl_ctx[flow] = '0;
            fl_known[flow] = 1'b0;
            fl_sent_ctx[flow] = '0;
            fl_pool[flow] = 1'b0;
            fl_pool_slot[flow] = -1;
            fl_ever[flow] = 1'b0;
            fl_wb_cycle[flow] = -100000;
            fl_head[0][flow] = -1;
            fl_head[1][flow] = -1;
            fl_tail[0][flow] = -1;
            fl_tail[1][flow] = -1;
            fl_hold[flow] = 1'b0;
            fl_reads[flow] = 0;
            fl_read_set[flow] = 1'b0;
            fl_pair[flow] = 1'b0;
            fl_pair_taken[flow] = 1'b0;
            fl_note[flow] = "";
        end
        for (int lane = 0; lane < 2; lane++) begin
            ing_current_on[lane] = 1'b0;
            ing_current_flow[lane] = -1;
            tc_current_on[lane] = 1'b0;
            wb_current_on[lane] = 1'b0;
            ing_queue[lane].delete();
            tc_jobs[lane].delete();
            tc_expect[lane].delete();
            rr_known[lane] = 1'b0;
            for (int shard = 0; shard < 4; shard++) begin
                lookups[lane][shard].delete();
                lookup_seq[lane][shard] = 0;
            end
        end
        wb_jobs.delete();
        commands.delete();
        for (int index = 0; index < 512; index++) begin
            table_entry[index] = RESET_ENTRY;
            table_next[index] = RESET_ENTRY;
            table_pending[index] = 1'b0;
        end
        for (int engine = 0; engine < 16; engine++) begin
            engine_sent[engine] = 0;
            engine_check[engine] = 0;
            engine_hold[engine] = 1'b0;
            credit_due[engine].delete();
        end
        pulse_last = '0;
        pulse_before = '0;
        for (int index = 0; index < TALLIES; index++) begin
            tally[index] = 0;
            tally_start[index] = 0;
        end
        for (int index = 0; index < 64; index++) begin
            for (int shard = 0; shard < 4; shard++) begin
                merge_ring[index][shard] = 0;
                drop_ring[index][shard] = 0;
            end
        end
        for (int number = 0; number < 48; number++)
            counter_read[number] = 1'b0;
    endfunction

    function automatic int shard_tally(input int shard, input int which);
        return 8 + 7 * shard + which;
    endfunction

    // Counter bounds: the value read must lie between the count of events
    // sure to have happened before the command and those that may have
    // happened by its response.
    function automatic int counter_low(input int number, input int accept_cycle);
        int shard;
        int field;
        if (number < 8)
            return tally_start[number] + (number == 2 ? 1 : 0);
        shard = (number - 16) / 8;
        field = (number - 16) % 8;
        case (field)
            0: return tally_start[shard_tally(shard, T_DISP)];
            1: return tally_start[shard_tally(shard, T_MISS)];
            2: return tally_start[shard_tally(shard, T_PARK_SURE)];
            3: return tally_start[shard_tally(shard, T_PARK_SURE)];
            4: return merge_ring[(accept_cycle + 1) % 64][shard];
            default: return drop_ring[(accept_cycle + 1) % 64][shard];
        endcase
    endfunction

    function automatic int counter_high(input int number);
        int shard;
        int field;
        if (number < 8)
            return tally[number];
        shard = (number - 16) / 8;
        field = (number - 16) % 8;
        case (field)
            0: return tally[shard_tally(shard, T_ACC)];
            1: return tally[shard_tally(shard, T_MISS)] + tally[shard_tally(shard, T_ACC)]
                      - tally[shard_tally(shard, T_DISP)];
            2: return tally[shard_tally(shard, T_ACC)] - tally[shard_tally(shard, T_PARK_NO)];
            3: return tally[shard_tally(shard, T_ACC)] - tally[shard_tally(shard, T_PARK_NO)];
            4: return tally[shard_tally(shard, T_MERGE)];
            default: return tally[shard_tally(shard, T_DROP)];
        endcase
    endfunction

    // -----------------------------------------------------------------
    // Guard against erratum E1
    //
    // A write-back of a flow is offered when no packet of the flow waits or
    // is being offered, or when a waiting packet is known to have passed the
    // shard's update stage and so to be parked. The flow is not offered for
    // REOFFER_GAP cycles after its write-back. A lookup passed the update
    // stage once a later lookup of the same lane and shard was dispatched,
    // or LOOKUP_DEPTH later ones were accepted.

    function automatic logic flow_offered(input int flow);
        for (int lane = 0; lane < 2; lane++)
            if (ing_current_on[lane] && ing_current_flow[lane] == flow)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic logic guard_clear(input int flow);
        int slot;
        if (fl_unguarded[flow])
            return 1'b1;
        if (fl_head[0][flow] < 0 && fl_head[1][flow] < 0)
            return !flow_offered(flow);

        // A waiting packet past the update stage is parked, so the merge
        // releases it and the flow keeps its chain entry
        for (int lane = 0; lane < 2; lane++) begin
            slot = fl_head[lane][flow];
            if (slot >= 0 && pk_past[slot] >= 0)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic logic flow_may_offer(input int flow);
        if (fl_unguarded[flow])
            return 1'b1;
        for (int lane = 0; lane < 2; lane++)
            if (wb_current_on[lane] && int'(wb_current[lane].word[139:128]) == flow)
                return 1'b0;
        if (cycle < fl_wb_cycle[flow] + REOFFER_GAP)
            return 1'b0;
        return 1'b1;
    endfunction

    function automatic void mark_past(input int lane, input int shard, input int upto, input int when);
        pending_lookup_t front;
        int slot;
        while (lookups[lane][shard].size() > 0) begin
            front = lookups[lane][shard][0];
            if (int'(front.sequence_number) > upto)
                break;
            slot = front.reference % SLOTS;
            if (pk_alive[slot] && pk_ref[slot] == front.reference && pk_past[slot] < 0)
                pk_past[slot] = when;
            void'(lookups[lane][shard].pop_front());
        end
    endfunction

    // -----------------------------------------------------------------
    // Acceptance at the ingress, tail-call and write-back links

    function automatic void accept_descriptor(input int lane, input logic [391:0] word);
        logic [1:0]   kind;
        logic [319:0] key;
        logic [31:0]  crc;
        int           flow;
        int           shard;
        int           slot;
        command_t     command;

        kind = word[1:0];
        if (kind == KIND_PACKET) begin
            key = word[321:2];
            crc = crc32_key(key);
            flow = int'(crc[11:0]);
            shard = int'(crc[1:0]);
            slot = int'(word[345:322]) % SLOTS;
            tally[lane]++;
            tally[shard_tally(shard, T_ACC)]++;
            if (pk_alive[slot]) begin
                fail($sformatf("bench: reference slot %0d still in use", slot));
                return;
            end
            pk_alive[slot] = 1'b1;
            pk_sent[slot] = 1'b0;
            pk_ref[slot] = word[345:322];
            pk_flow[slot] = crc[11:0];
            pk_lane[slot] = lane[0];
            pk_sig[slot] = crc[31:12];
            pk_len[slot] = word[359:346];
            pk_time[slot] = word[383:360];
            pk_accept[slot] = cycle;
            pk_seq[slot] = lookup_seq[lane][shard];
            pk_next[slot] = -1;
            pk_past[slot] = -1;
            pk_calls[slot] = 0;
            packets_alive++;
            lookup_seq[lane][shard]++;
            lookups[lane][shard].push_back('{reference: word[345:322], sequence_number: 32'(pk_seq[slot])});
            mark_past(lane, shard, pk_seq[slot] - LOOKUP_DEPTH, cycle);
            if (fl_tail[lane][flow] >= 0)
                pk_next[fl_tail[lane][flow]] = slot;
            else
                fl_head[lane][flow] = slot;
            fl_tail[lane][flow] = slot;
            if (cycle - release_cycle >= window_low && cycle - release_cycle < window_high) begin
                window_accepted++;
                window_parts[(cycle - release_cycle - window_low) / WINDOW_CYCLES]++;
            end
        end else if (kind == KIND_CONFIG && lane == 0) begin
            tally[2]++;
            command.opcode = word[5:2];
            command.engine = word[9:6];
            command.argument = word[21:10];
            command.entry = word[129:66];
            command.reference = word[345:322];
            command.accept = 32'(cycle);
            command.low = '0;
            if (command.opcode == OP_COUNTER_READ && counter_exists(int'(command.argument[7:0])))
                command.low = 32'(counter_low(int'(command.argument[7:0]), cycle));
            if (command.opcode == OP_TABLE_WRITE && entry_mask(command.entry) != 16'd0) begin
                table_next[command.argument[8:0]] = command.entry;
                table_pending[command.argument[8:0]] = 1'b1;
            end
            commands.push_back(command);
        end else begin
            tally[3]++;
        end
        ing_current_on[lane] = 1'b0;
    endfunction

    function automatic void accept_tailcall(input int lane, input logic [175:0] word, input logic follow);
        tally[6]++;
        tc_expect[lane].push_back('{word: word, accept: 32'(cycle), follow: follow});
        tc_current_on[lane] = 1'b0;
    endfunction

    function automatic void accept_writeback(input int lane, input logic [143:0] word);
        int flow;
        int shard;
        int slot;
        flow = int'(word[139:128]);
        shard = flow % 4;
        tally[7]++;
        if (fl_pool[flow]) begin
            fl_ctx[flow] = ctx_merge(fl_sent_ctx[flow], word[127:0], word[140]);
            fl_known[flow] = 1'b1;
            fl_pool[flow] = 1'b0;
            slot = fl_pool_slot[flow];
            if (slot >= 0 && pk_alive[slot]) begin
                pk_alive[slot] = 1'b0;
                packets_alive--;
            end
            fl_pool_slot[flow] = -1;
            tally[shard_tally(shard, T_MERGE)]++;
        end else if (fl_pair[flow] && fl_wb_cycle[flow] == cycle) begin
            // The second write-back of a pair merges from the same copy, and
            // the write buffer keeps lane 1's merge as the newer
            if (lane == 1)
                fl_ctx[flow] = ctx_merge(fl_sent_ctx[flow], word[127:0], word[140]);
            fl_pair_taken[flow] = 1'b1;
            tally[shard_tally(shard, T_MERGE)]++;
        end else begin
            tally[shard_tally(shard, T_DROP)]++;
        end
        fl_wb_cycle[flow] = cycle;
        if (wb_current_on[lane]) begin
            wb_late_total += cycle - 1 - int'(wb_current[lane].due);
            if (cycle - 1 - int'(wb_current[lane].due) > wb_late_max)
                wb_late_max = cycle - 1 - int'(wb_current[lane].due);
        end
        wb_current_on[lane] = 1'b0;
    endfunction

    // -----------------------------------------------------------------
    // Engine model: follow-up work for a packet or tail-call it received

    function automatic void schedule_followup(input int slot);
        logic [127:0] ctx;
        logic [143:0] word;
        int           flow;
        int           lane;
        flow = int'(pk_flow[slot]);
        if (!fl_no_calls[flow] && pk_calls[slot] < tc_max && chance(tc_permille)) begin
            pk_calls[slot]++;
            lane = random_below(2);
            tc_jobs[lane].push_back('{
                word: make_tailcall(random128(), pk_flow[slot], pk_ref[slot],
                                    9'(random_range(tc_program_low, tc_program_high)), 3'(random32())),
                due: 32'(cycle + random_range(tc_delay_low, tc_delay_high))});
        end else begin
            ctx = random128();
            ctx[29:21] = 9'(random_range(wb_program_low, wb_program_high));
            word = make_writeback(ctx, pk_flow[slot], {3'(random32()), chance(evict_permille)});
            wb_jobs.push_back('{word: word, due: 32'(cycle + random_range(wb_delay_low, wb_delay_high)),
                               lane: 2'd2, forced: 1'b0});
        end
    endfunction

    // -----------------------------------------------------------------
    // Dispatch checks

    function automatic void check_entry(input int program_index, input logic [20:0] code, input int engine,
                                        input string what);
        logic [63:0] entry;
        logic [15:0] mask;
        logic        old_ok;
        logic        new_ok;
        entry = table_entry[program_index];
        mask = entry_mask(entry);
        old_ok = code === entry_code(entry) && mask[engine] === 1'b1;
        new_ok = 1'b0;
        if (table_pending[program_index]) begin
            entry = table_next[program_index];
            mask = entry_mask(entry);
            new_ok = code === entry_code(entry) && mask[engine] === 1'b1;
        end
        if (!old_ok && !new_ok)
            fail($sformatf("%s: code address %h and engine %0d do not match program_index entry %0d (%h)",
                           what, code, engine, program_index, table_entry[program_index]));
    endfunction

    function automatic void check_round_robin(input int lane, input int engine, input int program_index);
        logic [15:0] mask;
        int          expect_engine;
        if (rr_strict && rr_known[lane] && !table_pending[program_index]) begin
            mask = entry_mask(table_entry[program_index]);
            expect_engine = -1;
            for (int step = 1; step <= 16; step++) begin
                int candidate;
                candidate = (rr_last[lane] + step) % 16;
                if (mask[candidate] && engine_check[candidate] < ENGINE_CREDITS) begin
                    expect_engine = candidate;
                    break;
                end
            end
            if (engine != expect_engine)
                fail($sformatf("lane %0d chose engine %0d, round-robin after %0d gives %0d (mask %h)",
                               lane, engine, rr_last[lane], expect_engine, mask));
        end
        rr_last[lane] = engine;
        rr_known[lane] = 1'b1;
    endfunction

    function automatic void check_packet(input int lane, input logic [199:0] word, input int engine);
        int           slot;
        int           flow;
        int           shard;
        int           latency;
        logic [127:0] expected;
        logic         miss;
        logic [23:0]  reference;

        reference = word[41:18];
        slot = int'(reference) % SLOTS;
        if (!pk_alive[slot] || pk_ref[slot] !== reference || pk_sent[slot]) begin
            fail($sformatf("dispatch lane %0d: packet reference %h was not accepted or was already dispatched",
                           lane, reference));
            return;
        end
        flow = int'(pk_flow[slot]);
        shard = flow % 4;
        if (word[17:6] !== pk_flow[slot])
            fail($sformatf("packet %h: flow id %h, expected %h", reference, word[17:6], pk_flow[slot]));
        if (fl_head[pk_lane[slot]][flow] != slot)
            fail($sformatf("packet %h of flow %h overtook an earlier packet of its flow on ingress lane %0d",
                           reference, 12'(flow), pk_lane[slot]));
        if (fl_pool[flow])
            fail($sformatf("packet %h of flow %h dispatched while packet %h of that flow is in the engine pool",
                           reference, 12'(flow), pk_ref[fl_pool_slot[flow]]));
        miss = !ctx_hit(fl_ctx[flow], pk_sig[slot]);
        expected = ctx_update(fl_ctx[flow], pk_sig[slot], pk_len[slot], pk_time[slot]);
        if (word[199:72] !== expected)
            fail($sformatf("packet %h of flow %h (%s): context %h, expected %h%s", reference, 12'(flow),
                           hit_text(miss), word[199:72], expected, flow_note(flow)));
        if (word[50:42] !== ctx_program(expected))
            fail($sformatf("packet %h: program index %0d, expected %0d", reference, word[50:42],
                           ctx_program(expected)));
        check_entry(int'(ctx_program(expected)), word[71:51], engine, $sformatf("packet %h", reference));
        check_round_robin(lane, engine, int'(ctx_program(expected)));

        latency = cycle - 1 - pk_accept[slot];
        if (latency > max_dispatch_latency)
            max_dispatch_latency = latency;
        if (latency > lane_latency[lane])
            lane_latency[lane] = latency;

        // Parked or not, where the ports can tell
        tally[shard_tally(shard, T_DISP)]++;
        if (miss)
            tally[shard_tally(shard, T_MISS)]++;
        if (!fl_ever[flow])
            tally[shard_tally(shard, T_PARK_NO)]++;
        else if (pk_past[slot] >= 0 && pk_past[slot] <= fl_wb_cycle[flow] + 2)
            tally[shard_tally(shard, T_PARK_SURE)]++;
        else if (pk_accept[slot] > fl_wb_cycle[flow] + MERGE_WINDOW - 6)
            tally[shard_tally(shard, T_PARK_NO)]++;

        fl_sent_ctx[flow] = expected;
        fl_pool[flow] = 1'b1;
        fl_pool_slot[flow] = slot;
        fl_ever[flow] = 1'b1;
        pk_sent[slot] = 1'b1;
        if (fl_head[pk_lane[slot]][flow] == slot) begin
            fl_head[pk_lane[slot]][flow] = pk_next[slot];
            if (pk_next[slot] < 0)
                fl_tail[pk_lane[slot]][flow] = -1;
        end
        mark_past(int'(pk_lane[slot]), shard, pk_seq[slot], cycle - 5);
        pk_order[slot] = dispatched_packets;
        dispatched_packets++;
        schedule_followup(slot);
    endfunction

    function automatic void check_tailcall(input int lane, input logic [199:0] word, input int engine);
        tailcall_expect_t expect_word;
        int               slot;
        int               latency;
        if (tc_expect[lane].size() == 0) begin
            fail($sformatf("dispatch lane %0d: tail-call word with no tail-call accepted on tc%0d", lane, lane));
            return;
        end
        expect_word = tc_expect[lane].pop_front();
        if (word[17:6] !== expect_word.word[139:128] || word[41:18] !== expect_word.word[163:140]
            || word[50:42] !== expect_word.word[172:164] || word[199:72] !== expect_word.word[127:0])
            fail($sformatf("tail-call on lane %0d: flow %h reference %h program_index %0d context %h, expected %h %h %0d %h",
                           lane, word[17:6], word[41:18], word[50:42], word[199:72],
                           expect_word.word[139:128], expect_word.word[163:140],
                           expect_word.word[172:164], expect_word.word[127:0]));
        check_entry(int'(expect_word.word[172:164]), word[71:51], engine,
                    $sformatf("tail-call %h", expect_word.word[163:140]));
        check_round_robin(lane, engine, int'(expect_word.word[172:164]));
        latency = cycle - 1 - int'(expect_word.accept);
        if (latency > max_tailcall_latency)
            max_tailcall_latency = latency;
        if (latency > lane_tailcall_latency[lane])
            lane_tailcall_latency[lane] = latency;
        dispatched_calls++;
        if (expect_word.follow) begin
            slot = int'(expect_word.word[163:140]) % SLOTS;
            if (pk_alive[slot] && pk_sent[slot] && pk_ref[slot] == expect_word.word[163:140])
                schedule_followup(slot);
        end
    endfunction

    function automatic void check_response(input logic [199:0] word, input int engine);
        command_t    command;
        logic [20:0] status;
        logic [11:0] flow_field;
        logic [8:0]  program_field;
        int          number;
        int          low;
        int          high;
        int          flow;
        logic [63:0] entry;

        if (commands.size() == 0) begin
            fail("configuration response with no command accepted");
            return;
        end
        command = commands.pop_front();
        dispatched_responses++;
        status = STATUS_UNKNOWN;
        flow_field = 12'd0;
        program_field = 9'd0;
        case (command.opcode)
            OP_TABLE_WRITE: begin
                program_field = command.argument[8:0];
                if (entry_mask(command.entry) == 16'd0) begin
                    status = STATUS_REFUSED;
                    if (word[135:72] !== 64'd0)
                        fail($sformatf("refused table write %0d: data %h, expected zero",
                                       command.argument[8:0], word[135:72]));
                end else begin
                    status = STATUS_DONE;
                    if (word[135:72] !== command.entry)
                        fail($sformatf("table write %0d: data %h, expected %h", command.argument[8:0],
                                       word[135:72], command.entry));
                    table_entry[command.argument[8:0]] = command.entry;
                    table_pending[command.argument[8:0]] = 1'b0;
                end
            end
            OP_TABLE_READ: begin
                program_field = command.argument[8:0];
                status = STATUS_DONE;
                entry = table_entry[command.argument[8:0]];
                if (word[135:72] !== entry)
                    fail($sformatf("table read %0d: data %h, expected %h", command.argument[8:0],
                                   word[135:72], entry));
            end
            OP_COUNTER_READ: begin
                number = int'(command.argument[7:0]);
                if (counter_exists(number)) begin
                    status = STATUS_DONE;
                    low = int'(command.low);
                    high = counter_high(number);
                    if ($isunknown(word[72 +: 32]) || int'(word[72 +: 32]) < low || int'(word[72 +: 32]) > high)
                        fail($sformatf("counter %0d read %0d, expected %0d to %0d", number,
                                       word[72 +: 32], low, high));
                    counter_seen[number] = int'(word[72 +: 32]);
                    counter_read[number] = 1'b1;
                end
            end
            OP_CONTEXT_READ: begin
                flow = int'(command.argument);
                flow_field = command.argument;
                status = STATUS_DONE;
                if (fl_reads[flow] > 0)
                    fl_reads[flow]--;
                if (fl_read_set[flow]) begin
                    fl_read_set[flow] = 1'b0;
                    if (word[199:72] !== fl_read_expect[flow])
                        fail($sformatf("context read of flow %h against its write-back: %h, expected %h%s", flow,
                                       word[199:72], fl_read_expect[flow], flow_note(flow)));
                end else if (fl_known[flow] && word[199:72] !== fl_ctx[flow])
                    fail($sformatf("context read of flow %h: %h, expected %h", flow, word[199:72], fl_ctx[flow]));
                if (!fl_known[flow] && word[72] !== 1'b0)
                    fail($sformatf("context read of flow %h: %h, expected an invalid context", flow,
                                   word[199:72]));
            end
            default: status = STATUS_UNKNOWN;
        endcase
        if (word[5:2] !== command.engine || word[17:6] !== flow_field || word[41:18] !== command.reference
            || word[50:42] !== program_field || word[71:51] !== status)
            fail($sformatf("response to command %0d (reference %h): engine %0d flow %h reference %h program_index %0d status %0d, expected %0d %h %h %0d %0d",
                           command.opcode, command.reference, word[5:2], word[17:6], word[41:18], word[50:42],
                           word[71:51], command.engine, flow_field, command.reference, program_field, status));
        rr_known[0] = 1'b0;
    endfunction

    function automatic void observe_dispatch(input int lane, input logic [199:0] word);
        int engine;
        engine = int'(word[5:2]);
        tally[4 + lane]++;
        if ($isunknown(word[5:0])) begin
            fail($sformatf("dispatch lane %0d: unknown kind or engine (%h)", lane, word[5:0]));
            return;
        end
        engine_check[engine]++;
        if (engine_check[engine] > ENGINE_CREDITS)
            fail($sformatf("dispatch lane %0d: engine %0d has no credit left (%0d words outstanding)",
                           lane, engine, engine_check[engine]));
        engine_sent[engine]++;
        credit_due[engine].push_back(32'(cycle + random_range(credit_delay_low, credit_delay_high)));
        case (word[1:0])
            WORD_PACKET:   check_packet(lane, word, engine);
            WORD_TAILCALL: check_tailcall(lane, word, engine);
            WORD_RESPONSE: begin
                if (lane != 0)
                    fail("configuration response on dispatch lane 1");
                check_response(word, engine);
            end
            default: fail($sformatf("dispatch lane %0d: reserved kind 3", lane));
        endcase
    endfunction

    // -----------------------------------------------------------------
    // Drivers

    function automatic logic wb_eligible(input writeback_job_t job, input int lane, output logic guarded);
        int flow;
        flow = int'(job.word[139:128]);
        guarded = 1'b0;
        if (int'(job.due) > cycle)
            return 1'b0;
        if (job.lane != 2'd2 && int'(job.lane) != lane)
            return 1'b0;
        if (fl_hold[flow] || fl_reads[flow] > 0)
            return 1'b0;
        if (!job.forced && !guard_clear(flow)) begin
            guarded = 1'b1;
            for (int side = 0; side < 2; side++)
                if (fl_head[side][flow] >= 0)
                    flush_need[side][flow % 4] = 1'b1;
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void drive_engine();
        logic [15:0] pulses;
        logic [15:0] legit;
        logic        guarded;
        int          guarded_flow;

        for (int lane = 0; lane < 2; lane++)
            for (int shard = 0; shard < 4; shard++)
                flush_need[lane][shard] = 1'b0;

        // Credits, on the pool's own schedule
        pulses = '0;
        for (int engine = 0; engine < 16; engine++) begin
            if (engine_hold[engine] && cycle >= engine_release[engine] && engine_release[engine] >= 0)
                engine_hold[engine] = 1'b0;
            if (!engine_hold[engine] && credit_due[engine].size() > 0 && int'(credit_due[engine][0]) <= cycle) begin
                pulses[engine] = 1'b1;
                void'(credit_due[engine].pop_front());
                engine_sent[engine]--;
            end
        end
        legit = pulses;
        // Stray pulses only while nothing is in flight: a pulse counted in the
        // cycle of a dispatch to its engine is a real credit to the block
        if (spurious_permille > 0 && chance(spurious_permille) && quiet()) begin
            int engine;
            engine = random_below(16);
            if (engine_sent[engine] == 0)
                pulses[engine] = 1'b1;
        end
        if (hold_permille > 0 && chance(hold_permille)) begin
            int engine;
            engine = random_below(16);
            if (!engine_hold[engine]) begin
                engine_hold[engine] = 1'b1;
                engine_release[engine] = cycle + random_range(10, 120);
            end
        end
        pulse_last = legit;
        crd_next = pulses;

        // Tail-calls, in order of readiness on each lane
        for (int lane = 0; lane < 2; lane++) begin
            if (!tc_current_on[lane]) begin
                for (int index = 0; index < tc_jobs[lane].size(); index++) begin
                    if (int'(tc_jobs[lane][index].due) <= cycle) begin
                        tc_current[lane] = tc_jobs[lane][index].word;
                        tc_current_on[lane] = 1'b1;
                        tc_jobs[lane].delete(index);
                        break;
                    end
                end
            end
            tc_next_valid[lane] = tc_current_on[lane] && !(tc_gap > 0 && chance(tc_gap));
            tc_next_data[lane] = tc_current_on[lane] ? tc_current[lane] : 176'(random128());
        end

        // Write-backs, chosen again every cycle
        for (int lane = 0; lane < 2; lane++) begin
            if (wb_current_on[lane]) begin
                wb_jobs.push_front(wb_current[lane]);
                wb_current_on[lane] = 1'b0;
            end
        end
        guarded_flow = -1;
        for (int lane = 0; lane < 2; lane++) begin
            // Jobs bound to this lane go first, so that directed timing holds
            if (!(wb_gap > 0 && chance(wb_gap))) begin
                for (int pass = 0; pass < 2 && !wb_current_on[lane]; pass++) begin
                    for (int index = 0; index < wb_jobs.size(); index++) begin
                        if ((pass == 0) != (int'(wb_jobs[index].lane) == lane))
                            continue;
                        if (wb_eligible(wb_jobs[index], lane, guarded)) begin
                            wb_current[lane] = wb_jobs[index];
                            wb_current_on[lane] = 1'b1;
                            wb_jobs.delete(index);
                            break;
                        end
                        if (guarded && guarded_flow < 0)
                            guarded_flow = int'(wb_jobs[index].word[139:128]);
                    end
                end
            end
            wb_next_valid[lane] = wb_current_on[lane];
            wb_next_data[lane] = wb_current_on[lane] ? wb_current[lane].word : 144'(random128());
        end

        // With the block idle, the held lookup can only move after this merge
        if (guarded_flow >= 0 && idle_cycles >= 48) begin
            for (int index = 0; index < wb_jobs.size(); index++) begin
                if (int'(wb_jobs[index].word[139:128]) == guarded_flow) begin
                    wb_jobs[index].forced = 1'b1;
                    break;
                end
            end
            guard_releases++;
            idle_cycles = 0;
        end
    endfunction

    function automatic logic make_packet(input int lane, output logic [391:0] word, output int flow);
        logic [319:0] key;
        logic [31:0]  crc;
        int           index;
        int           shard;
        for (int tries = 0; tries < 64; tries++) begin
            if (shard_turns) begin
                shard = turn_shard[lane][turn_next[lane]];
                index = shard_pool[shard][lane][random_below(shard_pool[shard][lane].size())];
            end else if (pool_listed) begin
                index = pool_list[random_below(pool_list.size())];
            end else begin
                index = pool_base + random_below(pool_size);
            end
            key = key_of(32'(index));
            crc = crc32_key(key);
            if (crc[11] != lane[0])
                continue;
            flow = int'(crc[11:0]);
            if (fl_directed[flow] || !flow_may_offer(flow))
                continue;
            word = make_descriptor(KIND_PACKET, key, 24'(next_reference()), 14'(random32()),
                                   24'(cycle - release_cycle), 8'(random32()));
            if (shard_turns)
                turn_next[lane] = (turn_next[lane] + 1) % 3;
            return 1'b1;
        end
        flow = -1;
        return 1'b0;
    endfunction

    function automatic logic [391:0] make_random_command();
        int          opcode;
        int          argument;
        logic [63:0] entry;
        int          flow;
        opcode = random_range(1, 4);
        argument = random_below(4096);
        entry = {random32(), random32()};
        case (opcode)
            OP_TABLE_WRITE: begin
                argument = random_range(tc_program_low, tc_program_high);
                if (table_pending[argument])
                    opcode = OP_TABLE_READ;
                if (chance(100))
                    entry[36:21] = 16'd0;
                else if (entry[36:21] == 16'd0)
                    entry[21] = 1'b1;
            end
            OP_TABLE_READ: argument = random_below(512);
            OP_COUNTER_READ: argument = random_below(60);
            default: begin
                flow = -1;
                for (int tries = 0; tries < 8; tries++) begin
                    argument = random_below(4096);
                    if (!fl_directed[argument] && cycle - fl_wb_cycle[argument] > 64) begin
                        flow = argument;
                        break;
                    end
                end
                if (flow < 0)
                    opcode = OP_COUNTER_READ;
                else
                    fl_reads[flow]++;
            end
        endcase
        return make_descriptor(KIND_CONFIG, make_command(4'(opcode), 4'(random32()), 12'(argument), entry),
                               24'(next_reference()), '0, '0, '0);
    endfunction

    function automatic void drive_ingress();
        ingress_item_t item;
        logic [391:0]  word;
        int            flow;
        for (int lane = 0; lane < 2; lane++) begin
            if (!ing_current_on[lane] && ing_queue[lane].size() > 0 && int'(ing_queue[lane][0].due) <= cycle) begin
                item = ing_queue[lane][0];
                flow = (item.word[1:0] == KIND_PACKET) ? int'(flow_of(item.word[321:2])) : -1;
                if (flow < 0 || flow_may_offer(flow)) begin
                    void'(ing_queue[lane].pop_front());
                    ing_current[lane] = item.word;
                    ing_current_flow[lane] = flow;
                    ing_current_on[lane] = 1'b1;
                end
            end
            // A fresh flow behind held lookups: once it is dispatched, every
            // lookup of that lane and shard before it has passed the update stage
            if (!ing_current_on[lane] && ing_queue[lane].size() == 0 && !gen_on[lane]) begin
                for (int shard = 0; shard < 4; shard++) begin
                    if (flush_need[lane][shard] && cycle - flush_last[lane][shard] > 40) begin
                        word = make_descriptor(KIND_PACKET, find_key(shard, -1, lane), 24'(next_reference()),
                                               14'(random32()), 24'(cycle - release_cycle), 8'(random32()));
                        ing_current[lane] = word;
                        ing_current_flow[lane] = int'(flow_of(word[321:2]));
                        ing_current_on[lane] = 1'b1;
                        flush_last[lane][shard] = cycle;
                        flushes++;
                        break;
                    end
                end
            end
            if (!ing_current_on[lane] && gen_on[lane] && chance(gen_rate)) begin
                if (lane == 0 && config_permille > 0 && chance(config_permille)) begin
                    ing_current[lane] = make_random_command();
                    ing_current_flow[lane] = -1;
                    ing_current_on[lane] = 1'b1;
                end else if (drop_permille > 0 && chance(drop_permille)) begin
                    word = make_descriptor(lane == 1 && chance(300) ? KIND_CONFIG : 2'(random_range(2, 3)),
                                           {random128(), random128(), random128()}, 24'(next_reference()),
                                           14'(random32()), 24'(random32()), 8'(random32()));
                    ing_current[lane] = word;
                    ing_current_flow[lane] = -1;
                    ing_current_on[lane] = 1'b1;
                end else if (make_packet(lane, word, flow)) begin
                    ing_current[lane] = word;
                    ing_current_flow[lane] = flow;
                    ing_current_on[lane] = 1'b1;
                end else begin
                    offer_misses++;
                end
            end
            ing_next_valid[lane] = ing_current_on[lane] && !(ing_gap > 0 && chance(ing_gap));
            ing_next_data[lane] = ing_current_on[lane] ? ing_current[lane]
                                                       : {random128(), random128(), random128(), 8'(random32())};
        end
    endfunction

    // -----------------------------------------------------------------
    // Main cycle: sample the ports before the edge, check, then choose what
    // to drive at the falling edge. Inputs change on the falling edge so
    // that flops behind clock gates never race them.

    always @(posedge clk) begin
        logic        activity;
        int          rel;

        cycle = cycle + 1;
        rel = cycle - release_cycle;
        for (int engine = 0; engine < 16; engine++)
            if (pulse_before[engine])
                engine_check[engine]--;
        pulse_before = pulse_last;
        pulse_last = '0;
        for (int index = 0; index < TALLIES; index++)
            tally_start[index] = tally[index];
        for (int shard = 0; shard < 4; shard++) begin
            merge_ring[cycle % 64][shard] = tally[shard_tally(shard, T_MERGE)];
            drop_ring[cycle % 64][shard] = tally[shard_tally(shard, T_DROP)];
        end
        activity = 1'b0;

        // Reset and scrub: nothing may be accepted or dispatched
        if (cycle >= judge_from) begin
            for (int lane = 0; lane < 2; lane++) begin
                if ($isunknown({ing_ready[lane], tc_ready[lane], wb_ready[lane]}))
                    fail($sformatf("lane %0d: a ready unknown at edge %0d after rst_n fell or later", lane,
                                   READY_LOW_EDGE));
                if (cycle >= dispatch_from) begin
                    if ($isunknown(dsp_valid[lane]))
                        fail($sformatf("dsp%0d_valid unknown at edge %0d after rst_n fell or later", lane,
                                       DISPATCH_LOW_EDGE));
                    if (dispatch_quiet && dsp_valid[lane] === 1'b1)
                        fail($sformatf("dsp%0d_valid high during reset or scrub", lane));
                end
            end
            if (in_reset || rel < SCRUB_CYCLES) begin
                for (int lane = 0; lane < 2; lane++) begin
                    check_ready_low($sformatf("ing%0d_ready", lane), ing_ready[lane], ing_valid[lane], rel);
                    check_ready_low($sformatf("tc%0d_ready", lane), tc_ready[lane], tc_valid[lane], rel);
                    check_ready_low($sformatf("wb%0d_ready", lane), wb_ready[lane], wb_valid[lane], rel);
                end
            end
            if (in_reset) begin
                if (ready_low_edge < 0 && {ing_ready[0], ing_ready[1], tc_ready[0], tc_ready[1], wb_ready[0],
                                           wb_ready[1]} === 6'd0)
                    ready_low_edge = cycle - reset_fall;
                if (dispatch_low_edge < 0 && {dsp_valid[0], dsp_valid[1]} === 2'd0)
                    dispatch_low_edge = cycle - reset_fall;
            end else begin
                if (ready_rise < 0 && ({ing_ready[0], ing_ready[1], tc_ready[0], tc_ready[1], wb_ready[0],
                                        wb_ready[1]} & 6'h3f) != 6'd0)
                    ready_rise = rel;
                for (int lane = 0; lane < 2; lane++) begin
                    if (ing_ready[lane] === 1'b1) ready_seen[lane] = 1'b1;
                    if (tc_ready[lane] === 1'b1) ready_seen[2 + lane] = 1'b1;
                    if (wb_ready[lane] === 1'b1) ready_seen[4 + lane] = 1'b1;
                end
                if (rel == 281)
                    for (int link = 0; link < 6; link++)
                        if (!ready_seen[link])
                            fail($sformatf("ready %0d still low 280 cycles after reset release", link));
            end
        end

        if (!in_reset && cycle >= judge_from) begin
            // Dispatches first: they were chosen before this edge's handshakes
            for (int lane = 0; lane < 2; lane++) begin
                if (dsp_valid[lane] === 1'b1 && !dispatch_quiet) begin
                    observe_dispatch(lane, dsp_data[lane]);
                    activity = 1'b1;
                end
            end

            // Handshakes
            for (int lane = 0; lane < 2; lane++) begin
                if (ing_valid[lane] && ing_ready[lane] === 1'b1) begin
                    accept_descriptor(lane, ing_data[lane]);
                    dispatch_quiet = 1'b0;
                    activity = 1'b1;
                end
                if (tc_valid[lane] && tc_ready[lane] === 1'b1) begin
                    accept_tailcall(lane, tc_data[lane], 1'b1);
                    dispatch_quiet = 1'b0;
                    activity = 1'b1;
                end
                if (wb_valid[lane] && wb_ready[lane] === 1'b1) begin
                    accept_writeback(lane, wb_data[lane]);
                    dispatch_quiet = 1'b0;
                    activity = 1'b1;
                end
            end

            // Stalls
            if (rel >= window_low && rel < window_high)
                if ((ing_valid[0] && ing_ready[0] !== 1'b1) || (ing_valid[1] && ing_ready[1] !== 1'b1))
                    window_stalls++;
            for (int lane = 0; lane < 2; lane++) begin
                if (ing_valid[lane] && ing_ready[lane] !== 1'b1) stall_ingress++;
                if (tc_valid[lane] && tc_ready[lane] !== 1'b1) stall_tailcall++;
                if (wb_valid[lane] && wb_ready[lane] !== 1'b1) stall_writeback++;
            end
        end

        if (activity) begin
            idle_cycles = 0;
            last_progress = cycle;
        end else begin
            idle_cycles++;
        end

        // Next inputs
        if (in_reset || hold_drivers) begin
            for (int lane = 0; lane < 2; lane++) begin
                ing_next_valid[lane] = in_reset && reset_offer;
                tc_next_valid[lane] = in_reset && reset_offer;
                wb_next_valid[lane] = in_reset && reset_offer;
                ing_next_data[lane] = {random128(), random128(), random128(), 8'(random32())};
                tc_next_data[lane] = 176'(random128());
                wb_next_data[lane] = 144'(random128());
            end
            crd_next = (in_reset && spurious_permille > 0) ? 16'(random32()) : '0;
        end else begin
            drive_engine();
            drive_ingress();
        end

        if (!finished && cycle - last_progress > 3000 && !quiet())
            fail("no progress for 3000 cycles with work outstanding");
    end

    // A ready high while rst_n is low or during the scrub, and whether the
    // transfer on its link was taken
    function automatic void check_ready_low(input string name, input logic ready, input logic valid, input int rel);
        string taken;
        if (ready !== 1'b1)
            return;
        taken = valid ? ", and the transfer offered there was taken" : "";
        if (in_reset)
            fail($sformatf("reset: %s high at edge %0d after rst_n fell, but every ready must be low from edge %0d on%s",
                           name, cycle - reset_fall, READY_LOW_EDGE, taken));
        else
            fail($sformatf("reset: %s high %0d cycles after rst_n rose, during the scrub%s", name, rel, taken));
    endfunction

    always @(negedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            ing_valid[lane] <= ing_next_valid[lane];
            ing_data[lane] <= ing_next_data[lane];
            tc_valid[lane] <= tc_next_valid[lane];
            tc_data[lane] <= tc_next_data[lane];
            wb_valid[lane] <= wb_next_valid[lane];
            wb_data[lane] <= wb_next_data[lane];
        end
        dsp_crd <= crd_next;
    end

    // -----------------------------------------------------------------
    // Test steps

    function automatic logic quiet();
        for (int lane = 0; lane < 2; lane++) begin
            if (ing_current_on[lane] || ing_queue[lane].size() > 0)
                return 1'b0;
            if (tc_current_on[lane] || tc_jobs[lane].size() > 0 || tc_expect[lane].size() > 0)
                return 1'b0;
            if (wb_current_on[lane])
                return 1'b0;
        end
        if (packets_alive > 0 || wb_jobs.size() > 0 || commands.size() > 0)
            return 1'b0;
        for (int engine = 0; engine < 16; engine++)
            if (engine_sent[engine] != 0 || engine_check[engine] != 0)
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic step(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic apply_reset(input int length);
        @(negedge clk);
        assert_reset(length);
    endtask

    // rst_n falls in this cycle, after the rising edge that counts as edge 0.
    // With reset_offer every link offers a transfer at every edge of the
    // reset from edge reset_offer_from (1 or 2).
    task automatic assert_reset(input int length);
        #(period_ns * 0.1);
        hold_drivers = 1'b1;
        for (int lane = 0; lane < 2; lane++) begin
            ing_valid[lane] = reset_offer && reset_offer_from == 1;
            tc_valid[lane] = reset_offer && reset_offer_from == 1;
            wb_valid[lane] = reset_offer && reset_offer_from == 1;
        end
        dsp_crd = '0;
        #(period_ns * 0.2);
        rst_n = 1'b0;
        in_reset = 1'b1;
        dispatch_quiet = 1'b1;
        reset_fall = cycle;
        judge_from = cycle + READY_LOW_EDGE;
        dispatch_from = cycle + DISPATCH_LOW_EDGE;
        ready_low_edge = -1;
        dispatch_low_edge = -1;
        ready_rise = -1;
        clear_model();
        repeat (length) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        in_reset = 1'b0;
        release_cycle = cycle + 1;
        for (int link = 0; link < 6; link++)
            ready_seen[link] = 1'b0;
        hold_drivers = 1'b0;
    endtask

    task automatic wait_ready();
        int start;
        start = cycle;
        while (!(ready_seen[0] && ready_seen[1] && ready_seen[2] && ready_seen[3] && ready_seen[4] && ready_seen[5])) begin
            step(1);
            if (cycle - start > 400) begin
                fail("readies did not rise after reset");
                return;
            end
        end
    endtask

    task automatic drain(input int limit);
        int start;
        gen_on[0] = 1'b0;
        gen_on[1] = 1'b0;
        start = cycle;
        while (!quiet() && !finished) begin
            step(1);
            if (cycle - start > limit) begin
                report_outstanding();
                fail($sformatf("traffic did not drain within %0d cycles", limit));
                return;
            end
        end
        step(4);
    endtask

    function automatic string writeback_state(input int flow);
        logic guarded;
        for (int index = 0; index < wb_jobs.size(); index++)
            if (int'(wb_jobs[index].word[139:128]) == flow)
                return $sformatf("queued, due %0d%s%s", wb_jobs[index].due, fl_hold[flow] ? ", held" : "",
                                 guard_clear(flow) ? "" : ", guarded");
        if (cycle - fl_wb_cycle[flow] < 100000)
            return $sformatf("last accepted at %0d", fl_wb_cycle[flow]);
        return "none";
    endfunction

    function automatic void report_outstanding();
        int shown;
        shown = 0;
        $display("INFO outstanding: %0d packets, %0d write-backs queued, %0d commands, tail-calls %0d/%0d queued %0d/%0d expected",
                 packets_alive, wb_jobs.size(), commands.size(), tc_jobs[0].size(), tc_jobs[1].size(),
                 tc_expect[0].size(), tc_expect[1].size());
        for (int slot = 0; slot < SLOTS && shown < 8; slot++) begin
            if (pk_alive[slot] && !pk_sent[slot]) begin
                $display("INFO   packet %h flow %h lane %0d accepted at %0d not dispatched; flow %s, its write-back %s",
                         pk_ref[slot], pk_flow[slot], pk_lane[slot], pk_accept[slot],
                         fl_pool[pk_flow[slot]] ? "in the pool" : "not in the pool",
                         writeback_state(int'(pk_flow[slot])));
                shown++;
            end
        end
        for (int engine = 0; engine < 16; engine++)
            if (engine_sent[engine] != 0)
                $display("INFO   engine %0d: %0d credits not returned", engine, engine_sent[engine]);
    endfunction

    function automatic void queue_packet_word(input int lane, input logic [319:0] key, input int due,
                                              output int reference);
        reference = next_reference();
        ing_queue[lane].push_back('{word: make_descriptor(KIND_PACKET, key, 24'(reference), 14'(random32()),
                                                          24'(cycle - release_cycle), 8'(random32())),
                                     due: 32'(due)});
    endfunction

    function automatic void queue_command(input logic [3:0] opcode, input int engine, input int argument,
                                          input logic [63:0] entry);
        if (opcode == OP_CONTEXT_READ)
            fl_reads[argument]++;
        ing_queue[0].push_back('{word: make_descriptor(KIND_CONFIG, make_command(opcode, 4'(engine), 12'(argument), entry),
                                                       24'(next_reference()), '0, '0, '0),
                                 due: 32'(cycle)});
    endfunction

    task automatic wait_commands();
        int start;
        start = cycle;
        while ((ing_queue[0].size() > 0 || ing_current_on[0] || commands.size() > 0) && !finished) begin
            step(1);
            if (cycle - start > 2000) begin
                fail("configuration commands not answered");
                return;
            end
        end
    endtask

    task automatic write_entry(input int index, input logic [20:0] code, input logic [15:0] mask);
        queue_command(OP_TABLE_WRITE, random_below(16), index, {27'(random32()), mask, code});
    endtask

    // Reads every counter in a quiet period, where each must be exact
    task automatic read_counters();
        for (int number = 0; number < 48; number++)
            if (counter_exists(number))
                queue_command(OP_COUNTER_READ, random_below(16), number, '0);
        wait_commands();
        for (int shard = 0; shard < 4; shard++) begin
            $display("INFO shard %0d: %0d lookups, %0d misses, %0d parked, %0d released, %0d merged, %0d dropped", shard,
                     counter_seen[16 + 8 * shard], counter_seen[16 + 8 * shard + 1], counter_seen[16 + 8 * shard + 2],
                     counter_seen[16 + 8 * shard + 3], counter_seen[16 + 8 * shard + 4], counter_seen[16 + 8 * shard + 5]);
            if (counter_seen[16 + 8 * shard + 2] != counter_seen[16 + 8 * shard + 3])
                fail($sformatf("shard %0d: %0d packets parked but %0d released", shard,
                               counter_seen[16 + 8 * shard + 2], counter_seen[16 + 8 * shard + 3]));
            if (counter_seen[16 + 8 * shard + 4] + counter_seen[16 + 8 * shard + 5] == 0
                && counter_seen[16 + 8 * shard] > 0)
                fail($sformatf("shard %0d: lookups but no write-back counted", shard));
        end
    endtask

    // A key of the directed pool with the given shard, bank and lane
    // (-1 for any) whose flow id is unused
    function automatic logic [319:0] find_key(input int shard, input int bank, input int lane);
        logic [319:0] key;
        logic [31:0]  crc;
        int           flow;
        for (int tries = 0; tries < 100000; tries++) begin
            directed_key++;
            key = key_of(32'(directed_key));
            crc = crc32_key(key);
            flow = int'(crc[11:0]);
            if (shard >= 0 && int'(crc[1:0]) != shard) continue;
            if (bank >= 0 && int'(crc[3:2]) != bank) continue;
            if (lane >= 0 && int'(crc[11]) != lane) continue;
            if (fl_directed[flow] || fl_pool[flow] || fl_head[0][flow] >= 0 || fl_head[1][flow] >= 0) continue;
            if (cycle - fl_wb_cycle[flow] < 100) continue;
            return key;
        end
        fail("bench: no free directed key");
        return key;
    endfunction

    function automatic void reserve_flow(input logic [319:0] key, input logic guarded, input int offset);
        int flow;
        flow = int'(flow_of(key));
        fl_directed[flow] = 1'b1;
        fl_unguarded[flow] = !guarded;
        fl_no_calls[flow] = 1'b1;
        fl_offset[flow] = offset;
    endfunction

    function automatic void set_pool(input int base, input int size);
        pool_listed = 1'b0;
        pool_base = base;
        pool_size = size;
    endfunction

    // Builds a pool of keys whose flows fall in one shard and bank
    function automatic void set_pool_bank(input int shard, input int bank, input int count);
        logic [31:0] crc;
        pool_list.delete();
        for (int index = 32'h00200000; pool_list.size() < count; index++) begin
            crc = crc32_key(key_of(32'(index)));
            if (int'(crc[1:0]) == shard && int'(crc[3:2]) == bank)
                pool_list.push_back(index);
        end
        pool_listed = 1'b1;
    endfunction

    // Keys of `count` flows in every shard, one key a flow, listed by shard
    // and by the lane that bit 11 of the CRC gives
    function automatic void set_pool_shards(input int count);
        logic [31:0] crc;
        logic        listed [FLOWS];
        int          listed_count [0:3];
        int          total;
        int          shard;
        for (int flow = 0; flow < FLOWS; flow++)
            listed[flow] = 1'b0;
        for (shard = 0; shard < 4; shard++) begin
            listed_count[shard] = 0;
            shard_pool[shard][0].delete();
            shard_pool[shard][1].delete();
        end
        total = 0;
        for (int index = 32'h00d00000; total < 4 * count; index++) begin
            crc = crc32_key(key_of(32'(index)));
            shard = int'(crc[1:0]);
            if (listed[crc[11:0]] || listed_count[shard] == count)
                continue;
            listed[crc[11:0]] = 1'b1;
            listed_count[shard]++;
            total++;
            shard_pool[shard][crc[11]].push_back(index);
        end
    endfunction

    function automatic void default_traffic();
        gen_rate = 1000;
        set_pool(0, 65536);
        tc_permille = 0;
        tc_max = 0;
        tc_program_low = 0;
        tc_program_high = 511;
        wb_program_low = 0;
        wb_program_high = 511;
        wb_delay_low = 20;
        wb_delay_high = 20;
        tc_delay_low = 8;
        tc_delay_high = 8;
        credit_delay_low = 8;
        credit_delay_high = 8;
        evict_permille = 60;
        ing_gap = 0;
        tc_gap = 0;
        wb_gap = 0;
        spurious_permille = 0;
        hold_permille = 0;
        config_permille = 0;
        drop_permille = 0;
        shard_turns = 1'b0;
        rr_strict = 1'b0;
    endfunction

    task automatic traffic(input int cycles);
        gen_on[0] = 1'b1;
        gen_on[1] = 1'b1;
        step(cycles);
        gen_on[0] = 1'b0;
        gen_on[1] = 1'b0;
    endtask

    task automatic start(input int reset_length);
        apply_reset(reset_length);
        wait_ready();
    endtask

    task automatic finish(input logic counters);
        drain(4000);
        if (counters && !finished)
            read_counters();
        $display("INFO packets %0d, tail-calls %0d, responses %0d; stall cycles ingress %0d tail-call %0d write-back %0d; flushes %0d, guard releases %0d; write-backs late by %0d cycles in all, %0d at most",
                 dispatched_packets, dispatched_calls, dispatched_responses, stall_ingress, stall_tailcall,
                 stall_writeback, flushes, guard_releases, wb_late_total, wb_late_max);
    endtask

    // -----------------------------------------------------------------
    // Directed trial: write-back of flow F against a later packet of F
    //
    // Q is dispatched and its write-back held. With count 1 another packet
    // parks behind Q. The write-back is then offered at a fixed cycle and
    // the new packet P at `offset` cycles from it.

    task automatic race_trial(input int offset, input int count, input int lane_q, input int lane_p,
                              input int lane_wb, input int shard);
        logic [319:0] key;
        int           flow;
        int           base;
        int           reference;
        int           slot;
        key = find_key(shard, -1, -1);
        flow = int'(flow_of(key));
        reserve_flow(key, 1'b0, offset);
        fl_hold[flow] = 1'b1;
        base = cycle + 2;
        queue_packet_word(lane_q, key, base, reference);
        slot = reference % SLOTS;
        if (count > 0)
            queue_packet_word(lane_q, key, base + 14, reference);
        if (offset != 999)
            queue_packet_word(lane_p, key, base + 30 + offset, reference);
        while (!pk_sent[slot] || !pk_alive[slot]) begin
            step(1);
            if (cycle > base + 27 || finished) begin
                fail($sformatf("directed packet of flow %h not dispatched in time", flow));
                return;
            end
        end
        while (cycle < base + 28)
            step(1);

        // The write-back goes at base + 30 exactly
        for (int index = 0; index < wb_jobs.size(); index++) begin
            if (int'(wb_jobs[index].word[139:128]) == flow) begin
                wb_jobs[index].due = 32'(base + 30);
                wb_jobs[index].lane = 2'(lane_wb);
            end
        end
        fl_hold[flow] = 1'b0;
        step(12);
    endtask

    // Two flows of one shard, in different banks, both mid-chain, park in
    // the same cycle from the two lanes
    task automatic double_park(input int shard, input int parked);
        logic [319:0] key [0:1];
        int           flow [0:1];
        int           reference;
        int           base;
        for (int index = 0; index < 2; index++) begin
            key[index] = find_key(shard, index * 2 + (parked % 2), -1);
            flow[index] = int'(flow_of(key[index]));
            reserve_flow(key[index], 1'b0, 999);
            fl_hold[flow[index]] = 1'b1;
        end
        base = cycle + 2;
        queue_packet_word(0, key[0], base, reference);
        queue_packet_word(1, key[1], base, reference);
        for (int extra = 0; extra < parked; extra++) begin
            queue_packet_word(0, key[0], base + 14 + extra, reference);
            queue_packet_word(1, key[1], base + 14 + extra, reference);
        end
        queue_packet_word(0, key[0], base + 24, reference);
        queue_packet_word(1, key[1], base + 24, reference);
        step(40);
        fl_hold[flow[0]] = 1'b0;
        if (parked % 2 == 0)
            fl_hold[flow[1]] = 1'b0;
        else begin
            step(3);
            fl_hold[flow[1]] = 1'b0;
        end
    endtask

    // -----------------------------------------------------------------
    // Directed cases of the chain lists, the park store and the result FIFO

    function automatic logic packet_sent(input int reference);
        int slot;
        slot = reference % SLOTS;
        return !pk_alive[slot] || pk_ref[slot] !== 24'(reference) || pk_sent[slot];
    endfunction

    // Once its flow's write-back is taken, a parked packet must leave: the
    // block may not fall idle with it still parked
    task automatic wait_release(input int reference, input string what);
        while (!packet_sent(reference) && !finished) begin
            step(1);
            if (idle_cycles > 100) begin
                fail($sformatf("%s: packet %h still parked after 100 idle cycles", what, 24'(reference)));
                return;
            end
        end
    endtask

    // Ten flows of one shard start their chains from lane 1, so they take the
    // shard's highest chain entries and park records, and each list then gets
    // a packet from lane 0 appended behind a record that lane 1 parked
    task automatic cross_lane_lists(input int shard);
        logic [319:0] keys  [0:9];
        int           flows [0:9];
        int           reference;
        for (int index = 0; index < 10; index++) begin
            keys[index] = find_key(shard, -1, -1);
            flows[index] = int'(flow_of(keys[index]));
            reserve_flow(keys[index], 1'b0, 999);
            fl_hold[flows[index]] = 1'b1;
        end
        for (int pass = 0; pass < 3; pass++) begin
            for (int index = 0; index < 10; index++)
                queue_packet_word(pass == 2 ? 0 : 1, keys[index], cycle, reference);
            step(30);
        end
        for (int index = 0; index < 10; index++)
            fl_hold[flows[index]] = 1'b0;
        drain(3000);
    endtask

    // A list of 23 parked packets holds the lowest park records of a shard.
    // Another flow's packet is parked, released, and a third packet of that
    // flow parks in the record just freed while nothing else parks.
    task automatic record_reuse(input int shard);
        logic [319:0] key_long;
        logic [319:0] key_short;
        int           flow_long;
        int           flow_short;
        int           reference;
        int           second;
        int           third;
        key_long = find_key(shard, -1, -1);
        flow_long = int'(flow_of(key_long));
        reserve_flow(key_long, 1'b0, 999);
        fl_hold[flow_long] = 1'b1;
        for (int index = 0; index < 24; index++)
            queue_packet_word(0, key_long, cycle, reference);
        key_short = find_key(shard, -1, -1);
        flow_short = int'(flow_of(key_short));
        reserve_flow(key_short, 1'b0, 999);
        fl_hold[flow_short] = 1'b1;
        queue_packet_word(0, key_short, cycle, reference);
        queue_packet_word(0, key_short, cycle, second);
        step(60);
        fl_hold[flow_short] = 1'b0;
        wait_release(second, "record reuse, first release");
        fl_hold[flow_short] = 1'b1;
        queue_packet_word(0, key_short, cycle, third);
        step(30);
        fl_hold[flow_short] = 1'b0;
        wait_release(third, "record reuse, packet parked in the record just released");
        fl_hold[flow_long] = 1'b0;
        drain(3000);
    endtask

    // A packet from lane 1 parks at the update stage in the cycle of its
    // flow's merge, behind three other parks of the two cycles before, so
    // the merge releases a record that still waits to be written. Just
    // before, the shard released another record, which a newer park of that
    // flow has taken again.
    task automatic queued_release(input int shard, input int wb_lane);
        logic [319:0] key_again;
        logic [319:0] keys  [0:3];
        int           flows [0:3];
        int           first [0:3];
        int           flow_again;
        int           reference;
        int           released;
        int           base;
        key_again = find_key(shard, -1, -1);
        flow_again = int'(flow_of(key_again));
        reserve_flow(key_again, 1'b0, 999);
        fl_hold[flow_again] = 1'b1;
        queue_packet_word(0, key_again, cycle, reference);
        queue_packet_word(0, key_again, cycle, released);
        queue_packet_word(0, key_again, cycle, reference);
        step(30);
        fl_hold[flow_again] = 1'b0;
        wait_release(released, "queued release, earlier release");
        fl_hold[flow_again] = 1'b1;
        queue_packet_word(0, key_again, cycle, reference);
        step(20);

        // One flow in each bank, the last one's on lane 1
        for (int index = 0; index < 4; index++) begin
            keys[index] = find_key(shard, index, -1);
            flows[index] = int'(flow_of(keys[index]));
            reserve_flow(keys[index], 1'b0, 999);
            fl_hold[flows[index]] = 1'b1;
            queue_packet_word(index % 2, keys[index], cycle, first[index]);
        end
        step(30);
        if (!packet_sent(first[3]))
            fail($sformatf("queued release: packet %h not dispatched in time", 24'(first[3])));
        base = cycle + 4;
        queue_packet_word(0, keys[0], base, reference);
        queue_packet_word(1, keys[1], base, reference);
        queue_packet_word(0, keys[2], base + 1, reference);
        queue_packet_word(1, keys[3], base + 1, reference);

        // Offset -4: the write-back meets the last packet at the update stage
        for (int index = 0; index < wb_jobs.size(); index++) begin
            if (int'(wb_jobs[index].word[139:128]) == flows[3]) begin
                wb_jobs[index].due = 32'(base + 5);
                wb_jobs[index].lane = 2'(wb_lane);
            end
        end
        fl_hold[flows[3]] = 1'b0;
        step(40);
        fl_hold[flow_again] = 1'b0;
        for (int index = 0; index < 3; index++)
            fl_hold[flows[index]] = 1'b0;
        drain(2000);
    endtask

    // The release of a record still in the park write queue, as in
    // queued_release, for every record that can be third in that queue. In
    // each shard the flows of banks 0 and 1 park from lanes 0 and 1, and a
    // cycle later those of banks 2 and 3, where the merge of the bank 3 flow
    // meets its packet at the update stage. That record, the second highest
    // free one, is written in the cycle of its earliest fetch. The bank 1 flow
    // keeps every packet parked, so the record steps down from 62 to 2, one a
    // pass. The four shards run each pass four cycles apart.
    task automatic park_write_sweep();
        logic [319:0] keys  [0:3][0:3];
        int           flows [0:3][0:3];
        int           sent  [0:3][0:3];
        int           base;
        int           start;
        int           slot;
        int           delay_low;
        int           delay_high;
        logic         done;

        for (int shard = 0; shard < 4; shard++) begin
            for (int bank = 0; bank < 4; bank++) begin
                keys[shard][bank] = find_key(shard, bank, -1);
                flows[shard][bank] = int'(flow_of(keys[shard][bank]));
                reserve_flow(keys[shard][bank], 1'b0, 999);
                fl_hold[flows[shard][bank]] = 1'b1;
                queue_packet_word(bank % 2, keys[shard][bank], cycle, sent[shard][bank]);
            end
        end
        step(40);

        for (int pass = 0; pass <= 60 && !finished; pass++) begin
            base = cycle + 4;
            for (int shard = 0; shard < 4; shard++) begin
                start = base + 4 * shard;
                queue_packet_word(0, keys[shard][0], start, sent[shard][0]);
                queue_packet_word(1, keys[shard][1], start, sent[shard][1]);
                queue_packet_word(0, keys[shard][2], start + 1, sent[shard][2]);
                queue_packet_word(1, keys[shard][3], start + 1, sent[shard][3]);
                done = 1'b0;
                for (int index = 0; index < wb_jobs.size(); index++) begin
                    if (int'(wb_jobs[index].word[139:128]) == flows[shard][3]) begin
                        wb_jobs[index].due = 32'(start + 5);
                        wb_jobs[index].lane = 2'((pass + shard) % 2);
                        done = 1'b1;
                    end
                end
                if (!done)
                    fail($sformatf("bench: park write sweep, no write-back of flow %h to time", 12'(flows[shard][3])));
                fl_hold[flows[shard][3]] = 1'b0;
            end

            // Banks 0 and 2 are released once parked, and every flow but the
            // bank 1 one is held again once its write-back of this pass is taken
            done = 1'b0;
            while (!done && !finished) begin
                step(1);
                done = ing_queue[0].size() == 0 && ing_queue[1].size() == 0
                       && !ing_current_on[0] && !ing_current_on[1];
                for (int shard = 0; shard < 4; shard++) begin
                    for (int bank = 0; bank < 4; bank++) begin
                        if (bank == 1)
                            continue;
                        slot = sent[shard][bank] % SLOTS;
                        if (fl_wb_cycle[flows[shard][bank]] >= base)
                            fl_hold[flows[shard][bank]] = 1'b1;
                        else if (bank != 3 && pk_alive[slot] && pk_ref[slot] == 24'(sent[shard][bank])
                                 && cycle >= pk_accept[slot] + 12)
                            fl_hold[flows[shard][bank]] = 1'b0;
                        if (!packet_sent(sent[shard][bank]))
                            done = 1'b0;
                    end
                end
                if (cycle > base + 400) begin
                    fail($sformatf("park write sweep: pass %0d not released in time", pass));
                    break;
                end
            end
        end

        // The bank 1 lists leave one write-back at a time
        delay_low = wb_delay_low;
        delay_high = wb_delay_high;
        wb_delay_low = 1;
        wb_delay_high = 1;
        for (int shard = 0; shard < 4; shard++)
            for (int bank = 0; bank < 4; bank++)
                fl_hold[flows[shard][bank]] = 1'b0;
        drain(4000);
        wb_delay_low = delay_low;
        wb_delay_high = delay_high;
    endtask

    // Two flows of one shard, both in the engine pool, bring bursts of
    // packets that all park, lane 1 `lag` cycles behind lane 0. With lag 1
    // three lookups are in flight when the first parks, and the park write
    // queue is still empty, so only one of the next pair may issue.
    task automatic park_burst(input int shard, input int lag, input int count);
        logic [319:0] key   [0:1];
        int           flow  [0:1];
        int           first [0:1];
        int           last  [0:1];
        int           base;
        for (int lane = 0; lane < 2; lane++) begin
            key[lane] = find_key(shard, lane, -1);
            flow[lane] = int'(flow_of(key[lane]));
            reserve_flow(key[lane], 1'b0, 999);
            fl_hold[flow[lane]] = 1'b1;
            queue_packet_word(lane, key[lane], cycle, first[lane]);
        end
        step(24);
        for (int lane = 0; lane < 2; lane++)
            if (!packet_sent(first[lane]))
                fail($sformatf("park burst: packet %h not dispatched in time", 24'(first[lane])));
        base = cycle + 2;
        for (int index = 0; index < count; index++) begin
            queue_packet_word(0, key[0], base, last[0]);
            queue_packet_word(1, key[1], base + lag, last[1]);
        end
        step(count + lag + 24);
        for (int lane = 0; lane < 2; lane++)
            fl_hold[flow[lane]] = 1'b0;
        for (int lane = 0; lane < 2; lane++)
            wait_release(last[lane], "park burst");
        drain(2000);
    endtask

    // Four flows of one bank in the engine pool send their write-backs in
    // pairs on both lanes at two edges running. The shard takes the second
    // pair while the first enters the write buffer, so the buffer drains one
    // and takes two and holds three. A packet of each flow follows at once
    // and must read the merged context.
    task automatic writeback_pairs(input int shard, input int bank);
        logic [319:0] keys  [0:3];
        int           flows [0:3];
        int           first [0:3];
        int           reference;
        int           base;
        logic         timed;
        for (int index = 0; index < 4; index++) begin
            keys[index] = find_key(shard, bank, -1);
            flows[index] = int'(flow_of(keys[index]));
            reserve_flow(keys[index], 1'b0, 999);
            fl_hold[flows[index]] = 1'b1;
            queue_packet_word(index % 2, keys[index], cycle, first[index]);
        end
        step(30);
        for (int index = 0; index < 4; index++)
            if (!packet_sent(first[index]))
                fail($sformatf("write-back pairs: packet %h not dispatched in time", 24'(first[index])));

        base = cycle + 2;
        for (int index = 0; index < 4; index++) begin
            timed = 1'b0;
            for (int job = 0; job < wb_jobs.size(); job++) begin
                if (int'(wb_jobs[job].word[139:128]) == flows[index]) begin
                    wb_jobs[job].due = 32'(base + index / 2);
                    wb_jobs[job].lane = 2'(index % 2);
                    timed = 1'b1;
                end
            end
            if (!timed)
                fail($sformatf("bench: write-back pairs, no write-back of flow %h to time", 12'(flows[index])));
            fl_hold[flows[index]] = 1'b0;
            queue_packet_word(index % 2, keys[index], base + 3, reference);
        end
        step(40);
        drain(2000);
    endtask

    // Every miss goes to engine 9, whose credits are held, so the results of
    // one shard back up into its result FIFO. A parked packet is then released
    // while both lanes bring a new flow of that shard at about the same time.
    task automatic result_fifo_race(input int shard, input int fills, input int offset);
        logic [319:0] key;
        int           flow;
        int           reference;
        int           base;
        key = find_key(shard, 2, -1);
        flow = int'(flow_of(key));
        reserve_flow(key, 1'b0, 999);
        fl_hold[flow] = 1'b1;
        queue_packet_word(0, key, cycle, reference);
        queue_packet_word(0, key, cycle, reference);
        step(24);
        engine_hold[9] = 1'b1;
        engine_release[9] = -1;
        for (int index = 0; index < fills; index++) begin
            key = find_key(shard, -1, -1);
            reserve_flow(key, 1'b0, 999);
            queue_packet_word(index % 2, key, cycle, reference);
        end
        step(40);
        base = cycle + 4;
        for (int index = 0; index < wb_jobs.size(); index++) begin
            if (int'(wb_jobs[index].word[139:128]) == flow) begin
                wb_jobs[index].due = 32'(base);
                wb_jobs[index].lane = 2'd0;
            end
        end
        fl_hold[flow] = 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
            key = find_key(shard, lane, -1);
            reserve_flow(key, 1'b0, 999);
            queue_packet_word(lane, key, base + offset, reference);
        end
        step(30);
        engine_hold[9] = 1'b0;
        drain(3000);
    endtask

    // One write-back of a bank and then two pairs on both lanes, taken at
    // three edges running, while a stream of lookups of that bank keeps the
    // buffer's single entry from draining. The first pair pushes onto that
    // entry, so the shard must refuse write-backs at the next edge or the
    // second pair would overfill the buffer. A packet of each of the five
    // flows follows once every merge is done and must carry its merge.
    task automatic writeback_room(input int shard, input int bank, input int single_lane, input int lead);
        logic [319:0]   keys   [0:4];
        int             flows  [0:4];
        int             first  [0:4];
        int             second [0:4];
        writeback_job_t jobs   [0:4];
        logic [319:0]   key;
        int             stream [$];
        int             reference;
        int             base;
        int             found;
`ifdef BENCH_PROBES
        int             met;
`endif
        for (int index = 0; index < 5; index++) begin
            keys[index] = find_key(shard, bank, -1);
            flows[index] = int'(flow_of(keys[index]));
            reserve_flow(keys[index], 1'b0, 999);
            fl_hold[flows[index]] = 1'b1;
            fl_note[flows[index]] = $sformatf("write-back room, shard %0d bank %0d, write-back %0d of 5", shard, bank,
                                              index + 1);
            queue_packet_word(index % 2, keys[index], cycle, first[index]);
        end
        step(30);
        for (int index = 0; index < 5; index++)
            if (!packet_sent(first[index]))
                fail($sformatf("write-back room: packet %h not dispatched in time", 24'(first[index])));

        // Write-backs in the order of the pattern, none of them evicting
        found = 0;
        for (int index = 0; index < 5; index++) begin
            for (int job = 0; job < wb_jobs.size(); job++) begin
                if (int'(wb_jobs[job].word[139:128]) == flows[index]) begin
                    jobs[index] = wb_jobs[job];
                    wb_jobs.delete(job);
                    found++;
                    break;
                end
            end
        end
        if (found != 5) begin
            fail("bench: write-back room, a write-back to time is missing");
            return;
        end

        // Lookups of the same bank on both lanes around the pattern
        base = cycle + 12;
        for (int index = 0; index < ROOM_STREAM; index++) begin
            key = find_key(shard, bank, -1);
            reserve_flow(key, 1'b0, 999);
            stream.push_back(int'(flow_of(key)));
            fl_hold[stream[index]] = 1'b1;
            queue_packet_word(index % 2, key, base + lead, reference);
        end

        for (int index = 0; index < 5; index++) begin
            jobs[index].word = make_writeback(jobs[index].word[127:0], 12'(flows[index]),
                                              {jobs[index].word[143:141], 1'b0});
            jobs[index].due = 32'(base + (index + 1) / 2);
            jobs[index].lane = index == 0 ? 2'(single_lane) : 2'((index + 1) % 2);
            jobs[index].forced = 1'b0;
            wb_jobs.push_back(jobs[index]);
            fl_hold[flows[index]] = 1'b0;
        end
`ifdef BENCH_PROBES
        met = room_met(shard, bank);
`endif
        while (cycle <= base + 3 && !finished)
            step(1);
        for (int index = 0; index < 5; index++)
            if (fl_wb_cycle[flows[index]] != base + 1 + (index + 1) / 2)
                fail($sformatf("bench: write-back room, write-back %0d of flow %h taken at %0d, not at %0d",
                               index + 1, 12'(flows[index]), fl_wb_cycle[flows[index]], base + 1 + (index + 1) / 2));
`ifdef BENCH_PROBES
        // The first pair pushes two edges after the ports took it
        step(3);
        if (room_met(shard, bank) == met)
            fail($sformatf("write-back room: the write buffer of shard %0d bank %0d did not keep its single entry while both lanes pushed",
                           shard, bank));
`endif

        // Every merge is done within MERGE_WINDOW cycles of its handshake
        while (cycle < base + 3 + MERGE_WINDOW && !finished)
            step(1);
        for (int index = 0; index < 5; index++)
            queue_packet_word(index % 2, keys[index], cycle, second[index]);
        for (int index = 0; index < ROOM_STREAM; index++)
            fl_hold[stream[index]] = 1'b0;
        for (int index = 0; index < 5; index++)
            wait_dispatch(second[index], 200, "write-back room, second packet");
        drain(2000);
    endtask

    // -----------------------------------------------------------------
    // Directed cases of ECO 1

    task automatic wait_dispatch(input int reference, input int limit, input string what);
        int start;
        int slot;
        start = cycle;
        slot = reference % SLOTS;
        while (!(pk_ref[slot] === 24'(reference) && pk_sent[slot]) && !finished) begin
            step(1);
            if (cycle - start > limit) begin
                fail($sformatf("%s: packet %h not dispatched in time", what, 24'(reference)));
                return;
            end
        end
    endtask

    function automatic logic time_writeback(input int flow, input int due, input int lane);
        for (int index = 0; index < wb_jobs.size(); index++) begin
            if (int'(wb_jobs[index].word[139:128]) == flow) begin
                wb_jobs[index].due = 32'(due);
                wb_jobs[index].lane = 2'(lane);
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // A context read taken at lk0 and a write-back of its flow id taken at
    // sw{L} `offset` edges after it, at the shard ports. The flow is mid-chain
    // with nothing parked, and its first write-back gave the bank a known
    // context. The read returns the merged context up to the last edge of
    // the design's window and the context from before the write-back after it.
    task automatic read_race(input int offset, input int wb_lane, input int shard);
        logic [319:0] key;
        logic [127:0] merged;
        int           flow;
        int           reference;
        int           base;
        int           window;
        logic         timed;
        key = find_key(shard, -1, -1);
        flow = int'(flow_of(key));
        reserve_flow(key, 1'b0, 999);
        fl_hold[flow] = 1'b1;
        fl_note[flow] = $sformatf("context read at lk0, write-back at sw%0d %0d edges after it", wb_lane, offset);

        queue_packet_word(wb_lane, key, cycle, reference);
        wait_dispatch(reference, 30, "read race, first packet");
        void'(time_writeback(flow, cycle, wb_lane));
        fl_hold[flow] = 1'b0;
        while (fl_pool[flow] && !finished)
            step(1);
        fl_hold[flow] = 1'b1;
        queue_packet_word(wb_lane, key, cycle + REOFFER_GAP, reference);
        wait_dispatch(reference, REOFFER_GAP + 30, "read race, second packet");
        step(4);

        window = eco1 ? 1 : 0;
        base = cycle + 4;
        timed = 1'b0;
        for (int index = 0; index < wb_jobs.size(); index++) begin
            if (int'(wb_jobs[index].word[139:128]) == flow) begin
                merged = ctx_merge(fl_sent_ctx[flow], wb_jobs[index].word[127:0], wb_jobs[index].word[140]);
                timed = 1'b1;
            end
        end
        if (!timed) begin
            fail($sformatf("bench: read race, no write-back of flow %h to time", 12'(flow)));
            return;
        end
        if (merged === fl_ctx[flow])
            fail($sformatf("bench: read race, the write-back of flow %h leaves its context unchanged", 12'(flow)));
        fl_read_set[flow] = 1'b1;
        fl_read_expect[flow] = offset <= window ? merged : fl_ctx[flow];
        ing_queue[0].push_back('{word: make_descriptor(KIND_CONFIG, make_command(OP_CONTEXT_READ, 4'(random_below(16)),
                                                                                 12'(flow), '0),
                                                       24'(next_reference()), '0, '0, '0),
                                 due: 32'(base)});
        void'(time_writeback(flow, base + READ_TO_SHARD - WRITEBACK_TO_SHARD + offset, wb_lane));
        fl_hold[flow] = 1'b0;
`ifdef BENCH_PROBES
        probe_mark(flow);
`endif
        wait_commands();
        drain(500);
        if (fl_read_set[flow])
            fail($sformatf("read race: no response to the context read of flow %h", 12'(flow)));
`ifdef BENCH_PROBES
        probe_offset(shard, 0, wb_lane, offset, "read race");
`endif
    endtask

    // Two write-backs of one flow id taken at sw0 and sw1 at one edge, one
    // edge after a packet P2 of that flow was taken at lk{lane}, with nothing
    // parked. The first carries program index A and the second B, so P2 must
    // be dispatched with B, and a context read while P2 is in the engine pool
    // returns B. The engine pool of the interface never sends such a pair.
    task automatic writeback_pair(input int shard, input int lane);
        logic [319:0] key;
        logic [127:0] context_a;
        logic [127:0] context_b;
        int           flow;
        int           reference;
        int           second;
        int           base;
        logic         timed;
        key = find_key(shard, -1, -1);
        flow = int'(flow_of(key));
        reserve_flow(key, 1'b0, E1_OFFSET);
        fl_hold[flow] = 1'b1;
        fl_pair[flow] = 1'b1;
        fl_note[flow] = $sformatf("packet at lk%0d, write-backs at sw0 and sw1 one edge after it", lane);
        queue_packet_word(lane, key, cycle, reference);
        wait_dispatch(reference, 30, "write-back pair, first packet");
        step(4);

        // Program indices A and B differ, and neither write-back evicts
        base = cycle + 4;
        context_a = random128();
        context_b = random128();
        context_a[29:21] = 9'(random_range(0, 255));
        context_b[29:21] = 9'(256 + random_range(0, 255));
        timed = 1'b0;
        for (int index = 0; index < wb_jobs.size(); index++) begin
            if (int'(wb_jobs[index].word[139:128]) == flow) begin
                wb_jobs[index].word = make_writeback(context_a, 12'(flow), 4'({3'(random32()), 1'b0}));
                wb_jobs[index].due = 32'(base - E1_OFFSET);
                wb_jobs[index].lane = 2'd0;
                timed = 1'b1;
            end
        end
        if (!timed) begin
            fail($sformatf("bench: write-back pair, no write-back of flow %h to time", 12'(flow)));
            return;
        end
        wb_jobs.push_back('{word: make_writeback(context_b, 12'(flow), 4'({3'(random32()), 1'b0})),
                            due: 32'(base - E1_OFFSET), lane: 2'd1, forced: 1'b0});
        queue_packet_word(lane, key, base, second);
        fl_hold[flow] = 1'b0;
`ifdef BENCH_PROBES
        probe_mark(flow);
`endif
        while (fl_wb_cycle[flow] < base && !finished)
            step(1);
        fl_hold[flow] = 1'b1;
        wait_dispatch(second, 30, "write-back pair, packet P2");
        if (!fl_pair_taken[flow])
            fail($sformatf("write-back pair of flow %h: the two write-backs were not taken at one edge", 12'(flow)));
        if (ctx_program(fl_ctx[flow]) !== context_b[29:21])
            fail($sformatf("bench: write-back pair of flow %h, lane 1's program index %0d not in the expected context",
                           12'(flow), context_b[29:21]));
`ifdef BENCH_PROBES
        probe_offset(shard, lane, 0, 1, "write-back pair");
        probe_offset(shard, lane, 1, 1, "write-back pair");
`endif

        // The pair's merge must stay in the bank while P2 is on its engine
        queue_command(OP_CONTEXT_READ, random_below(16), flow, '0);
        wait_commands();
        fl_hold[flow] = 1'b0;
        drain(500);
    endtask

    // -----------------------------------------------------------------
    // Tests

    task automatic test_workload();
        start(10);
        default_traffic();
        window_low = 2000;
        window_high = 12000;
        gen_on[0] = 1'b1;
        gen_on[1] = 1'b1;
        while (cycle - release_cycle < window_low)
            step(1);
        $display("FIGURE window_start_ns %0d", int'($realtime));
        while (cycle - release_cycle < window_high)
            step(1);
        $display("FIGURE window_end_ns %0d", int'($realtime));
        gen_on[0] = 1'b0;
        gen_on[1] = 1'b0;
        finish(1'b1);
        $display("FIGURE lookups_per_cycle %0.6f", real'(window_accepted) / real'(window_high - window_low));
        $display("FIGURE window_descriptors %0d", window_accepted);
        $display("FIGURE window_cycles %0d", window_high - window_low);
        $display("FIGURE ingress_stall_cycles %0d", window_stalls);
        if (offer_misses > 0)
            fail($sformatf("bench: %0d cycles without a descriptor to offer", offer_misses));
    endtask

    // The park write queue and every write buffer of each shard filled to
    // their bounds from the ports, then the write-back room of every bank
    task automatic test_occupancy();
        start(10);
        default_traffic();
        wb_delay_low = 2;
        wb_delay_high = 2;
        for (int shard = 0; shard < 4; shard++)
            park_burst(shard, 0, 2);
        default_traffic();
        for (int shard = 0; shard < 4; shard++)
            for (int bank = 0; bank < 4; bank++)
                writeback_pairs(shard, bank);

        // Write-back room, at several lookup timings in bank 1 of shard 0
        for (int lead = -10; lead <= -4; lead += 3)
            for (int lane = 0; lane < 2; lane++)
                writeback_room(0, 1, lane, lead);
        for (int shard = 1; shard < 4; shard++)
            for (int lane = 0; lane < 2; lane++)
                writeback_room(shard, 1, lane, -7);
        for (int shard = 0; shard < 4; shard++)
            for (int bank = 0; bank < 4; bank++)
                if (bank != 1)
                    writeback_room(shard, bank, (shard + bank) % 2, -7);
        finish(1'b1);
`ifdef BENCH_PROBES
        check_bounds_reached();
`endif
    endtask

    task automatic test_latency();
        logic [319:0] key;
        logic [319:0] keys [0:11];
        int           reference;
        int           lane;
        start(10);
        default_traffic();
        tc_permille = 500;
        tc_max = 2;
        tc_delay_low = 14;
        tc_delay_high = 14;
        wb_delay_low = 14;
        wb_delay_high = 14;
        wb_program_low = 0;
        wb_program_high = 3;
        tc_program_low = 0;
        tc_program_high = 4;

        // Entries with narrow masks, so that round-robin skips engines
        write_entry(1, 21'h1a5a5, 16'b0001_0000_1000_1000);
        write_entry(2, 21'h0f00f, 16'b1000_0000_0000_0001);
        write_entry(3, 21'h12345, 16'b0000_0010_0000_0000);
        write_entry(4, 21'h1fffe, 16'b0101_0101_0101_0100);
        wait_commands();
        rr_strict = 1'b1;

        for (int index = 0; index < 12; index++)
            keys[index] = find_key(index % 4, -1, -1);
        for (int index = 0; index < 48 && !finished; index++) begin
            if (index < 16)
                key = crc_vectors[index][319:0];
            else
                key = keys[index % 12];
            lane = random_below(2);
            queue_packet_word(lane, key, cycle, reference);
            step(1);
            while (!quiet() && !finished)
                step(1);
            step(3);
        end
        finish(1'b0);
        $display("FIGURE dispatch_latency %0d", max_dispatch_latency);
        $display("FIGURE tailcall_latency %0d", max_tailcall_latency);
        if (dispatched_calls == 0)
            fail("latency run dispatched no tail-call");
    endtask

    task automatic test_chains();
        logic [319:0] key;
        int           reference;
        int           lane;
        start(10);
        default_traffic();
        tc_permille = 300;
        tc_max = 2;
        tc_delay_low = 6;
        tc_delay_high = 12;

        // Lists started from lane 1 and appended from lane 0. This runs
        // straight after reset, where no list pointer is left over that could
        // match a wrong append by chance.
        for (int shard = 0; shard < 4; shard++)
            cross_lane_lists(shard);

        // Bursts of one flow on its lane: the first issues, the rest park
        // and are released one write-back at a time
        for (int round = 0; round < 3; round++) begin
            for (int flow_index = 0; flow_index < 24; flow_index++) begin
                key = key_of(32'h00300000 + 32'(flow_index));
                lane = int'(crc32_key(key) >> 11) % 2;
                for (int packet = 0; packet < 5 + 3 * (round % 2); packet++)
                    queue_packet_word(lane, key, cycle, reference);
            end
            step(60 + round * 20);
        end
        drain(3000);

        // Lookups of one bank every cycle while that bank's flows merge
        set_pool_bank(0, 0, 48);
        gen_rate = 1000;
        traffic(400);
        drain(3000);

        // Full rate again: every chain entry and record must be free
        set_pool(0, 65536);
        tc_permille = 0;
        // A leak of chain entries or park records stalls far more often
        // than the 1 to 2 percent that full rate costs anyway
        window_low = cycle - release_cycle + 150;
        window_high = window_low + 600;
        traffic(760);
        $display("INFO ingress stalled %0d cycles of 600 at full rate after the chains", window_stalls);
        if (window_stalls > 60)
            fail($sformatf("ingress stalled %0d cycles of 600 at full rate after the chains", window_stalls));
        drain(3000);

        // A park record taken again just after its release
        for (int shard = 0; shard < 4; shard++)
            record_reuse(shard);
        finish(1'b1);
    endtask

    task automatic test_race();
        int trial;
        start(10);
        default_traffic();
        trial = 0;

        // Nothing parked: the descriptor meets the merge at the update
        // stage, skipping the read-stage cycle of erratum E1. Near the
        // meeting every shard sees every lane combination.
        for (int offset = -12; offset <= 6; offset++) begin
            if (offset == E1_OFFSET)
                continue;
            for (int variant = 0; variant < ((offset >= -6 && offset <= -2) ? 16 : 1); variant++) begin
                race_trial(offset, 0, variant % 2, (variant / 2) % 2, (variant + trial) % 2, (variant / 4 + trial) % 4);
                trial++;
            end
        end

        // One packet parked: every offset, both lanes
        for (int offset = -12; offset <= 6; offset++) begin
            for (int variant = 0; variant < 2; variant++) begin
                race_trial(offset, 1, variant, (variant + trial) % 2, trial % 2, trial % 4);
                trial++;
            end
        end
        drain(2000);

        // Two packets parking in one cycle
        for (int index = 0; index < 12; index++)
            double_park(index % 4, index % 3);
        drain(2000);

        // One flow on both lanes in the same cycle
        for (int index = 0; index < 8; index++) begin
            logic [319:0] key;
            int reference;
            key = find_key(index % 4, -1, -1);
            reserve_flow(key, 1'b0, 999);
            queue_packet_word(0, key, cycle + 1, reference);
            queue_packet_word(1, key, cycle + 1, reference);
            step(6);
        end
        drain(2000);

        // A single parked packet released with nothing else parking
        for (int index = 0; index < 8; index++) begin
            race_trial(999, 1, index / 4, 0, index % 2, index % 4);
            step(30);
        end
        drain(2000);

        // A release of a record still in the park write queue
        for (int shard = 0; shard < 4; shard++)
            queued_release(shard, shard % 2);
        park_write_sweep();

        // A context read against a write-back of its flow, from two edges
        // before to three after the read at the shard ports
        for (int offset = -2; offset <= 3; offset++)
            for (int lane = 0; lane < 2; lane++)
                read_race(offset, lane, (offset + 2 + lane) % 4);
        finish(1'b1);
    endtask

    task automatic test_e1();
        int trial;
        start(10);
        default_traffic();
        trial = 0;
        for (int offset = -8; offset <= 2; offset++) begin
            for (int variant = 0; variant < 4; variant++) begin
                race_trial(offset, 0, variant % 2, variant / 2, (variant + offset) % 2 == 0 ? 0 : 1, trial % 4);
                trial++;
            end
        end
        drain(2000);

        // Write-backs of one flow on both lanes at one edge
        for (int shard = 0; shard < 4; shard++)
            for (int lane = 0; lane < 2; lane++)
                writeback_pair(shard, lane);
        finish(1'b1);
`ifdef BENCH_PROBES
        check_meetings();
`endif
    endtask

    task automatic test_full();
        start(10);
        default_traffic();
        set_pool(32'h00400000, 128);
        wb_delay_low = 60;
        wb_delay_high = 60;
        tc_permille = 200;
        tc_max = 2;
        tc_delay_low = 4;
        tc_delay_high = 20;
        credit_delay_low = 30;
        credit_delay_high = 50;
        traffic(2500);
        drain(6000);
        if (stall_ingress == 0)
            fail("no ingress back-pressure with the chain table and park store full");

        // Bursts that park faster than the park write queue drains
        default_traffic();
        wb_delay_low = 2;
        wb_delay_high = 2;
        for (int shard = 0; shard < 4; shard++)
            for (int lag = 0; lag <= 2; lag++)
                park_burst(shard, lag, 8);
        finish(1'b1);
    endtask

    task automatic test_reset_table();
        int reference;
        start(10);
        default_traffic();

        // Reference keys straight after reset, on an unwritten table
        for (int index = 0; index < VECTORS; index++)
            queue_packet_word(index % 2, crc_vectors[index][319:0], cycle, reference);
        tc_permille = 400;
        tc_max = 2;
        gen_rate = 500;
        set_pool(32'h00500000, 4096);
        traffic(300);
        drain(2000);

        // An empty mask is refused and the entry stays as reset
        queue_command(OP_TABLE_WRITE, 3, 5, {27'h5a5a5a5, 16'h0000, 21'h1abcd});
        queue_command(OP_TABLE_READ, 4, 5, '0);
        queue_command(OP_TABLE_WRITE, 7, 0, {27'h0, 16'h0000, 21'h00042});
        queue_command(OP_TABLE_READ, 8, 0, '0);
        queue_command(OP_TABLE_READ, 9, 511, '0);
        wait_commands();

        // A write-back with no chain entry is dropped
        begin
            logic [319:0] key;
            key = find_key(2, -1, -1);
            reserve_flow(key, 1'b1, 999);
            wb_jobs.push_back('{word: make_writeback(random128(), flow_of(key), 4'h0), due: 32'(cycle),
                                lane: 2'd1, forced: 1'b1});
        end
        traffic(200);
        finish(1'b1);
    endtask

    task automatic test_reset_mid();
        logic [319:0] key;
        int           reference;
        start(8);
        default_traffic();
        set_pool(32'h00600000, 1024);
        tc_permille = 300;
        tc_max = 2;
        gen_rate = 700;
        for (int round = 0; round < 2 && !finished; round++) begin
            traffic(300 + 37 * round);
            gen_on[0] = 1'b1;
            gen_on[1] = 1'b1;
            if (round == 1)
                queue_command(OP_COUNTER_READ, 2, 16, '0);
            step(3 + round);

            // Reset in mid-traffic, with stray credit pulses through reset and scrub
            spurious_permille = 1000;
            apply_reset(8);
            gen_on[0] = 1'b0;
            gen_on[1] = 1'b0;

            // One transfer on every link, offered through the scrub
            key = find_key(-1, -1, 0);
            reserve_flow(key, 1'b1, 999);
            queue_packet_word(0, key, cycle, reference);
            key = find_key(-1, -1, 1);
            reserve_flow(key, 1'b1, 999);
            queue_packet_word(1, key, cycle, reference);
            for (int lane = 0; lane < 2; lane++) begin
                tc_jobs[lane].push_back('{word: make_tailcall(random128(), 12'(random32()), 24'(random32()),
                                                              9'(random32()), 3'd0),
                                          due: 32'(cycle)});
                key = find_key(-1, -1, -1);
                reserve_flow(key, 1'b1, 999);
                wb_jobs.push_back('{word: make_writeback(random128(), flow_of(key), 4'h0), due: 32'(cycle),
                                    lane: 2'(lane), forced: 1'b1});
            end
            while (!ready_seen[0] && !finished)
                step(1);
            spurious_permille = 0;
            wait_ready();
            step(2);
            for (int lane = 0; lane < 2; lane++)
                if (ing_current_on[lane] || tc_current_on[lane] || wb_current_on[lane])
                    fail($sformatf("lane %0d: a transfer offered through the scrub was not taken when ready rose", lane));
        end
        traffic(300);
        finish(1'b1);
    endtask

    task automatic test_config();
        logic [63:0] entry;
        logic [319:0] key;
        int           reference;
        start(10);
        default_traffic();

        // Writes and reads back, unknown opcodes and counters
        for (int index = 0; index < 12; index++) begin
            entry = {random32(), random32()};
            if (entry[36:21] == 16'd0)
                entry[30] = 1'b1;
            queue_command(OP_TABLE_WRITE, index, index * 37 % 512, entry);
        end
        for (int index = 0; index < 12; index++)
            queue_command(OP_TABLE_READ, 15 - index, index * 37 % 512, '0);
        queue_command(4'd0, 1, 0, '0);
        queue_command(4'd5, 2, 3, '0);
        queue_command(4'd15, 3, 9, '0);
        queue_command(OP_COUNTER_READ, 4, 8, '0);
        queue_command(OP_COUNTER_READ, 5, 22, '0);
        queue_command(OP_COUNTER_READ, 6, 47, '0);
        queue_command(OP_COUNTER_READ, 7, 48, '0);
        queue_command(OP_COUNTER_READ, 8, 255, '0);
        wait_commands();

        // Dropped descriptors on both lanes
        for (int index = 0; index < 6; index++) begin
            ing_queue[index % 2].push_back('{word: make_descriptor(index < 2 ? 2'd2 : (index < 4 ? 2'd3 : KIND_CONFIG),
                                                                   320'({random128(), random128(), random128()}),
                                                                   24'(next_reference()), '0, '0, '0),
                                            due: 32'(cycle)});
        end
        ing_queue[1].push_back('{word: make_descriptor(KIND_CONFIG, make_command(OP_TABLE_WRITE, 1, 0, 64'h1fffe00001),
                                                       24'(next_reference()), '0, '0, '0),
                                 due: 32'(cycle)});
        step(20);

        // Commands racing traffic that uses the entries they change
        tc_permille = 300;
        tc_max = 2;
        tc_program_low = 0;
        tc_program_high = 15;
        wb_program_low = 0;
        wb_program_high = 15;
        gen_rate = 600;
        set_pool(32'h00700000, 2048);
        config_permille = 80;
        traffic(1500);
        config_permille = 0;
        drain(3000);

        // A new entry 0 takes every miss to engine 11 once written
        write_entry(0, 21'h0beef, 16'h0800);
        wait_commands();
        gen_rate = 400;
        tc_permille = 0;
        traffic(100);
        drain(2000);

        // A response to an engine with no credit left waits for one
        engine_hold[13] = 1'b1;
        engine_release[13] = -1;
        for (int index = 0; index < 5; index++)
            queue_command(OP_TABLE_READ, 13, index, '0);
        step(80);
        if (commands.size() != 1)
            fail($sformatf("%0d responses to engine 13 outstanding with its credits held, expected 1",
                           commands.size()));
        engine_hold[13] = 1'b0;
        wait_commands();

        // A write-back with no chain entry is dropped
        key = find_key(1, -1, -1);
        reserve_flow(key, 1'b1, 999);
        wb_jobs.push_back('{word: make_writeback(random128(), flow_of(key), 4'h1), due: 32'(cycle),
                            lane: 2'd0, forced: 1'b1});
        finish(1'b1);
    endtask

    task automatic test_backpressure();
        start(10);
        default_traffic();
        for (int index = 0; index < 16; index++) begin
            logic [15:0] mask;
            mask = 16'(random32());
            if (index % 4 == 3)
                mask = 16'h1 << random_below(16);
            if (mask == 16'd0)
                mask = 16'h8000;
            write_entry(index, 21'(random32()), mask);
        end
        wait_commands();
        tc_program_low = 0;
        tc_program_high = 15;
        wb_program_low = 0;
        wb_program_high = 15;
        tc_permille = 300;
        tc_max = 3;
        tc_delay_low = 1;
        tc_delay_high = 30;
        wb_delay_low = 5;
        wb_delay_high = 60;
        credit_delay_low = 4;
        credit_delay_high = 40;
        evict_permille = 100;
        gen_rate = 800;
        set_pool(32'h00800000, 1024);
        ing_gap = 200;
        tc_gap = 300;
        wb_gap = 300;
        hold_permille = 5;
        drop_permille = 10;
        traffic(2500);
        hold_permille = 0;
        drain(6000);

        // Stray credits while idle must leave no engine above four
        spurious_permille = 1000;
        step(24);
        spurious_permille = 0;
        step(4);
        traffic(600);
        drain(6000);

        // A release and two lookups against a nearly full result FIFO. The fill
        // that leaves two free slots and the offset that brings the lookups in
        // the cycle of the release depend on the pipeline, so both are swept.
        default_traffic();
        wb_program_low = 0;
        wb_program_high = 0;
        write_entry(0, 21'h00999, 16'h0200);
        wait_commands();
        for (int shard = 0; shard < 4; shard++)
            for (int fills = 11; fills <= 13; fills++)
                for (int offset = -1; offset <= 3; offset++)
                    result_fifo_race(shard, fills, offset);
        finish(1'b1);
    endtask

    task automatic test_tailcall();
        start(10);
        default_traffic();

        // Every entry in use allows engine 5 alone
        for (int index = 0; index < 8; index++)
            write_entry(index, 21'(32'h100 + index), 16'h0020);
        wait_commands();
        tc_program_low = 0;
        tc_program_high = 7;
        wb_program_low = 0;
        wb_program_high = 7;
        tc_permille = 600;
        tc_max = 6;
        tc_delay_low = 2;
        tc_delay_high = 10;
        gen_rate = 600;
        set_pool(32'h00900000, 1024);
        traffic(1000);
        drain(6000);

        // Long chains over the whole table
        for (int index = 0; index < 8; index++)
            write_entry(index, 21'(random32()), 16'(random32()) | 16'h0100);
        wait_commands();
        tc_program_low = 0;
        tc_program_high = 511;
        tc_permille = 700;
        tc_max = 8;
        traffic(800);
        finish(1'b1);
    endtask

    // Ingress lane 0 offers a packet of one shard and bank every cycle. After
    // 300 cycles a single packet of that bank comes on lane 1, and then lane 1
    // offers that bank every cycle too, so the two lanes must share it.
    task automatic test_lane_share();
        logic [319:0] key;
        int           reference;
        int           slot;
        int           offered;
        int           lone_wait;
        int           start_count [0:1];
        int           taken  [0:1];
        int           smaller;
        start(10);
        default_traffic();
        credit_delay_low = 1;
        credit_delay_high = 4;
        wb_delay_low = 1;
        wb_delay_high = 4;
        set_pool_bank(SHARE_SHARD, SHARE_BANK, 400);
        key = find_key(SHARE_SHARD, SHARE_BANK, 1);
        reserve_flow(key, 1'b1, 999);
        fl_note[int'(flow_of(key))] = "lane share, the lone packet on ing1";

        // Lane 0 alone, then the lone packet on lane 1
        gen_on[0] = 1'b1;
        step(300);
        queue_packet_word(1, key, cycle, reference);
        slot = reference % SLOTS;
        offered = cycle;
        while (!(pk_ref[slot] === 24'(reference) && pk_sent[slot]) && cycle - offered <= SHARE_CYCLES && !finished)
            step(1);
        lone_wait = cycle - offered;
        $display("FIGURE lone_packet_wait %0d", lone_wait);
        if (lone_wait > LONE_WAIT_LIMIT)
            fail($sformatf("lane share: packet %h offered on ing1 waited %0d cycles for dispatch (at most %0d) while ing0 offered shard %0d bank %0d every cycle",
                           24'(reference), lone_wait, LONE_WAIT_LIMIT, SHARE_SHARD, SHARE_BANK));

        // Both lanes on the bank
        for (int lane = 0; lane < 2; lane++)
            start_count[lane] = tally[lane];
        gen_on[1] = 1'b1;
        step(SHARE_CYCLES);
        gen_on[0] = 1'b0;
        gen_on[1] = 1'b0;
        for (int lane = 0; lane < 2; lane++)
            taken[lane] = tally[lane] - start_count[lane];
        $display("FIGURE share_lane0_descriptors %0d", taken[0]);
        $display("FIGURE share_lane1_descriptors %0d", taken[1]);
        smaller = taken[0] < taken[1] ? 0 : 1;
        if (taken[smaller] * 100 < (taken[0] + taken[1]) * LANE_SHARE_LOW)
            fail($sformatf("lane share: ing%0d took %0d descriptors and ing%0d %0d in %0d cycles on shard %0d bank %0d, less than %0d%% for ing%0d",
                           smaller, taken[smaller], 1 - smaller, taken[1 - smaller], SHARE_CYCLES, SHARE_SHARD,
                           SHARE_BANK, LANE_SHARE_LOW, smaller));
        finish(1'b1);
    endtask

    function automatic void queue_tailcall(input int lane, input int program_index);
        tc_jobs[lane].push_back('{word: make_tailcall(random128(), 12'(random32()), 24'(24'he00000 + random_below(65536)),
                                                      9'(program_index), 3'(random32())),
                                  due: 32'(cycle)});
    endfunction

    // Entry 0 allows one engine, which finishes every word in 6 cycles. First
    // results of both lanes that all need it, with a tail-call of another
    // engine on tc1 every 50 cycles, then tail-calls of entry 0 on tc0 all
    // the time and one on tc1 every 50 cycles.
    task automatic test_engine_share();
        logic [15:0] mask;
        int          words_before [0:1];
        int          result_wait;
        int          other_wait;
        int          shared_wait;
        start(10);
        default_traffic();
        mask = 16'd1 << SHARE_ENGINE;
        write_entry(0, 21'h000600, mask);
        write_entry(1, 21'h000601, ~mask);
        wait_commands();
        credit_delay_low = 6;
        credit_delay_high = 6;
        wb_program_low = 0;
        wb_program_high = 0;
        gen_rate = 500;
        set_pool(32'h00b00000, 4096);

        // Results on both lanes
        for (int lane = 0; lane < 2; lane++) begin
            lane_latency[lane] = 0;
            lane_tailcall_latency[lane] = 0;
            words_before[lane] = tally[4 + lane];
        end
        gen_on[0] = 1'b1;
        gen_on[1] = 1'b1;
        for (int round = 0; round < SHARE_CYCLES / 50 && !finished; round++) begin
            queue_tailcall(1, 1);
            step(50);
        end
        drain(6000);
        result_wait = lane_latency[0] > lane_latency[1] ? lane_latency[0] : lane_latency[1];
        other_wait = lane_tailcall_latency[1];
        $display("FIGURE engine_share_lane0_words %0d", tally[4] - words_before[0]);
        $display("FIGURE engine_share_lane1_words %0d", tally[5] - words_before[1]);
        $display("FIGURE longest_result_wait_lane0 %0d", lane_latency[0]);
        $display("FIGURE longest_result_wait_lane1 %0d", lane_latency[1]);
        $display("FIGURE tailcall_wait_other_engines %0d", other_wait);
        for (int lane = 0; lane < 2; lane++)
            if (lane_latency[lane] > RESULT_WAIT_LIMIT)
                fail($sformatf("engine share: a packet dispatched on lane %0d waited %0d cycles after acceptance, more than the %0d that engine %0d's backlog allows",
                               lane, lane_latency[lane], RESULT_WAIT_LIMIT, SHARE_ENGINE));
        if (other_wait > TAILCALL_WAIT_LIMIT)
            fail($sformatf("engine share: a tail-call of entry 1 on tc1 waited %0d cycles for dispatch, more than %0d, while results waited for engine %0d",
                           other_wait, TAILCALL_WAIT_LIMIT, SHARE_ENGINE));

        // Tail-calls of entry 0 on both lanes
        lane_tailcall_latency[1] = 0;
        for (int round = 0; round < 20 && !finished; round++) begin
            for (int index = 0; index < 50; index++) begin
                if (tc_jobs[0].size() < 2)
                    queue_tailcall(0, 0);
                step(1);
            end
            queue_tailcall(1, 0);
        end
        step(50);
        drain(6000);
        shared_wait = lane_tailcall_latency[1];
        $display("FIGURE tailcall_wait_shared_engine %0d", shared_wait);
        if (shared_wait > TAILCALL_WAIT_LIMIT)
            fail($sformatf("engine share: a tail-call of entry 0 on tc1 waited %0d cycles for dispatch, more than %0d, while tc0 kept engine %0d busy",
                           shared_wait, TAILCALL_WAIT_LIMIT, SHARE_ENGINE));
        finish(1'b1);
    endtask

    // One part of lone_result: from the release both lanes offer packets of
    // the three other shards in turn, and at cycle `offer` a single packet of
    // a new flow of the given shard comes on the given lane. Credits come back
    // credit_delay cycles after dispatch and write-backs two cycles later.
    task automatic lone_result_part(input int shard, input int lane, input int credit_delay, input int offer,
                                    output int lone_wait);
        logic [319:0] key;
        int           others [$];
        int           misses;
        int           reference;
        int           slot;
        int           offered;
        string        outcome;
        watchdog_limit = cycle + LONE_PART_CYCLES;
        apply_reset(10);
        default_traffic();
        credit_delay_low = credit_delay;
        credit_delay_high = credit_delay;
        wb_delay_low = credit_delay + 2;
        wb_delay_high = credit_delay + 2;

        // Lane 0 takes the other shards in turn and lane 1 starts one later
        for (int other = 0; other < 4; other++)
            if (other != shard)
                others.push_back(other);
        for (int index = 0; index < 3; index++) begin
            turn_shard[0][index] = others[index];
            turn_shard[1][index] = others[(index + 1) % 3];
        end
        turn_next[0] = 0;
        turn_next[1] = 0;
        shard_turns = 1'b1;
        misses = offer_misses;
        gen_on[0] = 1'b1;
        gen_on[1] = 1'b1;
        wait_ready();
        while (cycle - release_cycle < offer && !finished)
            step(1);

        // The lone packet, then its acceptance and dispatch
        key = find_key(shard, -1, lane);
        reserve_flow(key, 1'b1, 999);
        fl_note[int'(flow_of(key))] = $sformatf("lone result of shard %0d", shard);
        queue_packet_word(lane, key, cycle, reference);
        slot = reference % SLOTS;
        offered = cycle;
        while (!(pk_alive[slot] && pk_ref[slot] === 24'(reference)) && cycle - offered <= LONE_RESULT_WATCH
               && !finished)
            step(1);
        if (!(pk_alive[slot] && pk_ref[slot] === 24'(reference))) begin
            lone_wait = LONE_RESULT_WATCH + 1;
            fail($sformatf("lone result: packet %h of shard %0d offered on ing%0d not accepted within %0d cycles",
                           24'(reference), shard, lane, LONE_RESULT_WATCH));
        end else begin
            while (!pk_sent[slot] && cycle - pk_accept[slot] <= LONE_RESULT_WATCH && !finished)
                step(1);
            lone_wait = pk_sent[slot] ? cycle - 1 - pk_accept[slot] : cycle - pk_accept[slot];
        end
        gen_on[0] = 1'b0;
        gen_on[1] = 1'b0;
        outcome = pk_sent[slot] ? "dispatched" : "still waiting";
        $display("INFO lone result of shard %0d on ing%0d at cycle %0d, credits after %0d cycles: %s %0d cycles after acceptance",
                 shard, lane, offer, credit_delay, outcome, lone_wait);
        if (offer_misses > misses)
            fail($sformatf("bench: %0d cycles without a descriptor to offer", offer_misses - misses));
        finish(1'b1);
        shard_turns = 1'b0;
    endtask

    // A result of a shard that gets no other traffic, while the other three
    // shards' queues stay full, must be dispatched within LONE_RESULT_LIMIT
    // cycles of its acceptance. Every shard in turn, on both lanes, with
    // credits after 80 and after 40 cycles. With credits after 80 cycles the
    // offer at 600 meets a burst of returning credits and the one at 630 the
    // gap between bursts.
    task automatic test_lone_result();
        int credit_delays [0:1] = '{80, 40};
        int offers [0:1] = '{600, 630};
        int lone_wait;
        int longest;
        string late [$];
        set_pool_shards(LONE_FLOWS);
        longest = 0;
        foreach (credit_delays[delay])
            foreach (offers[offer])
                for (int shard = 0; shard < 4 && !finished; shard++)
                    for (int lane = 0; lane < 2 && !finished; lane++) begin
                        lone_result_part(shard, lane, credit_delays[delay], offers[offer], lone_wait);
                        if (lone_wait > longest)
                            longest = lone_wait;
                        if (lone_wait > LONE_RESULT_WATCH)
                            late.push_back($sformatf("shard %0d on ing%0d at cycle %0d (credits after %0d cycles) was still waiting %0d cycles after its acceptance",
                                                     shard, lane, offers[offer], credit_delays[delay], LONE_RESULT_WATCH));
                        else if (lone_wait > LONE_RESULT_LIMIT)
                            late.push_back($sformatf("shard %0d on ing%0d at cycle %0d (credits after %0d cycles) waited %0d cycles from acceptance to dispatch",
                                                     shard, lane, offers[offer], credit_delays[delay], lone_wait));
                    end
        $display("FIGURE lone_result_wait %0d", longest);
        foreach (late[index])
            fail($sformatf("lone result: the packet of %s, more than the %0d allowed while the other shards' queues are full",
                           late[index], LONE_RESULT_LIMIT));
    endtask

    // Packets of a lane turn pattern, in the order of the offers on each
    // lane. Each has its ingress lane, the cycle at which it reaches S0 if
    // nothing waits ahead of it in its lane, and its bank as a step from the
    // part's first bank.
    function automatic string turn_pattern(input int pattern, ref turn_packet_t packets [$]);
        case (pattern)
            0: begin
                packets = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 1}, '{0, 2, 2}, '{1, 2, 2}};
                return "lane 1 keeps the turn";
            end
            1: begin
                packets = '{'{0, 0, 1}, '{1, 0, 0}, '{0, 1, 2}, '{1, 1, 2}};
                return "lane 0 keeps the turn";
            end
            2: begin
                packets = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 0}, '{1, 2, 1}, '{0, 3, 2}, '{1, 3, 2}};
                return "the turn back at lane 0";
            end
            3: begin
                packets = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 0}, '{1, 1, 0}, '{0, 2, 0}, '{1, 2, 0},
                            '{0, 3, 0}, '{1, 3, 0}};
                return "both lanes on one bank";
            end
            default: begin
                packets = '{'{0, 0, 0}, '{1, 0, 0}, '{0, 1, 1}, '{0, 3, 2}, '{1, 3, 3}, '{0, 4, 0}, '{1, 4, 0}};
                return "lane 1 keeps the turn twice";
            end
        endcase
    endfunction

    // S0 issue of two lanes' heads with nothing else in the shard, from lane
    // 0's turn after reset. Within a cycle lane 0 comes first, as it takes
    // issue slot 0.
    function automatic void turn_issue(ref turn_packet_t packets [$], ref int issue [$], ref int order [$]);
        int   waiting [0:1][$];
        int   head [0:1];
        logic go [0:1];
        int   turn;
        int   other;
        foreach (packets[index]) begin
            waiting[packets[index].lane].push_back(index);
            issue.push_back(-1);
        end
        turn = 0;
        for (int moment = 0; order.size() < packets.size() && moment < 64; moment++) begin
            other = 1 - turn;
            for (int lane = 0; lane < 2; lane++)
                head[lane] = (waiting[lane].size() > 0 && packets[waiting[lane][0]].offset <= moment)
                             ? waiting[lane][0] : -1;
            go[turn] = head[turn] >= 0;
            go[other] = head[other] >= 0 && !(go[turn] && packets[head[turn]].role == packets[head[other]].role);
            for (int lane = 0; lane < 2; lane++) begin
                if (go[lane]) begin
                    issue[head[lane]] = moment;
                    order.push_back(head[lane]);
                    void'(waiting[lane].pop_front());
                end
            end
            if (go[turn] && head[other] >= 0 && !go[other])
                turn = other;
        end
    endfunction

    // A packet lookup holds one of the shard's four park-queue places for
    // three S0 cycles, so a fifth lookup in three cycles running would be
    // held by its place and not by the turn
    function automatic logic turn_places_kept(ref int issue [$]);
        int window;
        for (int moment = 0; moment < 64; moment++) begin
            window = 0;
            foreach (issue[index])
                if (issue[index] >= moment && issue[index] < moment + 3)
                    window++;
            if (window > TURN_PLACES)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // One part of lane_turn: from its own reset, the packets of one pattern
    // are offered so that both lanes' heads reach S0 of the shard in step,
    // and they must be dispatched in the order in which the turn issues them
    task automatic lane_turn_part(input int shard, input int pattern, output logic in_order);
        turn_packet_t packets [$];
        logic [319:0] key;
        int           banks [$];
        int           references [$];
        int           issue [$];
        int           order [$];
        int           sent [$];
        int           reference;
        int           slot;
        int           base;
        int           last;
        int           position;
        int           early;
        int           due;
        int           delay;
        logic         comparable;
        string        name;
        string        why;
        watchdog_limit = cycle + TURN_PART_CYCLES;
        start(10);
        default_traffic();
        name = turn_pattern(pattern, packets);
        turn_issue(packets, issue, order);
        in_order = 1'b0;
        comparable = 1'b1;
        if (order.size() != packets.size() || !turn_places_kept(issue)) begin
            fail($sformatf("bench: lane turn, %s issues more than %0d lookups in three cycles", name, TURN_PLACES));
            comparable = 1'b0;
        end

        // Fresh flows of the planned banks
        base = cycle + 2;
        last = 0;
        foreach (packets[index]) begin
            banks.push_back((shard + pattern + packets[index].role) % 4);
            key = find_key(shard, banks[index], packets[index].lane);
            reserve_flow(key, 1'b1, 999);
            fl_note[int'(flow_of(key))] = $sformatf("lane turn, shard %0d, %s, packet %0d", shard, name, index);
            queue_packet_word(packets[index].lane, key, base + packets[index].offset, reference);
            references.push_back(reference);
            if (packets[index].offset > last)
                last = packets[index].offset;
        end

        // Both lanes take the same path to the shard, so a packet accepted
        // at base + 1 + offset reaches S0 in the pattern's cycle
        while (cycle <= base + last + 1 && !finished)
            step(1);
        foreach (packets[index]) begin
            slot = references[index] % SLOTS;
            if (!(pk_alive[slot] && pk_ref[slot] === 24'(references[index]))
                || pk_accept[slot] != base + 1 + packets[index].offset) begin
                fail($sformatf("bench: lane turn, shard %0d, %s: packet %h on ing%0d not accepted at %0d",
                               shard, name, 24'(references[index]), packets[index].lane,
                               base + 1 + packets[index].offset));
                comparable = 1'b0;
            end
        end

        // Packets in the order of their dispatch
        foreach (references[index]) begin
            wait_dispatch(references[index], TURN_WATCH, "lane turn");
            slot = references[index] % SLOTS;
            if (!(pk_ref[slot] === 24'(references[index]) && pk_sent[slot]))
                comparable = 1'b0;
        end
        foreach (references[index]) begin
            slot = references[index] % SLOTS;
            position = sent.size();
            while (position > 0 && pk_order[references[sent[position - 1]] % SLOTS] > pk_order[slot])
                position--;
            sent.insert(position, index);
        end

        // Against the order of issue
        if (comparable && !finished) begin
            in_order = 1'b1;
            foreach (order[index]) begin
                if (sent[index] == order[index])
                    continue;
                early = sent[index];
                due = order[index];
                delay = issue[early] - issue[due];
                if (delay == 1)
                    why = "which the turn issues 1 cycle earlier";
                else if (delay > 1)
                    why = $sformatf("which the turn issues %0d cycles earlier", delay);
                else
                    why = "which issues beside it from slot 0";
                fail($sformatf("lane turn, shard %0d, %s: packet %h from ing%0d (bank %0d) dispatched before packet %h from ing%0d (bank %0d), %s",
                               shard, name, 24'(references[early]), packets[early].lane, banks[early],
                               24'(references[due]), packets[due].lane, banks[due], why));
                in_order = 1'b0;
                break;
            end
        end
        finish(1'b0);
    endtask

    // Both lanes' heads in one shard take turns at S0 when they want one
    // bank, and a lane keeps the turn while both lanes issue. Every pattern
    // in every shard, each part from its own reset.
    task automatic test_lane_turn();
        int   parts;
        int   kept;
        logic in_order;
        parts = 0;
        kept = 0;
        for (int shard = 0; shard < 4 && !finished; shard++)
            for (int pattern = 0; pattern < TURN_PATTERNS && !finished; pattern++) begin
                lane_turn_part(shard, pattern, in_order);
                parts++;
                if (in_order)
                    kept++;
            end
        $display("FIGURE lane_turn_parts %0d", parts);
        $display("FIGURE lane_turn_parts_in_order %0d", kept);
    endtask

    // The workload of the specification without evictions, in windows of
    // WINDOW_CYCLES after the first 2,000 cycles, on THROUGHPUT_SEEDS seeds
    // from the run's own. Every window must take two descriptors a cycle.
    task automatic test_throughput();
        int  seed;
        int  windows_met;
        int  seeds_met;
        int  stalls;
        int  lowest;
        logic seed_met;
        windows_met = 0;
        seeds_met = 0;
        stalls = 0;
        lowest = 2 * WINDOW_CYCLES;
        for (int index = 0; index < THROUGHPUT_SEEDS && !finished; index++) begin
            seed = int'(run_seed) + index;
            random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
            watchdog_limit = cycle + 2000 + THROUGHPUT_WINDOWS * WINDOW_CYCLES + 8000;
            start(10);
            default_traffic();
            evict_permille = 0;
            window_low = 2000;
            window_high = window_low + THROUGHPUT_WINDOWS * WINDOW_CYCLES;
            window_stalls = 0;
            for (int part = 0; part < WINDOWS; part++)
                window_parts[part] = 0;
            gen_on[0] = 1'b1;
            gen_on[1] = 1'b1;
            while (cycle - release_cycle < window_high && !finished)
                step(1);
            gen_on[0] = 1'b0;
            gen_on[1] = 1'b0;
            drain(4000);
            seed_met = 1'b1;
            for (int part = 0; part < THROUGHPUT_WINDOWS; part++) begin
                $display("INFO seed %0d, cycles %0d to %0d: %0d descriptors, %0.6f lookups a cycle", seed,
                         window_low + part * WINDOW_CYCLES, window_low + (part + 1) * WINDOW_CYCLES,
                         window_parts[part], real'(window_parts[part]) / real'(WINDOW_CYCLES));
                if (window_parts[part] < lowest)
                    lowest = window_parts[part];
                if (window_parts[part] == 2 * WINDOW_CYCLES) begin
                    windows_met++;
                end else begin
                    seed_met = 1'b0;
                    fail($sformatf("throughput: seed %0d, cycles %0d to %0d after reset: %0d descriptors, %0.6f lookups a cycle, less than 2.0",
                                   seed, window_low + part * WINDOW_CYCLES, window_low + (part + 1) * WINDOW_CYCLES,
                                   window_parts[part], real'(window_parts[part]) / real'(WINDOW_CYCLES)));
                end
            end
            if (seed_met)
                seeds_met++;
            stalls += window_stalls;
        end
        window_low = 1000000;
        window_high = 1000000;
        $display("FIGURE lowest_window_lookups_per_cycle %0.6f", real'(lowest) / real'(WINDOW_CYCLES));
        $display("FIGURE windows_at_two %0d", windows_met);
        $display("FIGURE windows_counted %0d", THROUGHPUT_SEEDS * THROUGHPUT_WINDOWS);
        $display("FIGURE seeds_at_two %0d", seeds_met);
        $display("FIGURE seeds_counted %0d", THROUGHPUT_SEEDS);
        $display("FIGURE ingress_stall_cycles %0d", stalls);
        if (offer_misses > 0)
            fail($sformatf("bench: %0d cycles without a descriptor to offer", offer_misses));
    endtask

    // Reset asserted in mid-traffic with every ready high, while every link
    // offers a transfer at every edge of the reset
    task automatic test_reset_edge();
        logic all_high;
        int   ready_edge;
        int   dispatch_edge;
        int   rise;
        start(10);
        default_traffic();
        set_pool(32'h00c00000, 4096);
        tc_permille = 300;
        tc_max = 2;
        tc_delay_low = 1;
        tc_delay_high = 6;
        wb_delay_low = 4;
        wb_delay_high = 12;
        ready_edge = 0;
        dispatch_edge = 0;
        rise = 0;
        for (int round = 0; round < 3 && !finished; round++) begin
            gen_on[0] = 1'b1;
            gen_on[1] = 1'b1;
            step(400 + 37 * round);

            // Every ready high after this cycle's rising edge
            all_high = 1'b0;
            for (int wait_cycles = 0; wait_cycles < 2000 && !all_high && !finished; wait_cycles++) begin
                step(1);
                all_high = {ing_ready[0], ing_ready[1], tc_ready[0], tc_ready[1], wb_ready[0], wb_ready[1]} === 6'h3f;
            end
            if (!all_high) begin
                fail("bench: reset edge, the readies were never all high together");
                return;
            end
            // The first reset offers from edge 1, so a ready may fall for the
            // transfer taken there, and the others from edge 2 only
            reset_offer = 1'b1;
            reset_offer_from = round == 0 ? 1 : 2;
            assert_reset(8);
            reset_offer = 1'b0;
            gen_on[0] = 1'b0;
            gen_on[1] = 1'b0;
            wait_ready();
            $display("INFO reset %0d: readies low from edge %0d, dispatch valids from edge %0d, readies up %0d cycles after the release",
                     round + 1, ready_low_edge, dispatch_low_edge, ready_rise);
            if (ready_low_edge > ready_edge)
                ready_edge = ready_low_edge;
            if (dispatch_low_edge > dispatch_edge)
                dispatch_edge = dispatch_low_edge;
            if (ready_rise > rise)
                rise = ready_rise;
            traffic(200);
            drain(4000);
        end
        $display("FIGURE ready_low_edge %0d", ready_edge);
        $display("FIGURE dispatch_low_edge %0d", dispatch_edge);
        $display("FIGURE ready_rise_cycles %0d", rise);
        finish(1'b1);
    endtask

    // -----------------------------------------------------------------
    // Vectors from the reference model

    task automatic check_vectors();
        logic [31:0]  crc;
        logic [127:0] result;
        $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
        $readmemh("tests/cases/update_vectors.hex", update_vectors);
        $readmemh("tests/cases/merge_vectors.hex", merge_vectors);
        for (int index = 0; index < VECTORS; index++) begin
            crc = crc32_key(crc_vectors[index][319:0]);
            if (crc !== crc_vectors[index][351:320] || {2'd0, crc[1:0]} !== crc_vectors[index][355:352]
                || {2'd0, crc[11:2]} !== crc_vectors[index][367:356] || crc[31:12] !== crc_vectors[index][387:368])
                fail($sformatf("bench CRC of vector %0d is %h, the model gives %h", index, crc,
                               crc_vectors[index][351:320]));
        end
        for (int index = 0; index < UPDATE_VECTORS; index++) begin
            result = ctx_update(update_vectors[index][127:0], update_vectors[index][147:128],
                                update_vectors[index][161:148], update_vectors[index][187:164]);
            if (result !== update_vectors[index][315:188] || ctx_hit(update_vectors[index][127:0],
                update_vectors[index][147:128]) !== update_vectors[index][316])
                fail($sformatf("bench update of vector %0d gives %h, the model %h", index, result,
                               update_vectors[index][315:188]));
        end
        for (int index = 0; index < MERGE_VECTORS; index++) begin
            result = ctx_merge(merge_vectors[index][127:0], merge_vectors[index][255:128],
                               merge_vectors[index][384]);
            if (result !== merge_vectors[index][383:256])
                fail($sformatf("bench merge of vector %0d gives %h, the model %h", index, result,
                               merge_vectors[index][383:256]));
        end
    endtask

    // -----------------------------------------------------------------
    // Start-up

    initial begin
        int unsigned seed;
        clk = 1'b0;
        rst_n = 1'b0;
        in_reset = 1'b1;
        hold_drivers = 1'b1;
        dispatch_quiet = 1'b1;
        cycle = 0;
        release_cycle = 1000000;
        reset_fall = 0;
        judge_from = READY_LOW_EDGE;
        dispatch_from = DISPATCH_LOW_EDGE;
        reset_offer = 1'b0;
        reset_offer_from = 1;
        ready_low_edge = -1;
        dispatch_low_edge = -1;
        ready_rise = -1;
        errors = 0;
        error_limit = 5;
        void'($value$plusargs("errors=%d", error_limit));
        finished = 1'b0;
        idle_cycles = 0;
        last_progress = 0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        dsp_crd = '0;
        crd_next = '0;
        for (int lane = 0; lane < 2; lane++) begin
            ing_valid[lane] = 1'b0;
            ing_data[lane] = '0;
            tc_valid[lane] = 1'b0;
            tc_data[lane] = '0;
            wb_valid[lane] = 1'b0;
            wb_data[lane] = '0;
            ing_next_valid[lane] = 1'b0;
            ing_next_data[lane] = '0;
            tc_next_valid[lane] = 1'b0;
            tc_next_data[lane] = '0;
            wb_next_valid[lane] = 1'b0;
            wb_next_data[lane] = '0;
            gen_on[lane] = 1'b0;
            rr_last[lane] = 0;
        end
        for (int link = 0; link < 6; link++)
            ready_seen[link] = 1'b0;
        for (int lane = 0; lane < 2; lane++)
            for (int shard = 0; shard < 4; shard++) begin
                flush_need[lane][shard] = 1'b0;
                flush_last[lane][shard] = -1000;
            end
        flushes = 0;
        for (int flow = 0; flow < FLOWS; flow++) begin
            fl_directed[flow] = 1'b0;
            fl_unguarded[flow] = 1'b0;
            fl_no_calls[flow] = 1'b0;
            fl_offset[flow] = 999;
        end
        for (int engine = 0; engine < 16; engine++)
            engine_release[engine] = -1;
        for (int number = 0; number < 48; number++)
            counter_seen[number] = 0;
        clear_model();
        default_traffic();
        window_low = 1000000;
        window_high = 1000000;
        window_accepted = 0;
        for (int index = 0; index < WINDOWS; index++)
            window_parts[index] = 0;
        window_stalls = 0;
        stall_ingress = 0;
        stall_tailcall = 0;
        stall_writeback = 0;
        max_dispatch_latency = 0;
        max_tailcall_latency = 0;
        for (int lane = 0; lane < 2; lane++) begin
            lane_latency[lane] = 0;
            lane_tailcall_latency[lane] = 0;
        end
        guard_releases = 0;
        wb_late_total = 0;
        wb_late_max = 0;
        dispatched_packets = 0;
        dispatched_calls = 0;
        dispatched_responses = 0;
        offer_misses = 0;
        reference_counter = 0;
        directed_key = 32'h01000000;

        test_name = "workload";
        void'($value$plusargs("test=%s", test_name));
        eco1 = $test$plusargs("eco1");
        if (eco1)
            $display("INFO expected outcomes of the design with ECO 1");
        else
            $display("INFO expected outcomes of the frozen design");
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        run_seed = seed;
        random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
        period_ns = 1.176;
        void'($value$plusargs("period_ns=%f", period_ns));

        fork
            forever #(period_ns / 2.0) clk = ~clk;
        join_none

        check_vectors();

        // A run may hold several tests, separated by commas, one after the other
        begin
            string part;
            int    from;
            from = 0;
            for (int index = 0; index <= test_name.len() && !finished; index++) begin
                if (index < test_name.len() && test_name[index] != ",")
                    continue;
                if (from > 0)
                    watchdog_limit = cycle + watchdog_span;
                part = test_name.substr(from, index - 1);
                from = index + 1;
                case (part)
                    "workload":     test_workload();
                    "latency":      test_latency();
                    "chains":       test_chains();
                    "race":         test_race();
                    "full":         test_full();
                    "reset_table":  test_reset_table();
                    "reset_mid":    test_reset_mid();
                    "config":       test_config();
                    "backpressure": test_backpressure();
                    "tailcall":     test_tailcall();
                    "occupancy":    test_occupancy();
                    "e1":           test_e1();
                    "lane_share":   test_lane_share();
                    "engine_share": test_engine_share();
                    "lone_result":  test_lone_result();
                    "lane_turn":    test_lane_turn();
                    "throughput":   test_throughput();
                    "reset_edge":   test_reset_edge();
                    default:        fail($sformatf("unknown test %s", part));
                endcase
            end
        end
        finish_run();
    end

    // Watchdog, which a run of several resets moves on at each one
    initial begin
        watchdog_limit = 40000;
        void'($value$plusargs("cycles=%d", watchdog_limit));
        watchdog_span = watchdog_limit;
        #1;
        while (cycle < watchdog_limit)
            @(posedge clk);
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_limit));
        finish_run();
    end

`ifdef BENCH_PROBES
    // -----------------------------------------------------------------
    // Probes inside the shards
    //
    // Only make bench defines BENCH_PROBES. The sign-off command builds the
    // bench without it, because its rules keep a bench at the ports, so its
    // runs check neither the occupancy bounds nor print the peaks.

    // Occupancy of the park write queue and the bank write buffers, as the
    // next edge will load it, in int so that an overflow cannot wrap
    logic probe_running      [0:3];
    int   probe_queue_next   [0:3];
    int   probe_queue_limit  [0:3];
    int   probe_queue_peak   [0:3];
    int   probe_buffer_next  [0:3][0:3];
    int   probe_buffer_limit [0:3][0:3];
    int   probe_buffer_peak  [0:3][0:3];

    // Cycles in which a bank's write buffer kept its single entry while both
    // write-back lanes pushed, the state that must close the write-backs
    int   probe_room_met     [0:3][0:3];

    // S0 of one shard, for the stall report
    typedef struct packed {
        logic [1:0] head_valid;
        logic [1:0] go;
        logic       go_release;
        logic       fetch;
        logic [1:0] packet;
        logic [1:0] bank0;
        logic [1:0] bank1;
        logic [1:0] release_bank;
        logic [3:0] readable;
        logic       one_slot;
        logic       two_slots;
        logic [1:0] entry_ge;
        logic [1:0] record_ge;
        logic [1:0] queue_ge;
        logic [1:0] push;
        logic       rs_ready;
    } issue_view_t;

    issue_view_t probe_issue   [0:3];
    int          probe_fill    [0:3][0:1];
    int          probe_entries [0:3];
    logic        probe_no_entry [0:3];
    logic [3:0]  probe_bus_held [0:1];
    logic        probe_command;

`define PROBE_BUFFER(S, B) \
    probe_buffer_next[S][B] = int'(dut.u_shard``S.g_bank[B].u_sched.count) \
                            - int'(dut.u_shard``S.g_bank[B].u_sched.drain) \
                            + int'(dut.u_shard``S.g_bank[B].u_sched.push0) \
                            + int'(dut.u_shard``S.g_bank[B].u_sched.push1); \
    probe_buffer_limit[S][B] = dut.u_shard``S.g_bank[B].u_sched.DEPTH; \
    if (dut.u_shard``S.g_bank[B].u_sched.count == 1 && dut.u_shard``S.g_bank[B].u_sched.push0 \
        && dut.u_shard``S.g_bank[B].u_sched.push1 && !dut.u_shard``S.g_bank[B].u_sched.drain) \
        probe_room_met[S][B]++;

`define PROBE_SHARD(S) \
    probe_running[S] = dut.u_shard``S.reset_n; \
    probe_queue_next[S] = int'(dut.u_shard``S.u_park.queue_count) \
                        - int'(dut.u_shard``S.u_park.queue_write) \
                        + int'(dut.u_shard``S.u_park.park[0]) \
                        + int'(dut.u_shard``S.u_park.park[1]); \
    probe_queue_limit[S] = dut.u_shard``S.u_park.QUEUE_DEPTH; \
    `PROBE_BUFFER(S, 0) \
    `PROBE_BUFFER(S, 1) \
    `PROBE_BUFFER(S, 2) \
    `PROBE_BUFFER(S, 3) \
    probe_issue[S].head_valid   = {dut.u_shard``S.u_issue.lane1_valid, dut.u_shard``S.u_issue.lane0_valid}; \
    probe_issue[S].go           = {dut.u_shard``S.u_issue.go1, dut.u_shard``S.u_issue.go0}; \
    probe_issue[S].go_release   = dut.u_shard``S.u_issue.go_release; \
    probe_issue[S].fetch        = dut.u_shard``S.u_issue.fetch; \
    probe_issue[S].packet       = {dut.u_shard``S.u_issue.packet1, dut.u_shard``S.u_issue.packet0}; \
    probe_issue[S].bank0        = dut.u_shard``S.u_issue.bank0; \
    probe_issue[S].bank1        = dut.u_shard``S.u_issue.bank1; \
    probe_issue[S].release_bank = dut.u_shard``S.u_issue.release_bank; \
    probe_issue[S].readable     = dut.u_shard``S.u_issue.readable; \
    probe_issue[S].one_slot     = dut.u_shard``S.u_issue.one_slot; \
    probe_issue[S].two_slots    = dut.u_shard``S.u_issue.two_slots; \
    probe_issue[S].entry_ge     = {dut.u_shard``S.u_issue.entry_ge2, dut.u_shard``S.u_issue.entry_ge1}; \
    probe_issue[S].record_ge    = {dut.u_shard``S.u_issue.record_ge2, dut.u_shard``S.u_issue.record_ge1}; \
    probe_issue[S].queue_ge     = {dut.u_shard``S.u_issue.queue_ge2, dut.u_shard``S.u_issue.queue_ge1}; \
    probe_issue[S].push         = {dut.u_shard``S.u_lk_in1.push, dut.u_shard``S.u_lk_in0.push}; \
    probe_issue[S].rs_ready     = dut.u_shard``S.rs_ready; \
    probe_fill[S][0] = $countones(dut.u_shard``S.u_lk_in0.valid); \
    probe_fill[S][1] = $countones(dut.u_shard``S.u_lk_in1.valid); \
    probe_entries[S] = $countones(dut.u_shard``S.u_chain.valid); \
    probe_no_entry[S] = !dut.u_shard``S.u_chain.entry_ge1;

    // Shard-port edges of the flow that a directed case of ECO 1 follows
    int probe_flow;
    int probe_lookup_edge    [0:1];
    int probe_writeback_edge [0:1];

    // Packets whose S1 cycle held a merge of their flow index in the
    // write-back register, by slot and write-back lane, and those that met
    // both lanes' merges at once, by shard
    int probe_meetings      [0:1][0:1];
    int probe_pair_meetings [0:3];

`define PROBE_PORTS(S) \
    if (probe_flow >= 0 && probe_flow % 4 == S) begin \
        if (dut.u_shard``S.lk0_valid && dut.u_shard``S.lk0_ready && int'(dut.u_shard``S.lk0_data[11:2]) == probe_flow / 4) \
            probe_lookup_edge[0] = cycle + 1; \
        if (dut.u_shard``S.lk1_valid && dut.u_shard``S.lk1_ready && int'(dut.u_shard``S.lk1_data[11:2]) == probe_flow / 4) \
            probe_lookup_edge[1] = cycle + 1; \
        if (dut.u_shard``S.sw0_valid && dut.u_shard``S.sw0_ready && int'(dut.u_shard``S.sw0_data[137:128]) == probe_flow / 4) \
            probe_writeback_edge[0] = cycle + 1; \
        if (dut.u_shard``S.sw1_valid && dut.u_shard``S.sw1_ready && int'(dut.u_shard``S.sw1_data[137:128]) == probe_flow / 4) \
            probe_writeback_edge[1] = cycle + 1; \
    end \
    count_meeting(S, 0, dut.u_shard``S.s0_valid[0], dut.u_shard``S.s0_word0[11:0], dut.u_shard``S.merge_hit, \
                  dut.u_shard``S.merge0_index, dut.u_shard``S.merge1_index); \
    count_meeting(S, 1, dut.u_shard``S.s0_valid[1], dut.u_shard``S.s0_word1[11:0], dut.u_shard``S.merge_hit, \
                  dut.u_shard``S.merge0_index, dut.u_shard``S.merge1_index);

    function automatic void count_meeting(input int shard, input int slot, input logic valid, input logic [11:0] word,
                                          input logic [1:0] merge_hit, input logic [9:0] index0,
                                          input logic [9:0] index1);
        logic [1:0] match;
        if (probe_running[shard] !== 1'b1 || valid !== 1'b1 || word[1:0] !== 2'd0)
            return;
        match[0] = merge_hit[0] === 1'b1 && index0 === word[11:2];
        match[1] = merge_hit[1] === 1'b1 && index1 === word[11:2];
        if (match == 2'b11)
            probe_pair_meetings[shard]++;
        else if (match[0])
            probe_meetings[slot][0]++;
        else if (match[1])
            probe_meetings[slot][1]++;
    endfunction

    function automatic int room_met(input int shard, input int bank);
        return probe_room_met[shard][bank];
    endfunction

    function automatic void probe_mark(input int flow);
        probe_flow = flow;
        for (int lane = 0; lane < 2; lane++) begin
            probe_lookup_edge[lane] = -1;
            probe_writeback_edge[lane] = -1;
        end
    endfunction

    // The offset at the shard ports that a case was timed for from the ports
    function automatic void probe_offset(input int shard, input int lookup_lane, input int wb_lane, input int offset,
                                         input string what);
        if (probe_lookup_edge[lookup_lane] < 0 || probe_writeback_edge[wb_lane] < 0)
            fail($sformatf("%s: flow %h not seen at lk%0d and sw%0d of shard %0d", what, 12'(probe_flow),
                           lookup_lane, wb_lane, shard));
        else if (probe_writeback_edge[wb_lane] - probe_lookup_edge[lookup_lane] != offset)
            fail($sformatf("%s: flow %h taken at lk%0d at edge %0d and at sw%0d at edge %0d, %0d edges apart, not %0d",
                           what, 12'(probe_flow), lookup_lane, probe_lookup_edge[lookup_lane], wb_lane,
                           probe_writeback_edge[wb_lane], probe_writeback_edge[wb_lane] - probe_lookup_edge[lookup_lane],
                           offset));
    endfunction

    // The e1 run must provoke the read-stage meeting on both write-back lanes
    // in both slots, and the pair in every shard
    function automatic void check_meetings();
        for (int slot = 0; slot < 2; slot++)
            for (int lane = 0; lane < 2; lane++) begin
                $display("INFO S1 slot %0d met a merge of lane %0d %0d times", slot, lane, probe_meetings[slot][lane]);
                if (probe_meetings[slot][lane] == 0)
                    fail($sformatf("e1: no packet in S1 slot %0d met a merge of its flow on write-back lane %0d",
                                   slot, lane));
            end
        for (int shard = 0; shard < 4; shard++) begin
            $display("INFO shard %0d: %0d packets met both lanes' merges", shard, probe_pair_meetings[shard]);
            if (probe_pair_meetings[shard] == 0)
                fail($sformatf("e1: no packet of shard %0d met both lanes' merges of its flow", shard));
        end
    endfunction

    initial begin
        probe_flow = -1;
        for (int slot = 0; slot < 2; slot++)
            for (int lane = 0; lane < 2; lane++)
                probe_meetings[slot][lane] = 0;
        for (int shard = 0; shard < 4; shard++)
            probe_pair_meetings[shard] = 0;
    end

    // At the falling edge the shards' signals have settled. The bench's own
    // inputs change at this edge too, but the top registers every one of
    // them before a shard sees it.
    always @(negedge clk) begin
        `PROBE_SHARD(0)
        `PROBE_SHARD(1)
        `PROBE_SHARD(2)
        `PROBE_SHARD(3)
        probe_bus_held[0] = dut.u_steer0.lk_valid & ~dut.u_steer0.lk_ready;
        probe_bus_held[1] = dut.u_steer1.lk_valid & ~dut.u_steer1.lk_ready;
        probe_command = dut.u_steer0.command_active_next | dut.u_crc32_key0.config_next;
        `PROBE_PORTS(0)
        `PROBE_PORTS(1)
        `PROBE_PORTS(2)
        `PROBE_PORTS(3)
        check_occupancy();
        if (stall_report)
            record_history();
    end

    function automatic void check_occupancy();
        for (int shard = 0; shard < 4; shard++) begin
            if (probe_running[shard] !== 1'b1)
                continue;
            if (probe_queue_next[shard] > probe_queue_peak[shard])
                probe_queue_peak[shard] = probe_queue_next[shard];
            if (probe_queue_next[shard] > probe_queue_limit[shard]) begin
                fail($sformatf("occupancy: the park write queue of shard %0d would hold %0d records, more than its %0d registers (QUEUE_DEPTH)",
                               shard, probe_queue_next[shard], probe_queue_limit[shard]));
                finish_run();
            end
            for (int bank = 0; bank < 4; bank++) begin
                if (probe_buffer_next[shard][bank] > probe_buffer_peak[shard][bank])
                    probe_buffer_peak[shard][bank] = probe_buffer_next[shard][bank];
                if (probe_buffer_next[shard][bank] > probe_buffer_limit[shard][bank]) begin
                    fail($sformatf("occupancy: the write buffer of shard %0d bank %0d would hold %0d entries, more than its %0d (DEPTH)",
                                   shard, bank, probe_buffer_next[shard][bank], probe_buffer_limit[shard][bank]));
                    finish_run();
                end
            end
        end
    endfunction

    // Printed by finish_run before the verdict
    function automatic void report_occupancy();
        int queue_peak;
        int buffer_peak;
        queue_peak = 0;
        buffer_peak = 0;
        for (int shard = 0; shard < 4; shard++) begin
            $display("INFO shard %0d: park write queue peak %0d of %0d, write buffer peaks %0d %0d %0d %0d of %0d",
                     shard, probe_queue_peak[shard], probe_queue_limit[shard], probe_buffer_peak[shard][0],
                     probe_buffer_peak[shard][1], probe_buffer_peak[shard][2], probe_buffer_peak[shard][3],
                     probe_buffer_limit[shard][0]);
            if (probe_queue_peak[shard] > queue_peak)
                queue_peak = probe_queue_peak[shard];
            for (int bank = 0; bank < 4; bank++)
                if (probe_buffer_peak[shard][bank] > buffer_peak)
                    buffer_peak = probe_buffer_peak[shard][bank];
        end
        $display("FIGURE park_queue_peak %0d", queue_peak);
        $display("FIGURE write_buffer_peak %0d", buffer_peak);
    endfunction

    // A test that fills the queue and the buffers checks that every shard
    // reached each bound, since a bound that no traffic reaches keeps
    // registers that serve nothing
    function automatic void check_bounds_reached();
        for (int shard = 0; shard < 4; shard++) begin
            if (probe_queue_peak[shard] != probe_queue_limit[shard])
                fail($sformatf("occupancy: the park write queue of shard %0d reached %0d of its %0d registers",
                               shard, probe_queue_peak[shard], probe_queue_limit[shard]));
            for (int bank = 0; bank < 4; bank++)
                if (probe_buffer_peak[shard][bank] != probe_buffer_limit[shard][bank])
                    fail($sformatf("occupancy: the write buffer of shard %0d bank %0d reached %0d of its %0d entries",
                                   shard, bank, probe_buffer_peak[shard][bank], probe_buffer_limit[shard][bank]));
        end
    endfunction

    initial begin
        for (int shard = 0; shard < 4; shard++) begin
            probe_queue_peak[shard] = 0;
            for (int bank = 0; bank < 4; bank++) begin
                probe_buffer_peak[shard][bank] = 0;
                probe_room_met[shard][bank] = 0;
            end
        end
    end

    // -----------------------------------------------------------------
    // Stall report (+stall_report)
    //
    // For each cycle in which a lane offered and its ingress ready was low,
    // names the shard whose lk_in held the lane's lookup bus and what held
    // that lane's head at S0 since the FIFO was last empty. A run with a
    // measurement window reports only the stalls that its figure counts.

    localparam int HISTORY = 64;

    localparam int HOLD_NONE         = 0;
    localparam int HOLD_BUFFER       = 1;
    localparam int HOLD_RELEASE_BANK = 2;
    localparam int HOLD_LANE_BANK    = 3;
    localparam int HOLD_SLOTS_TAKEN  = 4;
    localparam int HOLD_RESULT       = 5;
    localparam int HOLD_RESULT_FETCH = 6;
    localparam int HOLD_ENTRY        = 7;
    localparam int HOLD_RECORD       = 8;
    localparam int HOLD_PLACE        = 9;
    localparam int HOLD_UNKNOWN      = 10;

    logic        stall_report;
    logic        stall_edge      [0:1];
    int          history_hold    [0:HISTORY-1][0:3][0:1];
    logic [1:0]  history_bank    [0:HISTORY-1][0:3][0:1];
    int          history_fill    [0:HISTORY-1][0:3][0:1];
    logic [1:0]  history_push    [0:HISTORY-1][0:3];
    logic        history_ready   [0:HISTORY-1][0:3];
    int          history_entries [0:HISTORY-1][0:3];
    logic        history_no_entry [0:HISTORY-1][0:3];
    logic [3:0]  history_bus     [0:HISTORY-1][0:1];
    logic        history_command [0:HISTORY-1];
    int          history_cycle   [0:HISTORY-1];

    initial begin
        stall_report = 1'b0;
        if ($test$plusargs("stall_report"))
            stall_report = 1'b1;
        stall_edge[0] = 1'b0;
        stall_edge[1] = 1'b0;
        for (int index = 0; index < HISTORY; index++)
            history_cycle[index] = -1;
    end

    // The first condition of S0 that kept a lane's head from issuing. Either
    // lane can go first, so a held lane whose other lane went was second.
    function automatic int hold_reason(input issue_view_t view, input int lane);
        logic [1:0] bank;
        logic [1:0] other_bank;
        logic       pair;
        int         other;
        if (!view.head_valid[lane] || view.go[lane])
            return HOLD_NONE;
        other = 1 - lane;
        bank = (lane == 0) ? view.bank0 : view.bank1;
        other_bank = (lane == 0) ? view.bank1 : view.bank0;
        if (!view.readable[bank])
            return HOLD_BUFFER;
        if (view.go_release && bank == view.release_bank)
            return HOLD_RELEASE_BANK;
        if (view.go[other] && bank == other_bank)
            return HOLD_LANE_BANK;
        if (view.go_release && view.go[other])
            return HOLD_SLOTS_TAKEN;
        pair = view.go[other];
        if (!(pair ? view.two_slots : view.one_slot))
            return view.fetch ? HOLD_RESULT_FETCH : HOLD_RESULT;
        pair = view.go[other] && view.packet[other];
        if (view.packet[lane]) begin
            if (!view.entry_ge[pair])
                return HOLD_ENTRY;
            if (!view.record_ge[pair])
                return HOLD_RECORD;
            if (!view.queue_ge[pair])
                return HOLD_PLACE;
        end
        return HOLD_UNKNOWN;
    endfunction

    function automatic string hold_name(input int reason, input logic [1:0] bank, input int lane);
        case (reason)
            HOLD_BUFFER:       return $sformatf("bank %0d closed by its write buffer", bank);
            HOLD_RELEASE_BANK: return $sformatf("bank %0d taken by a release", bank);
            HOLD_LANE_BANK:    return $sformatf("bank %0d taken by lane %0d", bank, 1 - lane);
            HOLD_SLOTS_TAKEN:  return $sformatf("both issue slots taken by a release and lane %0d", 1 - lane);
            HOLD_RESULT:       return "no result slot in rs_out";
            HOLD_RESULT_FETCH: return "no result slot in rs_out, the last one taken by a release fetch";
            HOLD_ENTRY:        return "no chain entry";
            HOLD_RECORD:       return "no park record";
            HOLD_PLACE:        return "no park-queue place";
            default:           return "no condition of S0";
        endcase
    endfunction

    function automatic void record_history();
        int   at;
        logic counted;
        at = cycle % HISTORY;
        history_cycle[at] = cycle;
        for (int shard = 0; shard < 4; shard++) begin
            for (int lane = 0; lane < 2; lane++) begin
                history_hold[at][shard][lane] = hold_reason(probe_issue[shard], lane);
                history_bank[at][shard][lane] = (lane == 0) ? probe_issue[shard].bank0 : probe_issue[shard].bank1;
                history_fill[at][shard][lane] = probe_fill[shard][lane];
                if (probe_running[shard] === 1'b1 && history_hold[at][shard][lane] == HOLD_UNKNOWN)
                    fail($sformatf("stall report: the lane %0d head of shard %0d was held with every condition of S0 met",
                                   lane, shard));
            end
            history_push[at][shard] = probe_issue[shard].push;
            history_ready[at][shard] = probe_issue[shard].rs_ready;
            history_entries[at][shard] = probe_entries[shard];
            history_no_entry[at][shard] = probe_no_entry[shard];
        end
        for (int lane = 0; lane < 2; lane++)
            history_bus[at][lane] = probe_bus_held[lane];
        history_command[at] = probe_command;
        counted = window_low == 1000000
                  || (cycle - release_cycle >= window_low && cycle - release_cycle < window_high);
        for (int lane = 0; lane < 2; lane++) begin
            if (stall_edge[lane] && counted)
                report_stall(lane);
            stall_edge[lane] = 1'b0;
        end
    endfunction

    // The ready that was low at edge k fell at edge k - 1, because the lookup
    // bus was held in the cycle from edge k - 2
    function automatic void report_stall(input int lane);
        int    held_at;
        int    shard;
        int    at;
        int    span;
        int    arrived [0:1];
        int    ready_low;
        int    held;
        int    entries_peak;
        int    entries_out;
        logic  whole;
        int    reasons [string];
        string name;
        string text;
        string since;

        held_at = (cycle - 2) % HISTORY;
        if (history_cycle[held_at] != cycle - 2) begin
            fail($sformatf("stall report: no history for the stall of lane %0d", lane));
            return;
        end
        shard = -1;
        for (int index = 0; index < 4; index++)
            if (history_bus[held_at][lane][index])
                shard = index;
        if (shard < 0) begin
            if (lane == 0 && history_command[held_at])
                $display("STALL cycle %0d lane 0: a configuration descriptor waits while a command is answered",
                         cycle - release_cycle);
            else
                $display("STALL cycle %0d lane %0d: the lookup bus was not held by a shard", cycle - release_cycle, lane);
            return;
        end

        // Back to the cycle in which the lane's lk_in of that shard was empty
        arrived[0] = 0;
        arrived[1] = 0;
        ready_low = 0;
        held = 0;
        span = 0;
        entries_peak = 0;
        entries_out = 0;
        whole = 1'b0;
        for (int back = 2; back < HISTORY; back++) begin
            at = (cycle - back) % HISTORY;
            if (history_cycle[at] != cycle - back || history_fill[at][shard][lane] == 0) begin
                whole = 1'b1;
                break;
            end
            span++;
            if (history_entries[at][shard] > entries_peak)
                entries_peak = history_entries[at][shard];
            if (history_no_entry[at][shard])
                entries_out++;
            for (int side = 0; side < 2; side++)
                if (history_push[at][shard][side])
                    arrived[side]++;
            if (!history_ready[at][shard])
                ready_low++;
            if (history_hold[at][shard][lane] != HOLD_NONE) begin
                held++;
                name = hold_name(history_hold[at][shard][lane], history_bank[at][shard][lane], lane);
                if (reasons.exists(name))
                    reasons[name]++;
                else
                    reasons[name] = 1;
            end
        end
        if (whole)
            since = $sformatf("the %0d cycles since it was empty", span);
        else
            since = $sformatf("the last %0d cycles (never empty)", span);

        // Conditions by the cycles they held the head, most first
        text = "";
        while (reasons.size() > 0) begin
            string most;
            most = "";
            foreach (reasons[key])
                if (most == "" || reasons[key] > reasons[most])
                    most = key;
            if (text != "")
                text = {text, ", "};
            text = {text, $sformatf("%s %0d", most, reasons[most])};
            reasons.delete(most);
        end
        $display("STALL cycle %0d lane %0d: shard %0d, whose lk_in %0d holds %0d", cycle - release_cycle, lane, shard,
                 lane, history_fill[held_at][shard][lane]);
        $display("STALL   in %s: lookups of shard %0d from lane 0 %0d and lane 1 %0d, rs_ready low %0d, chain entries valid up to %0d, none free %0d",
                 since, shard, arrived[0], arrived[1], ready_low, entries_peak, entries_out);
        $display("STALL   head held %0d cycles: %s", held, text);
    endfunction

    always @(posedge clk) begin
        if (stall_report && !in_reset && cycle >= judge_from) begin
            for (int lane = 0; lane < 2; lane++)
                if (ing_valid[lane] && ing_ready[lane] !== 1'b1)
                    stall_edge[lane] = 1'b1;
        end
    end
`endif

endmodule
