// Bank read data of each S1 slot, with write-buffer forwarding
module fwd_select (
    input  wire [1:0]       bank0,
    input  wire [1:0]       bank1,
    input  wire [4*128-1:0] read_data,
    input  wire [3:0]       forward_hit,
    input  wire [4*128-1:0] forward_data,
    output wire [127:0]     context0,
    output wire [127:0]     context1
);

    wire [127:0] bank_data0;
    wire [127:0] bank_data1;
    wire [127:0] buffer_data0;
    wire [127:0] buffer_data1;

    // Bank multiplexer
    assign bank_data0   = read_data[bank0*128 +: 128];
    assign bank_data1   = read_data[bank1*128 +: 128];
    assign buffer_data0 = forward_data[bank0*128 +: 128];
    assign buffer_data1 = forward_data[bank1*128 +: 128];

    // Write-buffer select. The write-back registers are not searched, which
    // leaves erratum E1 in place.
    assign context0 = forward_hit[bank0] ? buffer_data0 : bank_data0;
    assign context1 = forward_hit[bank1] ? buffer_data1 : bank_data1;

endmodule
