# Scan chain procedures shared by the lane's and the top's stitching

# Find the net that a port drives, past its input buffer
proc chain_start {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
        return $net
    }
    set buffer [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
        return [[$buffer findITerm Y] getNet]
    }
    return $net
}

# Find the pin that feeds a port, before its output buffer
proc chain_end {block name} {
    set bterm [$block findBTerm $name]
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
            return [$buffer findITerm A]
        }
    }
    return $bterm
}

# Give a scan output its own buffer
# The RTL ties scan_out low, so the flow's port buffering passed it by, and a
# chain's last flop would otherwise drive the port and its logic together.
# The buffer goes next to the port and is legalized with the rest.
proc buffer_port {block bterm} {
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $bterm connect $net
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master "scan_output_[string map {[ _ ] {}} $name]"]
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    set x [expr {max([$box xMin] - [$master getWidth] / 2, 0)}]
    set y [expr {max([$box yMin], 0)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Move a pin to a chain net, and remove the tie cell it leaves idle
proc rewire {pin net} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} {
        return
    }
    set left [$old getITerms]
    if {[llength $left] != 1} {
        return
    }
    set tie [[lindex $left 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
}
