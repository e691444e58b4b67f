// The bench's ports and instance with seven engines and the probes of
// tb/probes/handoff_probes.svh, for scripts/engines7.sh
`include "tb/bolero_spt_dut.svh"
defparam dut.NUM_ENGINES = 7;
`define SPT_PROBE_ENGINES 7
`include "tb/probes/handoff_probes.svh"
