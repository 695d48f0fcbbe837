# Lane pins

# Spine order, west to east
# Slot 0's register-file and L1 bits lie under the lane's west half and slot
# 1's under its east half, in the order of the register words they carry.
# The spine's own buses, the clock and reset lie between them, with the clock
# at the middle of the edge.
set slot_ports {
    vrf_in_valid vrf_in_ready vrf_in_index vrf_in_data vrf_in_mask vrf_in_tag
    vrf_out_valid vrf_out_data vrf_out_be vrf_out_tag vrf_out_opn vrf_out_elem
    l1_req_valid l1_req_ready l1_req_addr l1_req_we l1_req_be l1_req_wdata
    l1_req_id l1_req_gen l1_req_pair
    l1_rsp_valid l1_rsp_id l1_rsp_gen l1_rsp_rdata
}
set spine_ports {
    seq_valid seq_opn seq_kind seq_store seq_eew seq_cap_elem seq_masked seq_vl
    seq_base seq_stride seq_lo seq_top seq_cause seq_load_cap seq_store_cap
    seq_us_first seq_us_end seq_us_cause seq_gen seq_flush seq_req_done seq_op_done seq_overlap
    seq_apart_valid seq_apart_opn seq_apart
    seq_lines_known seq_lines seq_token seq_token_opn seq_token_grant
    seq_lane_req seq_lane_req_opn seq_lane_done seq_lane_done_opn
    seq_lane_lines seq_lane_lines_opn seq_lane_lines_set seq_lane_token seq_lane_token_opn seq_lane_quiet
    flt_valid flt_opn flt_elem flt_cause
    clk rst_n lane_number
    tag_req_valid tag_req_ready tag_req_kind tag_req_line tag_req_mask tag_req_value
    tag_rsp_valid tag_rsp_ready tag_rsp_kind tag_rsp_line tag_rsp_data tag_rsp_ack
    scan_en scan_mode scan_in scan_out
}

set block [ord::get_db_block]

# List a port's bits, lowest first, or one share of them
proc port_bits {block name {share 0} {shares 1}} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${name}(\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
            lappend bits [list [expr {$index eq "" ? 0 : $index}] $bterm]
        }
    }
    if {![llength $bits]} {
        error "lane pins: no port $name"
    }

    set bits [lsort -integer -index 0 $bits]
    set width [expr {[llength $bits] / $shares}]
    return [lmap bit [lrange $bits [expr {$share * $width}] [expr {($share + 1) * $width - 1}]] {lindex $bit 1}]
}

# Order every bit
set ordered {}
foreach name $slot_ports {
    lappend ordered {*}[port_bits $block $name 0 2]
}
foreach name $spine_ports {
    lappend ordered {*}[port_bits $block $name]
}
foreach name $slot_ports {
    lappend ordered {*}[port_bits $block $name 1 2]
}

if {[llength $ordered] != [llength [$block getBTerms]]} {
    error "lane pins: [llength $ordered] of [llength [$block getBTerms]] ports are in the order"
}

# Offer every second M3 and M5 track along the south edge
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set slots {}
foreach layer {M3 M5} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [$grid getGridX]
    for {set index 0} {$index < [llength $tracks]} {incr index 2} {
        set x [expr {[lindex $tracks $index] / double($dbu)}]
        if {$x > $west && $x < $east} {
            lappend slots [list $x $layer]
        }
    }
}
set slots [lsort -real -index 0 $slots]

# Spread the pins evenly over the slots
set count [llength $ordered]
set step [expr {[llength $slots] / double($count)}]
if {$step < 1} {
    error "lane pins: $count pins for [llength $slots] slots"
}

set length 0.216
for {set index 0} {$index < $count} {incr index} {
    set bterm [lindex $ordered $index]
    lassign [lindex $slots [expr {int($index * $step)}]] x layer
    set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$length / 2}]] \
        -pin_size [list $width $length]
}

puts [format "Lane pins: %d pins on %d slots of M3 and M5, %.0f%% used" $count [llength $slots] [expr {100.0 * $count / [llength $slots]}]]
