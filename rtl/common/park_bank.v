// Wrapper of one 64x64 two-port register-file macro
module park_bank (
    input  wire        clk,
    input  wire        read,
    input  wire [5:0]  read_row,
    output wire [63:0] read_data,
    input  wire        write,
    input  wire [5:0]  write_row,
    input  wire [63:0] write_data
);

    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_row),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_row),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
