// Two-flop synchronizer, one pair per bit
module spt_sync #(
    parameter WIDTH = 1
) (
    input              clk,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_out;

    always @(posedge clk) begin
        sync_meta <= d;
        sync_out <= sync_meta;
    end

    assign q = sync_out;

endmodule
