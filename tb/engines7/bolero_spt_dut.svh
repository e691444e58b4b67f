// The bench's ports and instance with seven engines, for scripts/engines7.sh
`include "tb/bolero_spt_dut.svh"
defparam dut.NUM_ENGINES = 7;
