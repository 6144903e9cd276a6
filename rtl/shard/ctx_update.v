// S2 update of one slot: signature compare, install or count, and result word
module ctx_update (
    input  wire [93:0]  word,
    input  wire [127:0] context_in,
    input  wire [31:0]  counter,
    output wire [163:0] result,
    output wire [99:0]  copy,
    output wire         miss
);

    wire [1:0]   operation;
    wire [9:0]   index;
    wire [19:0]  signature;
    wire [23:0]  reference;
    wire [13:0]  length;
    wire [23:0]  timestamp;
    wire         is_packet;
    wire         is_counter;
    wire         hit;
    wire [23:0]  packets;
    wire [31:0]  bytes;
    wire [127:0] updated;
    wire [127:0] result_context;

    assign operation = word[1:0];
    assign index     = word[11:2];
    assign signature = word[31:12];
    assign reference = word[55:32];
    assign length    = word[69:56];
    assign timestamp = word[93:70];

    assign is_packet  = (operation == 2'd0);
    assign is_counter = (operation == 2'd2);

    // Signature compare and counters
    assign hit  = context_in[0] & (context_in[20:1] == signature);
    assign miss = ~hit;

    assign packets = hit ? context_in[53:30] + 24'd1 : 24'd1;
    assign bytes   = (hit ? context_in[85:54] : 32'd0) + {18'd0, length};

    assign updated[0]       = 1'b1;
    assign updated[20:1]    = signature;
    assign updated[29:21]   = hit ? context_in[29:21] : 9'd0;
    assign updated[53:30]   = packets;
    assign updated[85:54]   = bytes;
    assign updated[109:86]  = timestamp;
    assign updated[127:110] = hit ? context_in[127:110] : 18'd0;

    // Dispatcher-owned fields kept in the chain entry
    assign copy = {updated[109:30], updated[20:1]};

    // Result word
    assign result_context = is_packet  ? updated :
                            is_counter ? {96'd0, counter} :
                                         context_in;

    assign result = {result_context, reference, index, 1'b0, ~is_packet};

endmodule
