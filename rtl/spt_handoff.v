// End-state broadcast, one register stage between every pair of engines
module spt_handoff #(
    parameter NUM_ENGINES = 8
) (
    input                            clk,
    input                            rst_n,
    input                            scan_en,

    input      [NUM_ENGINES-1:0]     end_valid,
    input      [NUM_ENGINES*10-1:0]  end_flow,
    input      [NUM_ENGINES*8-1:0]   end_state,
    input      [NUM_ENGINES*8-1:0]   end_seq,

    output reg [NUM_ENGINES-1:0]     ho_valid,
    output     [NUM_ENGINES*10-1:0]  ho_flow,
    output     [NUM_ENGINES*8-1:0]   ho_state,
    output     [NUM_ENGINES*8-1:0]   ho_seq
);

    always @(posedge clk) begin
        if (!rst_n) begin
            ho_valid <= {NUM_ENGINES{1'b0}};
        end else begin
            ho_valid <= end_valid;
        end
    end

    genvar e;
    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : engine
            wire       tag_clk;
            reg [25:0] tag;

            spt_clock_gate tag_gate (
                .clk         (clk),
                .enable      (end_valid[e]),
                .test_enable (scan_en),
                .gclk        (tag_clk)
            );

            always @(posedge tag_clk) begin
                tag <= {end_flow[10*e +: 10], end_state[8*e +: 8], end_seq[8*e +: 8]};
            end

            assign ho_flow[10*e +: 10] = tag[25:16];
            assign ho_state[8*e +: 8] = tag[15:8];
            assign ho_seq[8*e +: 8] = tag[7:0];
        end
    endgenerate

endmodule
