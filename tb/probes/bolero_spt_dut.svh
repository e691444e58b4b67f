// The bench's ports and instance with the probes of tb/probes/handoff_probes.svh
`include "tb/bolero_spt_dut.svh"
`include "tb/probes/handoff_probes.svh"
