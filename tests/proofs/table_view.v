// Lane 1's program table with its entry shown only where defined, for the
// proofs of scripts/mutant_proofs.py. The table has no reset, and rst_n is
// there only for the proof's start from a reset.
module table_view (
    input  wire        rst_n,
    input  wire        clk,
    input  wire        read,
    input  wire [8:0]  read_index,
    input  wire        read_bank,
    output wire [63:0] entry,
    input  wire [1:0]  write_bank,
    input  wire [7:0]  write_row,
    input  wire [63:0] write_entry
);

    wire [63:0] word;
    reg         was_read;
    reg         index_bank;

    prog_table u_prog_table1 (
        .clk (clk), .read (read), .read_index (read_index), .read_bank (read_bank),
        .entry (word), .write_bank (write_bank), .write_row (write_row), .write_entry (write_entry)
    );

    // The entry is defined in the cycle after a read without a write to that
    // bank, in which read_bank names the bank read
    always @(posedge clk) begin
        was_read   <= read & ~write_bank[read_index[8]];
        index_bank <= read_index[8];
    end

    assign entry = (was_read & (read_bank == index_bank)) ? word : 64'd0;

endmodule
