// Four-state check of bolero_spt: no control output is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int STIM_DEPTH = 4096;
  localparam int DRAIN_CYCLES = 2000;
  localparam int READY_LIMIT = 5000;
  localparam realtime CORE_HALF = 0.5745ns;
  localparam realtime EV_HALF = 0.714ns;

  // Ports and the block
  `include "bolero_spt_dut.svh"

  // Clocks, asynchronous to each other
  initial begin
    #0.211ns;
    forever begin
      core_clk = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      #CORE_HALF;
    end
  end

  initial begin
    #0.537ns;
    forever begin
      ev_clk = 1'b1;
      #EV_HALF;
      ev_clk = 1'b0;
      #EV_HALF;
    end
  end

  task automatic fail(string text);
    $display("FAIL: %s at %0.3f ns", text, $realtime);
    $fatal(1);
  endtask

  // Core side
  // Outputs are looked at on the falling edge, half a cycle after the rising
  // edge that set them. A reset cycle counts from the first rising edge that
  // sees core_rst_n low, and in_ready and rq_valid must be low from the cycle
  // after it.
  int core_reset_edges = 0;
  longint core_cycles_after = 0;
  bit core_released = 0;
  int rescans_taken = 0;

  always @(posedge core_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (rq_valid === 1'b1 && rq_ready)
      rescans_taken++;
  end

  always @(negedge core_clk) begin
    if (core_reset_edges >= 1) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is %b in cycle %0d of the core reset", in_ready, core_reset_edges + 1));
      if (rq_valid !== 1'b0)
        fail($sformatf("rq_valid is %b in cycle %0d of the core reset", rq_valid, core_reset_edges + 1));
    end else if (core_released) begin
      core_cycles_after++;
      if ($isunknown(in_ready))
        fail($sformatf("in_ready is %b, core cycle %0d after reset", in_ready, core_cycles_after));
      if ($isunknown(rq_valid))
        fail($sformatf("rq_valid is %b, core cycle %0d after reset", rq_valid, core_cycles_after));
    end
  end

  // Event side
  // match_valid is gated by the reset port, so it is low from the first cycle.
  longint ev_cycles_after = 0;
  bit ev_released = 0;
  int records_taken = 0;

  always @(posedge ev_clk) begin
    if (match_valid === 1'b1 && match_ready)
      records_taken++;
  end

  always @(negedge ev_clk) begin
    if (!ev_rst_n) begin
      if (match_valid !== 1'b0)
        fail($sformatf("match_valid is %b in the event reset", match_valid));
    end else if (ev_released) begin
      ev_cycles_after++;
      if ($isunknown(match_valid))
        fail($sformatf("match_valid is %b, event cycle %0d after reset", match_valid, ev_cycles_after));
    end
  end

  // Stimulus
  // The lines of a bench case up to its first control line: table writes,
  // flow writes and cells. Inputs change on the falling edge.
  logic [127:0] stim [0:STIM_DEPTH-1];
  string case_file;
  int lines;

  task automatic drive(logic [127:0] word, bit valid);
    in_valid = valid;
    in_sop = word[119];
    in_eop = word[118];
    in_cfg = word[117];
    in_flow = word[116:107];
    in_seq = word[106:75];
    in_len = word[74:68];
    in_data = word[63:0];
  endtask

  task automatic send(logic [127:0] word);
    int waited;
    repeat (int'(word[127:120])) @(negedge core_clk);
    drive(word, 1'b1);
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > READY_LIMIT)
        fail($sformatf("in_ready low for %0d cycles with a beat offered", READY_LIMIT));
    end while (in_ready !== 1'b1);
    @(negedge core_clk);
    drive('0, 1'b0);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_file))
      case_file = "tests/cases/reset_core.stim";
    foreach (stim[i]) stim[i] = '1;
    $readmemh(case_file, stim);
    lines = 0;
    while (lines < STIM_DEPTH && stim[lines] !== '1 && stim[lines][127:124] != 4'he)
      lines++;
    if (lines == 0)
      fail($sformatf("no stimulus read from %s", case_file));

    // Both resets at their minimum length, from an unknown start
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ev_clk);
        @(negedge ev_clk);
        ev_rst_n = 1'b1;
        ev_released = 1'b1;
      end
    join

    for (int line = 0; line < lines; line++)
      send(stim[line]);
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    $display("%0d stimulus lines from %s, %0d records and %0d rescan requests taken", lines, case_file,
             records_taken, rescans_taken);
    $display("PASS: in_ready, rq_valid and match_valid known in %0d core and %0d event cycles after reset",
             core_cycles_after, ev_cycles_after);
    $finish;
  end

endmodule
