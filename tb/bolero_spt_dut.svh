// Ports of bolero_spt and the instance under test, shared by the benches
logic core_clk = 1'b0;
logic ev_clk = 1'b0;
logic core_rst_n = 1'b0;
logic ev_rst_n = 1'b0;
logic in_valid = 1'b0;
wire in_ready;
logic in_sop = 1'b0;
logic in_eop = 1'b0;
logic in_cfg = 1'b0;
logic [9:0] in_flow = '0;
logic [31:0] in_seq = '0;
logic [6:0] in_len = '0;
logic [63:0] in_data = '0;
wire rq_valid;
logic rq_ready = 1'b1;
wire [9:0] rq_flow;
wire [31:0] rq_seq;
wire [7:0] rq_state;
wire [2:0] rq_reason;
wire match_valid;
logic match_ready = 1'b1;
wire [71:0] match_data;
logic scan_en = 1'b0;
logic scan_mode = 1'b0;
logic [11:0] scan_in = '0;
wire [11:0] scan_out;

bolero_spt dut (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .ev_clk(ev_clk),
  .ev_rst_n(ev_rst_n),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .in_sop(in_sop),
  .in_eop(in_eop),
  .in_cfg(in_cfg),
  .in_flow(in_flow),
  .in_seq(in_seq),
  .in_len(in_len),
  .in_data(in_data),
  .rq_valid(rq_valid),
  .rq_ready(rq_ready),
  .rq_flow(rq_flow),
  .rq_seq(rq_seq),
  .rq_state(rq_state),
  .rq_reason(rq_reason),
  .match_valid(match_valid),
  .match_ready(match_ready),
  .match_data(match_data),
  .scan_en(scan_en),
  .scan_mode(scan_mode),
  .scan_in(scan_in),
  .scan_out(scan_out)
);
