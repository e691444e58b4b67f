// Behavioural model of the 256 x 256 macro, with plain writes
module fakeram7_256x256 (
    output reg [255:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [255:0] mem [0:255];

    // A write returns the old word, as the macro does.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
