# Our own extraction of a routed database, as sign-off extracts it, into one
# SPEF for both corners (ECO_IN to ECO_SPEF). The session writes no
# database, because the extraction rewrites the wires of the one it loads.
source [file dirname [file normalize [info script]]]/common.tcl
read_db $::env(ECO_IN)
source $::eco_root/flow/layer_rc.tcl
eco_extract $::env(ECO_SPEF)
