# Lane abstract and timing model for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_VIEW_ODB)
set views $::env(LANE_VIEW_DIR)
file mkdir $views

# Read the functional constraints without the input drivers
# The timing model would otherwise count the clock port's driving cell into
# every arc, and the top would read its hold that much too well.
set stream [open flow/lane/func.sdc r]
set constraints [read $stream]
close $stream
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints
set stream [open $views/func_no_driver.sdc w]
puts $stream $constraints
close $stream
read_sdc $views/func_no_driver.sdc

# Estimate wires from the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the abstract and the slow-corner model
write_abstract_lef -bloat_occupied_layers $views/vlsu_lane.lef
write_timing_model -library_name vlsu_lane_slow -cell_name vlsu_lane $views/vlsu_lane_slow.lib
puts "lane views: [file normalize $views] from $::env(LANE_VIEW_ODB)"
