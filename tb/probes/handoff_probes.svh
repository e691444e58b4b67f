// Probes inside the block for the timed pairs of a case, for benches that
// scripts build outside sign-off, whose bench may not reach inside dut.
// Each cycle of an engine's lookup stage is a lookup of the cell in the
// engine's active slot, and the lookup that retires the slot is the cell's
// last. The first lookup after a retire is the next cell's first. Lookups
// are keyed by flow and by the sequence number of the byte looked up, and
// match records by their flow and sequence number, each with the core cycle
// of the lookup or of the match FIFO write. The bench's own checks read them
// when SPT_PROBES is defined. A build with another engine count defines
// SPT_PROBE_ENGINES before the include, because the loop below cannot read
// a parameter that a defparam sets.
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
