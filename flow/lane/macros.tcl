# Lane SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a master's two instances, bank 0 or slot 0 first
proc instances_of {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != 2} {
        error "lane macros: [llength $found] instances of $master, and the floorplan has room for two"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

lassign [instances_of $block fakeram_256x64] bits0 bits1
lassign [instances_of $block fakeram7_256x34] tags0 tags1
lassign [instances_of $block fakeregfile_64x64] buffer0 buffer1

# Pairs along the north edge, west to east
# Each pair turns its pins (west edge, M4) toward a channel of logic between
# them: bank 0's tag-bit and address-tag arrays, the two return-buffer arrays,
# and bank 1's arrays. The pairs' backs stand two halos apart, and the outer
# arrays are flush with the core's edges.
set pairs [list \
    [list $bits0 MY $tags0 R0] \
    [list $buffer0 MY $buffer1 R0] \
    [list $tags1 MY $bits1 R0]]

# Share the free width out as channels
set core [$block getCoreArea]
set halo $::env(MACRO_ROWS_HALO_X)
set site 0.054
set row 0.270
set used 0.0
foreach pair $pairs {
    foreach {inst orientation} $pair {
        set used [expr {$used + [[$inst getMaster] getWidth] / double($dbu)}]
    }
}
set free [expr {[$core dx] / double($dbu) - $used - 2 * 2 * $halo}]
set channel [expr {floor($free / 3 / $site) * $site}]
if {$channel < 4 * $halo} {
    error "lane macros: channels of $channel um leave no room for logic"
}

# Place each pair, tops flush with the core
set x [expr {[$core xMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
foreach pair $pairs {
    foreach {inst orientation} $pair {
        set master [$inst getMaster]
        set width [expr {[$master getWidth] / double($dbu)}]
        set height [expr {[$master getHeight] / double($dbu)}]
        set y [expr {$south + floor(($north - $height - $south) / $row) * $row}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
        set x [expr {$x + $width + $channel}]
    }
    set x [expr {$x - $channel + 2 * $halo}]
}

puts [format "Lane macros: six arrays on the north edge, pin channels of %.2f um" $channel]
