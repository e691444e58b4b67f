# Liberty of one corner (CORNER slow or fast), all three thresholds and the macros
# One corner a session, because figures from several loaded corners mix.
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set corner $::env(CORNER)
set process [dict get {slow SS fast FF} $corner]
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {L R SL} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz} {
        read_liberty $libraries/asap7sc7p5t_[string map [list % ${vt}VT_$process] $group]
    }
}
read_liberty $libraries/fakeram7_256x256.lib
read_liberty $libraries/fakeram_256x128.lib
