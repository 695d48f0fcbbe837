# Port budget procedure

# Set the delay outside the block on the inputs and outputs that match patterns
proc port_budget {reference patterns outside} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]

    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $outside $inputs
        set_input_delay {*}$reference -min 0 $inputs
    }

    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $outside $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

# Map top ports to the scan phases of the registers behind them
# A lane's ports go with the lane's phase, lane p on phase p % 4, and the
# top's other ports with the phase of the top registers that they meet. A
# port that meets several phases goes with the first one found.
proc phase_ports {} {
    set phase_of {}
    foreach lane [get_cells -filter "ref_name == vlsu_lane" *] {
        regexp {(\d+)$} [get_name $lane] -> index
        set inputs [get_pins -of_objects $lane -filter "direction == input"]
        set outputs [get_pins -of_objects $lane -filter "direction == output"]
        set ports [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
        set phase_of [add_phase $phase_of $ports [expr {$index % 4}]]
    }
    foreach phase {0 1 2 3} {
        set inputs [all_registers -clock scan_phase$phase -data_pins]
        set outputs [all_registers -clock scan_phase$phase -output_pins]
        set ports [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]]
        set phase_of [add_phase $phase_of $ports $phase]
    }
    return $phase_of
}

proc add_phase {phase_of pins phase} {
    foreach pin $pins {
        if {![$pin is_top_level_port]} continue
        set name [get_full_name $pin]
        if {![dict exists $phase_of $name]} { dict set phase_of $name $phase }
    }
    return $phase_of
}

# Set the delay outside the block against each port's scan phase
# References holds one reference for each phase and one for ports that
# meet no register.
proc phase_budget {phase_of references patterns outside} {
    set groups {}
    foreach port [get_ports -quiet $patterns] {
        set name [get_full_name $port]
        set phase [expr {[dict exists $phase_of $name] ? [dict get $phase_of $name] : "none"}]
        dict lappend groups $phase $port
    }
    dict for {phase ports} $groups {
        port_budget [dict get $references $phase] $ports $outside
    }
}
