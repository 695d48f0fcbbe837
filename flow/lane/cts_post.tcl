# Lane clock tree, after

set block [ord::get_db_block]

# Find the leaf nets of the register tree and the middle of their sinks
set leaves [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict lappend leaves [$net getName] [list $x $y]
}

set centres {}
dict for {name places} $leaves {
    set count [llength $places]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / $count}]
    lappend centres [list $name $x $y]
}

# Hang each SRAM clock pin on the nearest leaf net
foreach iterm $::sram_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set nearest Inf
    foreach centre $centres {
        lassign $centre name leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $name
        }
    }
    $iterm connect [$block findNet $best]
}
puts "Lane clock tree: [llength $::sram_clocks] SRAM clock pins joined to [dict size $leaves] leaf nets"

# Time the ports from the built tree
# Port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement

# Free the kit's hold buffers for hold repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Repair setup within a bounded number of moves, then hold
# Paths that leave the lane less time than a gate delay would otherwise take
# every move that repair has.
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
detailed_placement
check_placement -verbose
