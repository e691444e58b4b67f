# Pin placement from the data flow
set block [ord::get_db_block]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Ports of one interface, buses in bit order
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spread pins evenly over a span of one edge, on the layer's tracks. West and
# east pins are on M4 (pitch 48 nm, offset 12 nm), south pins on M5.
proc spread_pins {names edge from to} {
    set die_x1 [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
        switch $edge {
            west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
            east { place_pin -pin_name $name -layer M4 -location [list $die_x1 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
        }
        incr index
    }
}

# West edge
# Ingress in the south half, next to the cell buffer, and the rescan queue in
# the north half, next to the record store. The reset sits between them.
set middle [expr {$die_y1 / 2.0}]
spread_pins [ports_of {in_valid in_ready in_sop in_eop in_cfg in_flow* in_len* in_seq* in_data*}] west 4.0 [expr {$middle - 4.0}]
spread_pins [ports_of {core_rst_n}] west $middle $middle
spread_pins [ports_of {rq_valid rq_ready rq_reason* rq_flow* rq_state* rq_seq*}] west [expr {$middle + 4.0}] [expr {$die_y1 - 4.0}]

# East edge
# The event clock and reset stand in the middle of the match output bus.
set match_data [ports_of {match_data*}]
spread_pins [lrange $match_data 0 35] east [expr {$middle - 68.0}] [expr {$middle - 4.0}]
spread_pins [ports_of {match_valid match_ready ev_clk ev_rst_n}] east [expr {$middle - 2.0}] [expr {$middle + 2.0}]
spread_pins [lrange $match_data 36 end] east [expr {$middle + 4.0}] [expr {$middle + 68.0}]

# South edge, at the southwest corner
# The chip's clock spine ends at the corner, and the scan ports sit beside it.
spread_pins [ports_of {core_clk}] south 3.0 3.0
spread_pins [ports_of {scan_en scan_mode scan_in* scan_out*}] south 4.0 12.0
