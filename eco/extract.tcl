# Our own extraction of a routed database, as sign-off extracts it, into one
# SPEF for both corners (ECO_IN to ECO_SPEF). The session writes no
# database, because the extraction rewrites the wires of the one it loads.
# The libraries come first, since the layer settings need their units.
source [file dirname [file normalize [info script]]]/common.tcl
eco_load_db
source $::eco_root/flow/layer_rc.tcl
eco_extract $::env(ECO_SPEF)
