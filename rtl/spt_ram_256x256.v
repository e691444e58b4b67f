// Transition table macro, 256 words of 256 bits
module spt_ram_256x256 (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [255:0] wdata,
    output [255:0] rdata
);

    fakeram7_256x256 macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
