// Context bank scrub after reset
module shard_scrub (
    input  wire       clk,
    input  wire       reset_n,
    output wire       busy_next,
    output wire       write,
    output reg  [7:0] row
);

    reg busy;

    assign busy_next = ~reset_n | (busy & (row != 8'd255));
    assign write     = busy & reset_n;

    always @(posedge clk) begin
        if (!reset_n) begin
            busy <= 1'b1;
            row  <= 8'd0;
        end else begin
            busy <= busy_next;
            row  <= row + {7'd0, busy};
        end
    end

endmodule
