// Behavioural model of the clock gate cell
module ICGx1_ASAP7_75t_L (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    // Latch open while the clock is low
    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
