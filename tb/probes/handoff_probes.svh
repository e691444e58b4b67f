// Lookup and match FIFO probes for the timed pairs, in script builds only
// The sign-off bench may not reach inside dut. A build with another engine
// count defines SPT_PROBE_ENGINES first, because a generate loop here cannot
// read a parameter that a defparam sets.
`define SPT_PROBES
`ifndef SPT_PROBE_ENGINES
`define SPT_PROBE_ENGINES 8
`endif

longint probe_cycle = 0;
longint probe_first_lookup [bit [41:0]];
longint probe_last_lookup [bit [41:0]];
longint probe_fifo_write [bit [41:0]];
int probe_lookups = 0;

always @(posedge core_clk) begin
  probe_cycle <= probe_cycle + 1;
  if (dut.fifo_write && dut.fifo_data[71:70] == 2'd0)
    probe_fifo_write[dut.fifo_data[69:28]] = probe_cycle;
end

genvar probe_engine;
generate
  for (probe_engine = 0; probe_engine < `SPT_PROBE_ENGINES; probe_engine = probe_engine + 1) begin : g_probe
    bit between = 1'b1;
    always @(posedge core_clk) begin
      if (dut.g_engine[probe_engine].u_engine.c_valid) begin
        bit [41:0] key;
        key = {dut.g_engine[probe_engine].u_engine.a_flow,
               dut.g_engine[probe_engine].u_engine.a_seq
               + 32'(dut.g_engine[probe_engine].u_engine.c_off)};
        if (between)
          probe_first_lookup[key] = probe_cycle;
        if (dut.g_engine[probe_engine].u_engine.retire)
          probe_last_lookup[key] = probe_cycle;
        between = dut.g_engine[probe_engine].u_engine.retire;
        probe_lookups++;
      end
    end
  end
endgenerate
