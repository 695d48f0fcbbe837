# Scan enable leaves, shared by the lane's and the top's stitching

# Give the scan enable's pins local leaf buffers of at most MAX pins each
# The routed lane left 23 SE pins at 0.337 ns against the 0.32 ns slew limit,
# all on one 72-pin net that repair had built from placement estimates and
# judged within 25% of the limit (runs/lane_route_4.rst); its routed wires
# over some 14 um reached the far pins far slower than estimated. Here the
# pins are grouped by place, each group of at most MAX pins within a square of
# SIDE um gets a buffer at its middle, and repair builds the tree above the
# buffers. Each group's wire then stays short whatever the router does.
proc scan_enable_leaves {block port_name master_name max side} {
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 920 "Scan enable leaves: no net on port $port_name"
    }
    set net [$port getNet]
    # Follow the port's input buffer, if the flow gave it one
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    set net_name [$net getName]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 921 "Scan enable leaves: no cell $master_name"
    }
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($side * $dbu)}]

    # Walk the buffers that timing-driven placement may already have built,
    # and sort the SE pins at their leaves into squares
    # Other loads move to the root net; the old buffers go.
    set bins [dict create]
    set count 0
    set old_buffers {}
    set others {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SE"} {
                    set box [$inst getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend bins "[expr {$x / $step}] [expr {$y / $step}]" [list $x $y $iterm]
                    incr count
                } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend old_buffers $inst
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {$current ne $net} {
                    lappend others $iterm
                }
            }
        }
        set front $next
    }
    if {$count == 0} {
        utl::error FLW 922 "Scan enable leaves: $net_name reaches no SE pin"
    }
    foreach iterm $others {
        $iterm disconnect
        $iterm connect $net
    }

    # Split each square west to east into groups, and buffer each group
    set buffers 0
    foreach key [lsort [dict keys $bins]] {
        set pins [lsort -integer -index 0 [dict get $bins $key]]
        set groups [expr {([llength $pins] + $max - 1) / $max}]
        for {set group 0} {$group < $groups} {incr group} {
            set first [expr {$group * [llength $pins] / $groups}]
            set last [expr {($group + 1) * [llength $pins] / $groups - 1}]
            set members [lrange $pins $first $last]
            set leaf [odb::dbNet_create $block "scan_en_leaf_$buffers"]
            set buffer [odb::dbInst_create $block $master "scan_en_leaf_buffer_$buffers"]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y iterm
                $iterm disconnect
                $iterm connect $leaf
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $members] - [$master getWidth] / 2}]
            set y [expr {$sum_y / [llength $members] - [$master getHeight] / 2}]
            $buffer setLocation [expr {max($x, 0)}] [expr {max($y, 0)}]
            $buffer setPlacementStatus PLACED
            incr buffers
        }
    }
    # Remove the old tree, whose outputs now drive nothing
    foreach inst $old_buffers {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }
    puts "Scan enable leaves: $count SE pins on $buffers buffers of at most $max pins within $side um,\
        [llength $old_buffers] earlier buffers removed"
    return $buffers
}
