# Lane picture, boxes

# Write the die, macros, cells, pins and supply pins of a stage as boxes in microns
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(OBJECTS_DIR)/$::env(REPORT_STAGE)_boxes.txt w]

proc write_box {file kind box dbu} {
    puts $file [format "%s %.3f %.3f %.3f %.3f" $kind \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

write_box $file die [$block getDieArea] $dbu

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind flop
    } else {
        set kind cell
    }
    write_box $file $kind [$inst getBBox] $dbu
}

foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            write_box $file $kind $box $dbu
        }
    }
}
close $file
