# Top shift-mode hold repair on the routed database

# Read the fast corner alone, the routed top, the shift constraints and
# sign-off's fast extraction
# The flow's repairs time the functional mode only, so shift hold at the
# lanes' scan inputs is left to this stage: on r29's routed top the scan
# inputs missed hold into lanes 0 and 1 by up to 89.6 ps at FF in shift,
# since those lanes' phase reaches them about 250 ps after the phase's mean
# arrival, from which the ports' budgets count. One corner is loaded, since
# with several a generated clock's latency mixes them.
source [file join [file dirname [file dirname [file normalize [info script]]]] eco_common.tcl]
set label "Shift hold"
eco::open_corner fast $::env(SHIFT_HOLD_ODB_IN) flow/top/shift.sdc $::env(SHIFT_HOLD_SPEF) $label
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set block [ord::get_db_block]

proc shift_report {what} {
  puts [format "Shift hold, %s: hold %.1f ps, setup %.1f ps" $what \
    [sta::worst_slack -min] [sta::worst_slack -max]]
}
shift_report "as routed"
report_checks -path_delay min -group_path_count 3 -format end

# Delay the lanes' scan inputs that miss hold with a margin
# repair_timing -hold legalized the whole top after each buffer, two minutes
# a time at 266 endpoints, so the delay cells go in here by insert_buffer,
# a chain at each lane pin, placed at the pin, so that the last cell drives
# a short wire; the ECO
# that follows legalizes them and routes their nets (flow/top/eco.tcl reads
# the list written here). Each chain is sized from the pin's slack and the
# delay assumed for one cell, and passes repeat until every pin has its
# margin, since the new nets take their wires only at routing.
set margin $::env(SHIFT_HOLD_MARGIN_PS)
set cell $::env(SHIFT_HOLD_CELL)
set cell_delay $::env(SHIFT_HOLD_CELL_PS)
set dbu [$block getDbUnitsPerMicron]
set before [eco::record $block]
set inserted 0
foreach pass {1 2 3 4} {
  set short 0
  foreach pin [get_pins u_lane*/scan_in*] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    incr short
    set name [get_full_name $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 968 "$label: no pin $name in the database"
    }
    set place [$iterm getAvgXY]
    if {![lindex $place 0]} {
      utl::error FLW 969 "$label: pin $name has no shape"
    }
    set place [lrange $place 1 2]
    set x [expr {[lindex $place 0] / double($dbu)}]
    set y [expr {[lindex $place 1] / double($dbu)}]
    set cells [expr {int(ceil(($margin - $slack) / $cell_delay))}]
    for {set i 0} {$i < $cells} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
        -buffer_name shift_hold_$inserted -net_name shift_hold_net_$inserted
      incr inserted
    }
  }
  shift_report "pass $pass, $short pins short of the margin, $inserted cells so far"
  if {$short == 0} break
}
report_checks -path_delay min -group_path_count 3 -format end

# List the new and resized instances, and write the database
set changed {}
foreach inst [$block getInsts] {
  if {[eco::changed $before $inst]} {
    lappend changed [$inst getName]
  }
}
set stream [open $::env(SHIFT_HOLD_INSTS) w]
puts $stream [join $changed \n]
close $stream
puts "$label: [llength $changed] new or resized instances, listed in $::env(SHIFT_HOLD_INSTS)"
write_db $::env(SHIFT_HOLD_ODB_OUT)
