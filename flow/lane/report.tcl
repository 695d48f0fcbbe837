# Lane timing and cell report

# Load a stage's database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# Estimate wires, then read the functional constraints
# The constraints measure the clock's arrival at the registers, so the wires
# come first.
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_STAGE) ne "1_synth"} {
    estimate_parasitics -placement
}
set ::clock_tree_built [string match {[4-6]_*} $::env(REPORT_STAGE)]
read_sdc flow/lane/func.sdc

# Report slack at each corner
foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    set hold [sta::worst_slack -min -scene $corner]
    puts [format "lane %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $::env(REPORT_STAGE) $corner $setup $total $hold]
}

# Report the tree's skew and latency once it is built
if {$::clock_tree_built} {
    report_clock_skew -setup -scenes slow
    report_clock_skew -hold -scenes fast
    report_clock_latency -scenes slow
}

# List the worst setup endpoints and paths at the slow corner, by kind
group_path -name feedthrough -from [all_inputs] -to [all_outputs]
group_path -name inputs -from [all_inputs] -to [all_registers -data_pins]
group_path -name outputs -from [all_registers -clock_pins] -to [all_outputs]
group_path -name internal -from [all_registers -clock_pins] -to [all_registers -data_pins]
foreach group {feedthrough inputs outputs internal} {
    puts "Worst $group"
    report_checks -path_delay max -scenes slow -path_group $group -group_path_count 15 -format end
    report_checks -path_delay max -scenes slow -path_group $group -group_path_count 1 -fields {fanout capacitance slew} -format full_clock_expanded
}

# Count cells by kind and threshold flavour
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
set flops 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
    if {[$master isSequential]} {
        incr flops
    }
}
puts [format "lane %s cells: %d (%d sequential), %.0f um2, LVT %d, RVT %d, SLVT %d (%.1f%%)" $::env(REPORT_STAGE) \
    $cells $flops $area [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
