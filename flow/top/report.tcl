# Top timing, cell and congestion report

# Load a stage's database with the functional constraints at the slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc flow/top/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/place.tcl
estimate_parasitics -placement
set stage $::env(REPORT_STAGE)

# Report slack
set setup [sta::worst_slack -max]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::worst_slack -min]
puts [format "top %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup $total $hold]

# List the worst endpoints and the worst path of each group
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -format full_clock_expanded

# List the worst paths that end at the top's own registers and at the lanes
# Paths from a port through a lane to a port are the lane's own, and would
# hide these.
puts "top $stage: top registers"
report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 10 -format end
report_checks -path_delay max -to [all_registers -data_pins] -fields {fanout capacitance} -format full
puts "top $stage: lane inputs"
set lanes [get_cells -filter "ref_name == vlsu_lane" *]
report_checks -path_delay max -to [get_pins -of_objects $lanes -filter "direction == input"] -group_path_count 10 -format end

# Read the two paths that cross the row in one cycle
# The broadcast runs from the sequencer's register to every lane's seq_
# inputs, and the fault reduction from the lanes' flt_ outputs to the trim
# registers.
puts "top $stage: capability broadcast"
set broadcast [get_pins -of_objects $lanes -filter "direction == input && name =~ seq_*"]
report_checks -path_delay max -to $broadcast -fields {fanout capacitance} -format full
report_checks -path_delay max -to $broadcast -group_path_count 8 -format end
puts "top $stage: first-fault reduction"
set faults [get_pins -of_objects $lanes -filter "direction == output && name =~ flt_*"]
report_checks -path_delay max -through $faults -fields {fanout capacitance} -format full
report_checks -path_delay max -through $faults -group_path_count 8 -format end

# Count cells by kind and threshold flavour
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isSequential]} {
    incr flops
  }
  set name [$master getName]
  if {[string match BUF* $name]} {
    incr buffers
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
puts [format "top %s: %d cells (%d flops, %d buffers), %.0f um2, SLVT %.1f%%, LVT %.1f%%" $stage $cells $flops $buffers $area \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}]]

# Route globally for the congestion map of the spine
if {[env_var_equals REPORT_ROUTE 1]} {
  source $::env(FASTROUTE_TCL)
  global_route -verbose -congestion_iterations 5 -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt -allow_congestion
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "top %s global route: setup WNS %.1f ps, TNS %.1f ps" $stage $setup $total]
}
