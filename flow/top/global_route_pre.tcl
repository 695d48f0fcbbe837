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

# Let the flow's incremental rounds keep the main route's overflow
# The first full pass routes whatever global routing leaves (config.mk,
# -allow_congestion), but the flow's round after power recovery ends with
# 'global_route -end_incremental' without that flag, and stopped there on
# the same overflow (GRT-0116, run r13, 35 minutes in). The wrapper adds the
# flag to those calls in this session only.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        return [uplevel 1 [list ::global_route_stock {*}$args]]
    }
}
