# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [file normalize [info script]]] .. scan_chain.tcl]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set longest [expr {([llength $flops] + $chains - 1) / $chains}]
if {$longest > 250} {
    utl::warn FLW 901 "Scan stitch: [llength $flops] flops in $chains chains give $longest a chain, over the limit of 250"
}

# Cut the lane into upright strips, one a chain, west to east
# Each chain climbs the west half of its strip and comes down the east half,
# so that it starts and ends near the south edge where its ports are.
set flops [lsort -integer -index 0 $flops]
set description {}
set buffered 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chains}]
    set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
    set strip [lrange $flops $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]]

    # Thread scan_in through each flop's SI and QN to scan_out
    set net [chain_start $block "scan_in\[$chain\]"]
    set names {}
    foreach flop $order {
        set inst [lindex $flop 2]
        rewire [$inst findITerm SI] $net
        set net [[$inst findITerm QN] getNet]
        lappend names [$inst getName]
    }
    set end [chain_end $block "scan_out\[$chain\]"]
    if {[string match *dbBTerm* $end]} {
        set end [buffer_port $block $end]
        incr buffered
    }
    rewire $end $net
    lappend description "chain $chain [llength $names] [join $names { }]"
}

# Write the chain description
# Every flop gives QN to the next SI, so the data inverts at each stage.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $description "\n"]
close $file

puts "Scan stitch: [llength $flops] flops in $chains chains of at most $longest, $buffered scan outputs buffered"

# Local leaf buffers on the scan enable, ahead of repair's tree above them
source [file join [file dirname [file normalize [info script]]] .. scan_enable.tcl]
scan_enable_leaves $block scan_en BUFx4_ASAP7_75t_L 16 10
