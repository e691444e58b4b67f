# Hooks after global placement
source [file join [file dirname [info script]] regions.tcl]

# The chains are stitched here, not ahead of the resizer, so that the
# global-placement database that CI checks already holds them. The resizer
# reads the same netlist either way.
source [file join [file dirname [info script]] scan_stitch.tcl]
