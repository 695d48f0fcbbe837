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
