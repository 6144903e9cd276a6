// Formats and reference functions of the Bianca-DISP testbench
package bench_pkg;

    // Descriptor kinds
    localparam logic [1:0] KIND_PACKET = 2'd0;
    localparam logic [1:0] KIND_CONFIG = 2'd1;

    // Dispatch kinds
    localparam logic [1:0] WORD_PACKET   = 2'd0;
    localparam logic [1:0] WORD_TAILCALL = 2'd1;
    localparam logic [1:0] WORD_RESPONSE = 2'd2;

    // Configuration opcodes and status
    localparam logic [3:0] OP_TABLE_WRITE   = 4'd1;
    localparam logic [3:0] OP_TABLE_READ    = 4'd2;
    localparam logic [3:0] OP_COUNTER_READ  = 4'd3;
    localparam logic [3:0] OP_CONTEXT_READ  = 4'd4;
    localparam logic [20:0] STATUS_DONE     = 21'd0;
    localparam logic [20:0] STATUS_REFUSED  = 21'd1;
    localparam logic [20:0] STATUS_UNKNOWN  = 21'd2;

    localparam int ENGINE_CREDITS = 4;
    localparam logic [63:0] RESET_ENTRY = {27'd0, 16'hffff, 21'd0};

    // Context fields
    function automatic logic ctx_valid(input logic [127:0] ctx);
        return ctx[0];
    endfunction

    function automatic logic [19:0] ctx_signature(input logic [127:0] ctx);
        return ctx[20:1];
    endfunction

    function automatic logic [8:0] ctx_program(input logic [127:0] ctx);
        return ctx[29:21];
    endfunction

    function automatic logic [23:0] ctx_packets(input logic [127:0] ctx);
        return ctx[53:30];
    endfunction

    function automatic logic [31:0] ctx_bytes(input logic [127:0] ctx);
        return ctx[85:54];
    endfunction

    function automatic logic [23:0] ctx_timestamp(input logic [127:0] ctx);
        return ctx[109:86];
    endfunction

    function automatic logic [17:0] ctx_state(input logic [127:0] ctx);
        return ctx[127:110];
    endfunction

    function automatic logic [127:0] make_ctx(
        input logic        valid,
        input logic [19:0] signature,
        input logic [8:0]  program_index,
        input logic [23:0] packets,
        input logic [31:0] bytes,
        input logic [23:0] timestamp,
        input logic [17:0] state
    );
        return {state, timestamp, bytes, packets, program_index, signature, valid};
    endfunction

    // Packet update: hit keeps the flow, miss installs it again
    function automatic logic ctx_hit(input logic [127:0] ctx, input logic [19:0] signature);
        return ctx[0] === 1'b1 && ctx[20:1] === signature;
    endfunction

    function automatic logic [127:0] ctx_update(
        input logic [127:0] ctx,
        input logic [19:0]  signature,
        input logic [13:0]  length,
        input logic [23:0]  timestamp
    );
        if (ctx_hit(ctx, signature))
            return make_ctx(1'b1, signature, ctx_program(ctx), ctx_packets(ctx) + 24'd1,
                            ctx_bytes(ctx) + {18'd0, length}, timestamp, ctx_state(ctx));
        return make_ctx(1'b1, signature, 9'd0, 24'd1, {18'd0, length}, timestamp, 18'd0);
    endfunction

    // Merge: dispatcher fields as last dispatched, engine fields from the write-back
    function automatic logic [127:0] ctx_merge(
        input logic [127:0] dispatched,
        input logic [127:0] written,
        input logic         evict
    );
        logic [127:0] merged;
        merged = make_ctx(dispatched[0] & ~evict, ctx_signature(dispatched), ctx_program(written),
                          ctx_packets(dispatched), ctx_bytes(dispatched),
                          ctx_timestamp(dispatched), ctx_state(written));
        return merged;
    endfunction

    // CRC-32 as zlib computes it, byte 0 = key[7:0] first
    function automatic logic [31:0] crc32_key(input logic [319:0] key);
        logic [31:0] crc;
        crc = 32'hffffffff;
        for (int i = 0; i < 320; i++) begin
            if (crc[0] ^ key[i])
                crc = (crc >> 1) ^ 32'hedb88320;
            else
                crc = crc >> 1;
        end
        return ~crc;
    endfunction

    // Ingress descriptor
    function automatic logic [391:0] make_descriptor(
        input logic [1:0]   kind,
        input logic [319:0] key,
        input logic [23:0]  reference,
        input logic [13:0]  length,
        input logic [23:0]  timestamp,
        input logic [7:0]   metadata
    );
        return {metadata, timestamp, length, reference, key, kind};
    endfunction

    function automatic logic [319:0] make_command(
        input logic [3:0]  opcode,
        input logic [3:0]  engine,
        input logic [11:0] argument,
        input logic [63:0] entry
    );
        return {192'd0, entry, 44'd0, argument, engine, opcode};
    endfunction

    // Tail-call and write-back words
    function automatic logic [175:0] make_tailcall(
        input logic [127:0] ctx,
        input logic [11:0]  flow,
        input logic [23:0]  reference,
        input logic [8:0]   program_index,
        input logic [2:0]   reserved
    );
        return {reserved, program_index, reference, flow, ctx};
    endfunction

    function automatic logic [143:0] make_writeback(
        input logic [127:0] ctx,
        input logic [11:0]  flow,
        input logic [3:0]   operation
    );
        return {operation, flow, ctx};
    endfunction

    // Program entry fields
    function automatic logic [20:0] entry_code(input logic [63:0] entry);
        return entry[20:0];
    endfunction

    function automatic logic [15:0] entry_mask(input logic [63:0] entry);
        return entry[36:21];
    endfunction

    // Counter numbers that exist
    function automatic logic counter_exists(input int number);
        if (number >= 0 && number <= 7)
            return 1'b1;
        if (number >= 16 && number < 48 && ((number - 16) % 8) <= 5)
            return 1'b1;
        return 1'b0;
    endfunction

endpackage
