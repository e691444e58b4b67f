# Procedures shared by the repair on the routed database and the ECO rounds

# Drivers without extracted parasitics
# The SPEF reader only warns when it cannot place a net's nodes, and a clock
# net left on estimates moved route-5's sinks by more than 100 ps. Returns
# the driver pins of every net that has loads but lacks full parasitics.
proc unannotated_drivers {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing {}
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
            continue
        }
        if {![regexp {^ (\S+)$} $line -> pin]} continue
        if {$section eq "partial"} {
            lappend missing $pin
        } elseif {$section eq "none"} {
            # The tree's dummy loads (clkload*) drive no net at all, and
            # asking the timer for one warns (STA-0101).
            set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $pin]]
            if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
                lappend missing $pin
            }
        }
    }
    return $missing
}

# Legalize with every cell that the edits left alone locked in place, so that
# only new and resized cells move. The command named by unchanged takes an
# instance and returns 1 for a cell to keep.
proc legalize_changed {unchanged} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![{*}$unchanged $inst]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Extraction of the routed database into one SPEF, as sign-off extracts it
# with the kit's rules. The database carries no via resistance, so the
# platform's figures (setRC.tcl, in kOhm there) go in first, in ohms.
proc extract_routed {rules spef} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {![info exists ::extract_routed_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extract_routed_corner 1
    }
    extract_parasitics -ext_model_file $rules
    write_spef $spef
}
