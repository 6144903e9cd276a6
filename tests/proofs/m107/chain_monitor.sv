// Bench top for the conditions under which mutant 107 is proved at the chain
// table's ports (tests/proofs/m107/chain_m107.sv): the testbench runs as it
// is, and at every clock edge of each shard out of reset this checks that
//   two slots   the two S2 slots of one cycle are in different banks (the
//               index's low two bits), so their flow indexes differ
//   release     a released record re-enters its own chain entry, which is
//               valid and holds the record's flow index
//   unique      no two valid chain entries hold one flow index
// Each failure prints an ERROR line; the end prints how often the first two
// were met, so that a run that never reaches them shows.
module chain_monitor;

    tb tb ();

    integer two_slots [0:3];
    integer releases  [0:3];
    integer errors;

    initial begin
        errors = 0;
        for (int s = 0; s < 4; s++) begin
            two_slots[s] = 0;
            releases[s]  = 0;
        end
    end

`define CHAIN_MONITOR(S) \
    wire [9:0] index_``S [0:31]; \
    wire [31:0] valid_``S = tb.dut.u_shard``S.u_chain.valid; \
    for (genvar k = 0; k < 32; k++) begin : g_index_``S \
        assign index_``S[k] = tb.dut.u_shard``S.u_chain.g_entry[k].index; \
    end \
    always @(posedge tb.dut.u_shard``S.core_clk) begin \
        if (tb.dut.u_shard``S.reset_n) begin \
            if (tb.dut.u_shard``S.s1_valid == 2'b11) begin \
                two_slots[S] = two_slots[S] + 1; \
                if (tb.dut.u_shard``S.s1_word0[3:2] == tb.dut.u_shard``S.s1_word1[3:2]) begin \
                    errors = errors + 1; \
                    $display("ERROR (%0t): chain condition two slots: shard %0d, both S2 slots in bank %0d (flow indexes %0d and %0d)", \
                             $time, S, tb.dut.u_shard``S.s1_word0[3:2], tb.dut.u_shard``S.s1_word0[11:2], \
                             tb.dut.u_shard``S.s1_word1[11:2]); \
                end \
            end \
            if (tb.dut.u_shard``S.s1_valid[0] && tb.dut.u_shard``S.s1_released) begin \
                releases[S] = releases[S] + 1; \
                if (!valid_``S[tb.dut.u_shard``S.s1_entry] \
                    || index_``S[tb.dut.u_shard``S.s1_entry] != tb.dut.u_shard``S.s1_word0[11:2]) begin \
                    errors = errors + 1; \
                    $display("ERROR (%0t): chain condition release: shard %0d, entry %0d (valid %0d, index %0d) takes a record of flow index %0d", \
                             $time, S, tb.dut.u_shard``S.s1_entry, valid_``S[tb.dut.u_shard``S.s1_entry], \
                             index_``S[tb.dut.u_shard``S.s1_entry], tb.dut.u_shard``S.s1_word0[11:2]); \
                end \
            end \
            for (int i = 0; i < 32; i++) begin \
                for (int j = i + 1; j < 32; j++) begin \
                    if (valid_``S[i] && valid_``S[j] && index_``S[i] == index_``S[j]) begin \
                        errors = errors + 1; \
                        $display("ERROR (%0t): chain condition unique: shard %0d, entries %0d and %0d hold flow index %0d", \
                                 $time, S, i, j, index_``S[i]); \
                    end \
                end \
            end \
        end \
    end

    `CHAIN_MONITOR(0)
    `CHAIN_MONITOR(1)
    `CHAIN_MONITOR(2)
    `CHAIN_MONITOR(3)

    final begin
        for (int s = 0; s < 4; s++) begin
            $display("FIGURE chain_two_slots_shard%0d %0d", s, two_slots[s]);
            $display("FIGURE chain_releases_shard%0d %0d", s, releases[s]);
        end
        $display("FIGURE chain_condition_errors %0d", errors);
    end

endmodule
