# Timing view of the final block at one corner, and its abstract LEF
# (FINAL_DB, FINAL_SPEF, CORNER, VIEWS_DIR and PLATFORM_DIR in the environment)

# One corner a session, so that the fast view never takes slow delays
set libraries $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
        read_liberty $libraries/asap7sc7p5t_[string map [list % ${vt}VT_$process] $group]
    }
}
read_liberty $libraries/fakeram7_256x256.lib
read_liberty $libraries/fakeram_256x128.lib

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
