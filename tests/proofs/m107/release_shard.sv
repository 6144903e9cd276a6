// Formal proof of the second slot condition of the mutant 107 proof at the
// shard (scripts/m107_proof.py runs it): a record released into S2 names a
// valid chain entry that holds the record's flow index. Every input of the
// shard is free, scan and test mode held off, except that write-backs keep
// the rule of the interface specification (section Packet descriptors: one
// write-back for each dispatched packet, and the engine pool is reset with
// the block). The script cuts the macros out, so their outputs are free; the
// park store's record macro is then modelled here by the flow index that
// each record was written with, which is all of its word that the proof
// reads.
//
// The write-back rule is kept with a ghost bit a chain entry: a packet result
// of the entry's flow index has left rs_data and its write-back has not yet
// been accepted. A write-back is accepted only for a flow index that has such
// an entry, and the two lanes of one cycle never carry one index. The
// assertion ghost_flow checks, for a free flow index that stays constant, that
// this is the port rule itself: the number of packet results of that index
// that left the shard since its reset less its write-backs accepted equals
// the number of entries of that index with the ghost bit set.
//
// Besides the condition, the assertions are the lemmas of a 1-induction: the
// first slot condition, one valid entry at most for any index, the counters of
// reservations against what is in flight, the result FIFO, the park store's
// lists (each allocated record owned by a parked entry, a rank in its list, the
// next pointers), and for each valid entry exactly one of: its ghost bit, one
// packet result in the FIFO, one accepted write-back, one release in flight.
// With BAD_RULE defined, the write-back rule is dropped; with CONDITION_ONLY,
// the condition is the only assertion. The two together, on
// a copy whose scrub is cut short, must fail the condition in a bounded run.
// With COVER_RELEASE, a bounded run must reach a release in S2 under the
// write-back rule, so the rule leaves the condition something to check.
module release_shard (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         lk0_valid,
    input  wire [93:0]  lk0_data,
    input  wire         lk1_valid,
    input  wire [93:0]  lk1_data,
    input  wire         rs_ready,
    input  wire         sw0_valid,
    input  wire [141:0] sw0_data,
    input  wire         sw1_valid,
    input  wire [141:0] sw1_data
);

    localparam N = 32;

    wire         lk0_ready;
    wire         lk1_ready;
    wire         rs_valid;
    wire [163:0] rs_data;
    wire         sw0_ready;
    wire         sw1_ready;
    wire [7:0]   scan_out;

    flow_shard u_shard (
        .core_clk  (clk),
        .rst_n     (rst_n),
        .lk0_valid (lk0_valid),
        .lk0_ready (lk0_ready),
        .lk0_data  (lk0_data),
        .lk1_valid (lk1_valid),
        .lk1_ready (lk1_ready),
        .lk1_data  (lk1_data),
        .rs_valid  (rs_valid),
        .rs_ready  (rs_ready),
        .rs_data   (rs_data),
        .sw0_valid (sw0_valid),
        .sw0_ready (sw0_ready),
        .sw0_data  (sw0_data),
        .sw1_valid (sw1_valid),
        .sw1_ready (sw1_ready),
        .sw1_data  (sw1_data),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (scan_out)
    );

    // Set at the first clock edge with the shard's reset register low; the
    // assertions hold in every later cycle with that register high
    wire reset_n = u_shard.reset_n;
    reg  cleared = 1'b0;

    always @(posedge clk) begin
        if (!reset_n) begin
            cleared <= 1'b1;
        end
    end

    wire live = cleared & reset_n;

    // A free flow index that stays constant
    reg [9:0] flow;

    always @(posedge clk) begin
        flow <= flow;
    end


    // Chain entries
    wire [N-1:0]    valid;
    wire [N-1:0]    parked;
    wire [N-1:0]    pending;
    wire [N*10-1:0] indexes;
    wire [N*6-1:0]  heads;
    wire [N*6-1:0]  tails;

    genvar k;
    genvar m;
    generate
        for (k = 0; k < N; k = k + 1) begin : g_view
            assign valid[k]            = u_shard.u_chain.g_entry[k].entry_valid;
            assign parked[k]           = u_shard.u_chain.g_entry[k].entry_parked;
            assign pending[k]          = u_shard.u_chain.g_entry[k].entry_pending;
            assign indexes[k*10 +: 10] = u_shard.u_chain.g_entry[k].index;
            assign heads[k*6 +: 6]     = u_shard.u_chain.g_entry[k].head;
            assign tails[k*6 +: 6]     = u_shard.u_chain.g_entry[k].tail;
        end
    endgenerate

    function automatic [9:0] index_of(input [4:0] entry);
        index_of = indexes[entry*10 +: 10];
    endfunction

    // The entry that holds a flow index, valid or not found
    function automatic [5:0] entry_of(input [9:0] index);
        integer i;
        begin
            entry_of = 6'd0;
            for (i = 0; i < N; i = i + 1) begin
                if (valid[i] && indexes[i*10 +: 10] == index) begin
                    entry_of = {1'b1, i[4:0]};
                end
            end
        end
    endfunction

    // Ports
    wire       pop      = rs_valid & rs_ready & (rs_data[1:0] == 2'd0);
    wire [9:0] pop_index = rs_data[11:2];
    wire       accept0  = sw0_valid & sw0_ready;
    wire       accept1  = sw1_valid & sw1_ready;
    wire [9:0] index0   = sw0_data[137:128];
    wire [9:0] index1   = sw1_data[137:128];

    // Ghost bits of the write-back rule, one an entry
    reg  [N-1:0] engine;
    wire [5:0]   pop_entry = entry_of(pop_index);
    wire [5:0]   wb0_entry = entry_of(index0);
    wire [5:0]   wb1_entry = entry_of(index1);

    always @(posedge clk) begin
        if (!reset_n) begin
            engine <= {N{1'b0}};
        end else begin
            engine <= (engine
                       | ((pop & pop_entry[5]) ? ({{(N-1){1'b0}}, 1'b1} << pop_entry[4:0]) : {N{1'b0}}))
                       & ~((accept0 & wb0_entry[5]) ? ({{(N-1){1'b0}}, 1'b1} << wb0_entry[4:0]) : {N{1'b0}})
                       & ~((accept1 & wb1_entry[5]) ? ({{(N-1){1'b0}}, 1'b1} << wb1_entry[4:0]) : {N{1'b0}});
        end
    end

`ifndef BAD_RULE
    always @(*) begin
        if (accept0) begin
            assume (wb0_entry[5] && engine[wb0_entry[4:0]]);
        end
        if (accept1) begin
            assume (wb1_entry[5] && engine[wb1_entry[4:0]]);
        end
        if (accept0 && accept1) begin
            assume (index0 != index1);
        end
    end
`endif

    // The port rule for the free flow index, counted at the ports
    reg [1:0] outstanding;

    always @(posedge clk) begin
        if (!reset_n) begin
            outstanding <= 2'd0;
        end else begin
            outstanding <= outstanding + {1'b0, pop & (pop_index == flow)}
                                       - {1'b0, accept0 & (index0 == flow)}
                                       - {1'b0, accept1 & (index1 == flow)};
        end
    end

    // Park store
    wire [63:0]  free       = u_shard.u_park.free;
    wire [63:0]  written    = u_shard.u_park.written;
    wire [383:0] next       = u_shard.u_park.next_pointers;
    wire [293:0] queue      = u_shard.u_park.queue;
    wire [1:0]   queue_count = u_shard.u_park.queue_count;
    wire         fetch      = u_shard.fetch;
    wire [5:0]   cand_record = u_shard.cand_record;
    wire [4:0]   cand_entry = u_shard.cand_entry;

    // Record ghosts: the entry that parked into a record, its rank in the
    // entry's list, and the flow index that the record macro holds for it
    reg [64*5-1:0]  owner;
    reg [64*6-1:0]  rank;
    reg [64*10-1:0] held;

    function automatic [4:0] hit_entry(input [N-1:0] hits);
        integer i;
        begin
            hit_entry = 5'd0;
            for (i = 0; i < N; i = i + 1) begin
                if (hits[i]) begin
                    hit_entry = i[4:0];
                end
            end
        end
    endfunction

    wire [1:0] slot_park   = u_shard.slot_park;
    wire [1:0] slot_append = u_shard.slot_append;
    wire [5:0] record0     = u_shard.record0;
    wire [5:0] record1     = u_shard.record1;
    wire [4:0] park0_entry = hit_entry(u_shard.u_chain.hit0);
    wire [4:0] park1_entry = hit_entry(u_shard.u_chain.hit1);

    integer r;

    always @(posedge clk) begin
        if (slot_park[0]) begin
            owner[record0*5 +: 5] <= park0_entry;
            rank[record0*6 +: 6]  <= slot_append[0] ? rank[u_shard.slot0_tail*6 +: 6] + 6'd1 : 6'd0;
        end
        if (slot_park[1]) begin
            owner[record1*5 +: 5] <= park1_entry;
            rank[record1*6 +: 6]  <= slot_append[1] ? rank[u_shard.slot1_tail*6 +: 6] + 6'd1 : 6'd0;
        end
        if (u_shard.u_park.queue_write) begin
            held[u_shard.u_park.queue_record*10 +: 10] <= queue[15:6];
        end
    end

    // The record macro gives, in the cycle after a fetch, the flow index that
    // the record was written with (the only bits of its word the proof reads)
    reg [9:0] fetched;

    always @(posedge clk) begin
        fetched <= held[cand_record*10 +: 10];
    end

    always @(*) begin
        if (u_shard.u_park.fetching) begin
            assume (u_shard.u_park.read_data[9:0] == fetched);
        end
    end

    // In-flight operations holding reservations
    wire [1:0] s0_valid = u_shard.s0_valid;
    wire [1:0] s1_valid = u_shard.s1_valid;
    wire [93:0] s0_word0 = u_shard.s0_word0;
    wire [93:0] s0_word1 = u_shard.s0_word1;
    wire [93:0] s1_word0 = u_shard.s1_word0;
    wire [93:0] s1_word1 = u_shard.s1_word1;
    wire s0_rel = s0_valid[0] & u_shard.s0_released;
    wire s1_rel = s1_valid[0] & u_shard.s1_released;
    wire [2:0] packets = {2'd0, s0_valid[0] & ~u_shard.s0_released & (s0_word0[1:0] == 2'd0)}
                       + {2'd0, s0_valid[1] & (s0_word1[1:0] == 2'd0)}
                       + {2'd0, s1_valid[0] & ~u_shard.s1_released & (s1_word0[1:0] == 2'd0)}
                       + {2'd0, s1_valid[1] & (s1_word1[1:0] == 2'd0)};
    wire fetching = u_shard.u_park.fetching;
    wire release_valid = u_shard.release_valid;
    wire [2:0] slots = {2'd0, fetching} + {2'd0, release_valid}
                     + {2'd0, s0_valid[0]} + {2'd0, s0_valid[1]}
                     + {2'd0, s1_valid[0]} + {2'd0, s1_valid[1]};

    // Counts
    function automatic [6:0] ones64(input [63:0] bits);
        integer i;
        begin
            ones64 = 7'd0;
            for (i = 0; i < 64; i = i + 1) begin
                ones64 = ones64 + {6'd0, bits[i]};
            end
        end
    endfunction

    function automatic [5:0] ones32(input [31:0] bits);
        integer i;
        begin
            ones32 = 6'd0;
            for (i = 0; i < 32; i = i + 1) begin
                ones32 = ones32 + {5'd0, bits[i]};
            end
        end
    endfunction

    // Result FIFO: the head register and the ring entries behind it
    wire [2:0]   rs_count = u_shard.u_rs_out.count;
    wire [1:0]   rs_read  = u_shard.u_rs_out.read;
    wire [1:0]   rs_write = u_shard.u_rs_out.write;
    wire [655:0] ring     = u_shard.u_rs_out.ring;
    wire [4:0]   credits  = u_shard.u_rs_out.credits;
    wire [163:0] rs_head  = u_shard.u_rs_out.out_data;
    wire [3:0]   ring_live;
    wire [3:0]   ring_packet;
    wire [39:0]  ring_index;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_ring
            wire [1:0] behind_head = p[1:0] - rs_read;
            assign ring_live[p]             = ({1'b0, behind_head} + 3'd1 < rs_count);
            assign ring_packet[p]           = ring_live[p] & (ring[164*p +: 2] == 2'd0);
            assign ring_index[p*10 +: 10]   = ring[164*p + 2 +: 10];
        end
    endgenerate

    wire head_packet = u_shard.u_rs_out.out_valid & (rs_head[1:0] == 2'd0);

    // Assertions
    integer i;

    always @(*) begin
        if (live) begin
            // The condition: a released record names a valid entry holding its index
`ifdef COVER_RELEASE
            cover (s1_rel);
`endif
            assert_release: assert (!s1_rel || (valid[u_shard.s1_entry]
                                                && index_of(u_shard.s1_entry) == s1_word0[11:2]));

`ifndef CONDITION_ONLY
            // The first slot condition
            assert (!(s0_valid == 2'b11 && s0_word0[3:2] == s0_word1[3:2]));
            assert (!(s1_valid == 2'b11 && s1_word0[3:2] == s1_word1[3:2]));

            // The port rule, counted at the ports, is the ghost bits' rule
            ghost_flow: assert ({1'b0, outstanding}
                                == ((entry_of(flow) & 6'h20) ? {2'd0, engine[entry_of(flow) & 6'h1f]} : 3'd0));

            // Release stages
            assert (!(fetching && release_valid));
            assert (!s0_rel || (valid[u_shard.s0_entry] && index_of(u_shard.s0_entry) == s0_word0[11:2]
                                && s0_word0[1:0] == 2'd0));
            assert (!s1_rel || s1_word0[1:0] == 2'd0);
            assert (!release_valid || (valid[u_shard.release_entry]
                                       && index_of(u_shard.release_entry) == u_shard.release_data[9:0]));
            assert (!fetching || (valid[u_shard.u_park.fetching_entry]
                                  && index_of(u_shard.u_park.fetching_entry) == fetched));
            assert (!u_shard.u_chain.cand_valid || (parked[cand_entry] && !pending[cand_entry]
                                                    && cand_record == heads[cand_entry*6 +: 6]));
            assert (!(u_shard.u_chain.cand_valid && !u_shard.u_chain.cand_fresh && u_shard.fetch_written)
                    || written[cand_record]);
            assert (!(fetch && u_shard.u_park.queue_write && u_shard.u_park.queue_record == cand_record));

            // Reservations
            assert ({1'b0, u_shard.u_chain.available} + {1'b0, ones32(valid)} + {4'd0, packets} == 7'd32);
            assert ({1'b0, u_shard.u_park.record_available} + {1'b0, ones64(~free)} + {5'd0, packets} == 8'd64);
            assert ({1'b0, u_shard.u_park.queue_available} + {2'd0, queue_count} + {1'b0, packets} == 4'd4);
            assert (queue_count <= 2'd3);

            // Result FIFO
            assert ({1'b0, rs_count} + {1'b0, slots} <= 4'd5);
            assert (credits == (5'b11111 >> ({1'b0, rs_count} + {1'b0, slots})));
            assert (u_shard.u_rs_out.out_valid == (rs_count != 3'd0));
            assert (u_shard.u_rs_out.behind == (rs_count > 3'd1));
            assert (rs_write == rs_read + ((rs_count == 3'd0) ? 2'd0 : rs_count[1:0] - 2'd1));
`endif
        end
    end

`ifndef CONDITION_ONLY

    // Entries
    generate
        for (k = 0; k < N; k = k + 1) begin : g_entry_lemma
            wire [9:0] index = indexes[k*10 +: 10];
            wire [5:0] head  = heads[k*6 +: 6];
            wire [5:0] tail  = tails[k*6 +: 6];
            wire [3:0] in_fifo = {3'd0, head_packet & (rs_head[11:2] == index)}
                               + {3'd0, ring_packet[0] & (ring_index[0 +: 10] == index)}
                               + {3'd0, ring_packet[1] & (ring_index[10 +: 10] == index)}
                               + {3'd0, ring_packet[2] & (ring_index[20 +: 10] == index)}
                               + {3'd0, ring_packet[3] & (ring_index[30 +: 10] == index)};
            wire [1:0] merging = {1'b0, u_shard.merge_valid[0] & (u_shard.merge0_index == index)}
                               + {1'b0, u_shard.merge_valid[1] & (u_shard.merge1_index == index)};
            wire [2:0] releasing = {2'd0, pending[k]}
                                 + {2'd0, u_shard.u_chain.cand_valid & (cand_entry == k)}
                                 + {2'd0, fetching & (u_shard.u_park.fetching_entry == k)}
                                 + {2'd0, release_valid & (u_shard.release_entry == k)}
                                 + {2'd0, s0_rel & (u_shard.s0_entry == k)}
                                 + {2'd0, s1_rel & (u_shard.s1_entry == k)};
            wire [4:0] held_count = {4'd0, engine[k]} + {1'b0, in_fifo} + {3'd0, merging} + {2'd0, releasing};

            always @(*) begin
                if (live) begin
                    assert (!valid[k] || held_count == 5'd1);
                    assert (valid[k] || (!engine[k] && !pending[k] && !parked[k] && releasing == 3'd0));
                    assert (!pending[k] || parked[k]);
                    if (parked[k]) begin
                        assert (!free[head] && owner[head*5 +: 5] == k);
                        assert (!free[tail] && owner[tail*5 +: 5] == k);
                    end
                end
            end

            for (m = k + 1; m < N; m = m + 1) begin : g_unique
                always @(*) begin
                    if (live) begin
                        assert (!(valid[k] && valid[m] && index == indexes[m*10 +: 10]));
                    end
                end
            end
        end
    endgenerate

    // Every packet result and every accepted write-back has its entry
    always @(*) begin
        if (live) begin
            assert (!head_packet || entry_of(rs_head[11:2])[5]);
            for (i = 0; i < 4; i = i + 1) begin
                assert (!ring_packet[i] || entry_of(ring_index[i*10 +: 10])[5]);
            end
            assert (!u_shard.merge_valid[0] || entry_of(u_shard.merge0_index)[5]);
            assert (!u_shard.merge_valid[1] || entry_of(u_shard.merge1_index)[5]);
            assert (!(u_shard.merge_valid == 2'b11 && u_shard.merge0_index == u_shard.merge1_index));
        end
    end

    // Records
    genvar q;
    generate
        for (q = 0; q < 64; q = q + 1) begin : g_record
            wire [4:0] own       = owner[q*5 +: 5];
            wire [5:0] own_head  = heads[own*6 +: 6];
            wire [5:0] own_tail  = tails[own*6 +: 6];
            wire [5:0] link      = next[q*6 +: 6];
            wire [5:0] my_rank   = rank[q*6 +: 6];
            wire [5:0] from_head = my_rank - rank[own_head*6 +: 6];

            always @(*) begin
                if (live) begin
                    assert (!free[q] || !written[q]);
                    if (!free[q]) begin
                        assert (valid[own] && parked[own]);
                        assert (from_head <= rank[own_tail*6 +: 6] - rank[own_head*6 +: 6]);
                        if (written[q]) begin
                            assert (held[q*10 +: 10] == index_of(own));
                        end
                        if (q != own_tail) begin
                            assert (!free[link] && owner[link*5 +: 5] == own && rank[link*6 +: 6] == my_rank + 6'd1);
                        end
                    end
                end
            end

            for (m = q + 1; m < 64; m = m + 1) begin : g_distinct
                always @(*) begin
                    if (live && !free[q] && !free[m] && owner[q*5 +: 5] == owner[m*5 +: 5]) begin
                        assert (my_rank != rank[m*6 +: 6]);
                    end
                end
            end
        end
    endgenerate

    // The write queue holds records allocated and not yet written, with the
    // flow index of their owner
    generate
        for (q = 0; q < 3; q = q + 1) begin : g_queue
            wire [5:0] record = queue[q*98 +: 6];
            wire [9:0] index  = queue[q*98 + 6 +: 10];

            always @(*) begin
                if (live && q < queue_count) begin
                    assert (!free[record] && !written[record] && index == index_of(owner[record*5 +: 5]));
                end
            end

            for (m = q + 1; m < 3; m = m + 1) begin : g_distinct
                always @(*) begin
                    if (live && m < queue_count) begin
                        assert (record != queue[m*98 +: 6]);
                    end
                end
            end
        end
    endgenerate

`endif

`ifdef MITER
    // Mutant 107 beside the design: the same inputs, its macros' outputs tied
    // to the design's by the script, and every register of the two alike but
    // entry 14's head and tail (the script adds those lemmas and the
    // assumption that the two power up alike)
    wire         m_lk0_ready;
    wire         m_lk1_ready;
    wire         m_rs_valid;
    wire [163:0] m_rs_data;
    wire         m_sw0_ready;
    wire         m_sw1_ready;
    wire [7:0]   m_scan_out;

    flow_shard_m107 u_mutant (
        .core_clk  (clk),
        .rst_n     (rst_n),
        .lk0_valid (lk0_valid),
        .lk0_ready (m_lk0_ready),
        .lk0_data  (lk0_data),
        .lk1_valid (lk1_valid),
        .lk1_ready (m_lk1_ready),
        .lk1_data  (lk1_data),
        .rs_valid  (m_rs_valid),
        .rs_ready  (rs_ready),
        .rs_data   (m_rs_data),
        .sw0_valid (sw0_valid),
        .sw0_ready (m_sw0_ready),
        .sw0_data  (sw0_data),
        .sw1_valid (sw1_valid),
        .sw1_ready (m_sw1_ready),
        .sw1_data  (sw1_data),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .scan_in   (8'd0),
        .scan_out  (m_scan_out)
    );

    always @(*) begin
        if (cleared) begin
            // The goal: every port alike, rs_data while rs_valid is high
            ports_alike: assert (m_lk0_ready == lk0_ready && m_lk1_ready == lk1_ready
                                 && m_sw0_ready == sw0_ready && m_sw1_ready == sw1_ready
                                 && m_rs_valid == rs_valid && m_scan_out == scan_out
                                 && (!rs_valid || m_rs_data == rs_data));
            // Entry 14's list alike, or the entry neither parked nor pending
            list_alike: assert ((u_mutant.u_chain.g_entry[14].head == u_shard.u_chain.g_entry[14].head
                                 && u_mutant.u_chain.g_entry[14].tail == u_shard.u_chain.g_entry[14].tail)
                                || (!parked[14] && !pending[14]));
        end
    end
`endif

endmodule
