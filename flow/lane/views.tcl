# Lane abstract and timing models

# Read one corner's libraries and the final lane
# Each corner gets a session of its own, since a model written with several
# corners loaded takes the slow corner's clock-to-output at the fast one.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
# The routed lane by default; an earlier stage (VIEW_STAGE, such as 5_1_grt)
# gives views with the built clock tree and wires estimated from placement,
# so that the top's clock tree can start while the lane is routed.
set stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Read the functional constraints without the input drivers
# The model would otherwise count the clock port's driving cell into every
# arc, and the top would read its hold that much better than it is.
set views $::env(LANE_VIEWS)
file mkdir $views
set stream [open flow/lane/func.sdc r]
set constraints [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set stream [open $views/func_without_drivers.sdc w]
puts $stream $constraints
close $stream
set ::clock_tree_built 1
read_sdc $views/func_without_drivers.sdc
if {$stage ne "6_final"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Write the corner's model, and the abstract once
write_timing_model -library_name vlsu_lane_$corner -cell_name vlsu_lane $views/vlsu_lane_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/vlsu_lane.lef
}
puts "Lane views: $corner model in $views from $stage"
