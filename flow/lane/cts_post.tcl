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

# Give each SRAM a leaf buffer of its own beside the nearest leaf's
# Hung straight on a leaf net, an array's two clock pins (25 fF each, against
# about 0.4 fF a flop) slowed the clock at the flops that shared the net: 12
# of them reached 81.6 ps at TT against the 60 ps limit (runs/lane_route_4.rst).
# The new buffer is a copy of the nearest leaf's, fed from the same net, so
# the array keeps the flops' number of stages and takes its load off theirs.
set sram_leaves [dict create]
foreach iterm $::sram_clocks {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sram [$iterm getInst]
    if {![dict exists $sram_leaves [$sram getName]]} {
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
        set driver ""
        foreach candidate [[$block findNet $best] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            utl::error FLW 930 "Lane clock tree: leaf net $best has no driver"
        }
        set master [$driver getMaster]
        set index [dict size $sram_leaves]
        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
        set leaf [odb::dbNet_create $block sram_clock_$index]
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $leaf
        # Beside the pin, on the side that the array's pins face
        set box [$sram getBBox]
        set gap [expr {2 * [$block getDbUnitsPerMicron]}]
        if {$x < ([$box xMin] + [$box xMax]) / 2} {
            set bx [expr {$x - [$master getWidth] - $gap}]
        } else {
            set bx [expr {$x + $gap}]
        }
        $buffer setLocation [expr {max($bx, 0)}] $y
        $buffer setPlacementStatus PLACED
        dict set sram_leaves [$sram getName] $leaf
    }
    $iterm connect [dict get $sram_leaves [$sram getName]]
}
puts "Lane clock tree: [llength $::sram_clocks] SRAM clock pins on [dict size $sram_leaves] buffers of their own, beside [dict size $leaves] leaf nets"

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
