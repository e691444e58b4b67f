# Timing view of the final block at one corner, and its abstract LEF
# (FINAL_DB, FINAL_SPEF, CORNER and VIEWS_DIR in the environment)

# One corner a session, so that the fast view never takes slow delays
source [file dirname [file normalize [info script]]]/corner_libs.tcl

read_db $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
source constraints/func.sdc

# The view leaves the drivers of its inputs to the top. A driving cell on the
# clock port would add its delay to every arc of the model.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bolero_spt_$corner $::env(VIEWS_DIR)/bolero_spt_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/bolero_spt.lef
}
