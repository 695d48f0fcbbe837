# Lane outline

# Sum cell and macro areas
# Scan flops replace the plain ones after the floorplan, so the core is sized
# for them now.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]

    if {[regexp {^DFFHQNx\d_(ASAP7_75t_\w+)$} $name -> flavour]} {
        set master [$db findMaster SDFHx1_$flavour]
        incr flops
    }

    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size a square core at the planned utilization
set site_width 0.054
set row_height 0.270
set side [expr {sqrt(($cell_area + $macro_area) / ($::env(LANE_UTILIZATION) / 100.0))}]
set width [expr {ceil($side / $site_width) * $site_width}]
set height [expr {ceil($side / $row_height) * $row_height}]

# Set the die and core
set margin $::env(LANE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

puts [format "Lane outline: %.0f um2 of cells with %d scan flops, %.0f um2 of macros" $cell_area $flops $macro_area]
puts "Lane outline: core $::env(CORE_AREA), die $::env(DIE_AREA)"
