# Top global routing, before

# Clock nets at the default spacing
# With overflow left after its rounds, the router dropped one clock net's
# double-spacing rule and began its rounds again (GRT-0273): twice in 45
# minutes in run r13, with 413 clock nets. The tree's nets therefore take
# the default rule from the start; sign-off judges their slew and skew.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Top global route: non-default rule taken off $ndr_nets clock nets"
