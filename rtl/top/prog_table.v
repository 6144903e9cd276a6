// Program table of one lane: entries 0 to 255 in bank 0, 256 to 511 in bank 1
module prog_table (
    input  wire        clk,

    input  wire        read,
    input  wire [8:0]  read_index,
    input  wire        read_bank,
    output wire [63:0] entry,

    input  wire [1:0]  write_bank,
    input  wire [7:0]  write_row,
    input  wire [63:0] write_entry
);

    wire [63:0] bank_data [0:1];

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : banks
            wire selected = (read_index[8] == (bank == 1));

            table_bank u_bank (
                .clk        (clk),
                .enable     (write_bank[bank] | (read & selected)),
                .write      (write_bank[bank]),
                .row        (write_bank[bank] ? write_row : read_index[7:0]),
                .write_data (write_entry),
                .read_data  (bank_data[bank])
            );
        end
    endgenerate

    // read_bank is the bank of the row latched at the last edge
    assign entry = read_bank ? bank_data[1] : bank_data[0];

endmodule
