# SLVT share, utilization and core aspect of a database (TARGET_DB)
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set failures 0

proc result {name passed text} {
    global failures
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} { incr failures }
    puts [format "%-12s %s %s" $name $verdict $text]
}

proc microns {value} { return [ord::dbu_to_microns $value] }

# Cell census
# Standard cells are all instances but macros, well taps (LEF class CORE
# WELLTAP) and fill and decap cells (CORE SPACER). A cell is SLVT when its
# master's name ends in _SL.
set flavors [dict create L 0 R 0 SL 0 other 0]
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
set fills 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch -- [$master getType] {
        CORE_WELLTAP {
            incr taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        CORE_SPACER {
            incr fills
            continue
        }
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_(L|R|SL)$} [$master getName] -> flavor]} {
        dict incr flavors $flavor
    } else {
        dict incr flavors other
    }
}
puts [format "%s: %d standard cells (LVT %d, RVT %d, SLVT %d, other %d), %d taps, %d fill and decap cells, %d macros" \
    [$block getName] $cells [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] \
    [dict get $flavors other] $taps $fills $macros]

# SLVT share
set share [expr {$cells ? 100.0 * [dict get $flavors SL] / $cells : 0.0}]
result slvt [expr {$cells > 0 && $share <= 35.0}] \
    [format "%.1f%% of standard cells are SLVT (%d of %d; taps, fill, decap and macros not counted), limit 35%%" \
        $share [dict get $flavors SL] $cells]

# Utilization and aspect
# Cells, taps and macros over the core, as sign-off counts it. The target is
# 52%, and placement may move it a few points either way.
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
if {$core_area <= 0.0} {
    result utilization 0 "the database has no core area"
    result aspect 0 "the database has no core area"
} else {
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    result utilization [expr {$utilization >= 48.0 && $utilization <= 56.0}] \
        [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f over a core of %.0f um2), target 52%%, 48 to 56%% accepted" \
            $utilization $cell_area $tap_area $macro_area $core_area]
    set aspect [expr {$core_width / $core_height}]
    result aspect [expr {abs($aspect - 1.6) <= 0.05}] \
        [format "%.3f (core %.2f x %.2f um, die %.2f x %.2f um), target 1.6 within 0.05" \
            $aspect $core_width $core_height [microns [$die dx]] [microns [$die dy]]]
}

if {$failures} {
    puts "check_targets: $failures of 3 targets missed on $::env(TARGET_DB)"
    exit 1
}
puts "check_targets: all 3 targets met on $::env(TARGET_DB)"
