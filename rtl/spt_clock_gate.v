// Integrated clock gate, test enable tied to scan_en by the caller
module spt_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    ICGx1_ASAP7_75t_L gate (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
