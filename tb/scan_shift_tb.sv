// Scan shift testbench for the gate-level netlist of bolero_spt
module scan_shift_tb;

  parameter int CHAINS = 12;
  // A chain longer than MAX_DELAY flops never shows the pattern and fails.
  parameter int MAX_DELAY = 4096;
  parameter int WINDOW = 1024;
  localparam int CYCLES = MAX_DELAY + WINDOW;
  localparam realtime CORE_PERIOD = 10ns;
  localparam realtime EV_PERIOD = 10ns;
  // The event clock runs 3 ns behind the core clock, so that no edges of
  // the two coincide.
  localparam realtime EV_PHASE = 3ns;

  // Ports
  logic core_clk = 1'b0;
  logic ev_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ev_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bolero_spt dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ev_clk(ev_clk),
    .ev_rst_n(ev_rst_n),
    .in_valid(1'b0),
    .in_ready(),
    .in_sop(1'b0),
    .in_eop(1'b0),
    .in_cfg(1'b0),
    .in_flow(10'd0),
    .in_seq(32'd0),
    .in_len(7'd0),
    .in_data(64'd0),
    .rq_valid(),
    .rq_ready(1'b1),
    .rq_flow(),
    .rq_seq(),
    .rq_state(),
    .rq_reason(),
    .match_valid(),
    .match_ready(1'b1),
    .match_data(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(EV_PHASE);
    forever #(EV_PERIOD / 2) ev_clk = ~ev_clk;
  end

  // Patterns
  // Each chain gets its own 31-bit LFSR (x^31 + x^28 + 1).
  logic [CHAINS-1:0] on_ev_clk = '0;
  int seed = 1;
  logic [30:0] lfsr [CHAINS];
  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int core_cycle = 0;
  int ev_cycle = 0;

  initial begin
    string result_file;
    int result;

    void'($value$plusargs("ev_chains=%h", on_ev_clk));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'(seed * 1000 + chain) | 31'h4000_0000;

    wait (core_cycle == CYCLES && ev_cycle == CYCLES);

    if (!$value$plusargs("result=%s", result_file))
      result_file = "scan_shift.result";
    result = $fopen(result_file, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int straight;
      int inverted;
      straight = find_delay(chain, 1'b0);
      inverted = find_delay(chain, 1'b1);
      if (straight >= 0)
        $fdisplay(result, "%0d straight %0d", chain, straight);
      else if (inverted >= 0)
        $fdisplay(result, "%0d inverted %0d", chain, inverted);
      else
        $fdisplay(result, "%0d none -1", chain);
    end
    $fclose(result);
    $finish;
  end

  // Shift
  // Each chain is sampled and driven on the falling edge of its own clock, so
  // a chain of N flops returns the bit sent N edges earlier.
  always @(negedge core_clk) begin
    if (core_cycle < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (!on_ev_clk[chain])
          shift(chain, core_cycle);
      core_cycle <= core_cycle + 1;
    end
  end

  always @(negedge ev_clk) begin
    if (ev_cycle < CYCLES) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_ev_clk[chain])
          shift(chain, ev_cycle);
      ev_cycle <= ev_cycle + 1;
    end
  end

  task automatic shift(int chain, int cycle);
    seen[chain][cycle] = scan_out[chain];
    sent[chain][cycle] = lfsr[chain][30];
    scan_in[chain] = lfsr[chain][30];
    lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
  endtask

  // Delay search
  // The first delay at which the whole window of sent bits reappears, or -1.
  function automatic int find_delay(int chain, bit invert);
    for (int delay = 0; delay <= MAX_DELAY; delay++) begin
      bit match = 1'b1;
      for (int bit_index = 0; bit_index < WINDOW && match; bit_index++)
        match = (seen[chain][bit_index + delay] == (sent[chain][bit_index] ^ invert));
      if (match)
        return delay;
    end
    return -1;
  endfunction

endmodule
