# Floorplan and scan check

# Read the placed database, or a DEF with the kit's and the SRAMs' LEFs
set level $::env(CHECK_LEVEL)
if {[info exists ::env(CHECK_DEF)]} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
  foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  read_db $::env(CHECK_ODB)
  set source $::env(CHECK_ODB)
}
puts "floorplan check: $level, $source"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Read a setting from the level's flow configuration
proc setting {name} {
  global level
  set stream [open flow/$level/config.mk r]
  set text [read $stream]
  close $stream
  if {[regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    return $value
  }
  return ""
}

# Targets of each level
set targets [dict create \
  lane [dict create utilization 53.0 tolerance 6.0 pin_layers {M3 M5} pin_edges {south} \
    min_layer M2 max_layer M6 chain 250] \
  top [dict create pin_layers {M3 M5 M7} pin_edges {south north} \
    min_layer M2 max_layer M7 chain 250 channel 12.0 north 12.0 lanes 8]]
set target [dict get $targets $level]

# Sort instances into macros and cells
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check utilization
if {[dict exists $target utilization]} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set goal [dict get $target utilization]
  set tolerance [dict get $target tolerance]
  verdict [expr {abs($utilization - $goal) <= $tolerance}] utilization \
    [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $goal $tolerance]
}

# Check every signal pin's edge and layer
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box yMin] <= [$die yMin]} {lappend edges south}
      if {[$box yMax] >= [$die yMax]} {lappend edges north}
      if {[$box xMin] <= [$die xMin]} {lappend edges west}
      if {[$box xMax] >= [$die xMax]} {lappend edges east}
      set on_edge [expr {[llength $edges] == 1 && [lindex $edges 0] in [dict get $target pin_edges]}]
      if {!$on_edge || $layer ni [dict get $target pin_layers]} {
        lappend wrong "[$bterm getName] ($layer, [expr {[llength $edges] ? [join $edges /] : {inside}}])"
      }
    }
  }
  if {![llength [$bterm getBPins]]} {
    lappend wrong "[$bterm getName] (unplaced)"
  }
}
verdict [expr {$pins > 0 && ![llength $wrong]}] pins \
  [expr {[llength $wrong] ? "[llength $wrong] of $pins off the [join [dict get $target pin_edges] { and }] edge or [join [dict get $target pin_layers] /]: [join [lrange $wrong 0 4] {, }]" \
    : "$pins signal pins on the [join [dict get $target pin_edges] { and }] edge, on [join [dict get $target pin_layers] /]"}]

# Check the keep-out around each macro
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x eq "" || $halo_y eq "" || $halo_x <= 0 || $halo_y <= 0} {
  verdict 0 keep-out "flow/$level/config.mk sets no macro halo"
} else {
  set intruders {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend intruders "[$inst getName] by [$macro getName]"
      }
    }
  }
  verdict [expr {[llength $macros] > 0 && ![llength $intruders]}] keep-out \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo: [join [lrange $intruders 0 2] {, }]" \
      : "[llength $macros] macros, no cell within $halo_x x $halo_y um"}]
}

# Check the SRAMs: a row on the north edge, each pair mirrored to face its channel
if {$level eq "lane"} {
  set row {}
  set high {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend row [list [$box xMin] [$macro getOrient] [$macro getName]]
    if {[$core yMax] - [$box yMax] > round(0.27 * $dbu)} {
      lappend high [$macro getName]
    }
  }
  set row [lsort -integer -index 0 $row]
  set unpaired {}
  foreach {west east} $row {
    if {[lindex $west 1] ne "MY" || [lindex $east 1] ne "R0"} {
      lappend unpaired "[lindex $west 2] [lindex $west 1] / [lindex $east 2] [lindex $east 1]"
    }
  }
  set ok [expr {[llength $macros] == 6 && ![llength $high] && ![llength $unpaired]}]
  verdict $ok macros [expr {$ok ? "six SRAMs flush with the north edge, pairs MY then R0 west to east" : \
    "[llength $macros] macros, [llength $high] off the north edge, pairs not MY then R0: [join $unpaired {; }]"}]
}

# Check the lane row of the top
if {$level eq "top"} {
  set row {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "vlsu_lane"} {
      lappend row $macro
    }
  }
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set gaps {}
  set west [$die xMin]
  set bottoms {}
  set problems {}
  foreach lane $row {
    set box [$lane getBBox]
    lappend gaps [um [expr {[$box xMin] - $west}]]
    set west [$box xMax]
    lappend bottoms [$box yMin]
    if {[$lane getOrient] ne "R0"} {
      lappend problems "[$lane getName] [$lane getOrient]"
    }
  }
  lappend gaps [um [expr {[$die xMax] - $west}]]
  set widest [tcl::mathfunc::max {*}$gaps]
  set north [um [expr {[$die yMax] - [[[lindex $row end] getBBox] yMax]}]]
  set ok [expr {[llength $row] == [dict get $target lanes] && [llength [lsort -unique $bottoms]] == 1 \
    && $widest <= [dict get $target channel] && $north <= [dict get $target north] && ![llength $problems]}]
  verdict $ok lanes [format "%d lanes in one row, R0, widest channel %.2f um, north strip %.2f um, spine %.2f um %s" \
    [llength $row] $widest $north [um [lindex $bottoms 0]] [join $problems {, }]]
}

# Check that each macro is fixed inside the core and overlaps no other
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "[$macro getName] [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$macro getName] outside the core"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] \
        && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
      lappend illegal "[$macro getName] over [$other getName]"
    }
  }
}
verdict [expr {![llength $illegal]}] "macro placement" \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 4] {, }] : "[llength $macros] macros fixed inside the core, none overlapping"}]

# Check that every supply pin is on its net and each net is in one piece
# The flow joins cells added after the grid to their supplies only in its
# final report, so the flow's own connection rules are applied first. A pin
# that no rule reaches still counts.
set grids [lmap name {VDD VSS} {
  set net [$block findNet $name]
  expr {$net ne "NULL" && [llength [$net getSWires]] ? $name : [continue]}
}]
if {[llength $grids] < 2} {
  puts "NOTE supplies: no power grid yet"
} else {
  global_connect
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set pieces [lmap name $grids {expr {[catch {check_power_grid -net $name} whole] || !$whole ? $name : [continue]}}]
  verdict [expr {![llength $loose] && ![llength $pieces]}] supplies \
    [expr {[llength $loose] || [llength $pieces] ? "[llength $loose] supply pins unconnected [join [lrange $loose 0 2] {, }], nets not whole: [join $pieces {, }]" \
      : "every supply pin connected, VDD and VSS each in one piece"}]
}

# Check the flow's routing layers
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
verdict [expr {$min_layer eq [dict get $target min_layer] && $max_layer eq [dict get $target max_layer]}] layers \
  "flow/$level/config.mk routes signals on $min_layer to $max_layer, target [dict get $target min_layer] to [dict get $target max_layer]"

# Follow each scan chain from its input port through SI pins
# Repair may have buffered a flop's output, so the search passes through
# buffers, inverters and lockup latches on every branch, nearest first.
proc next_stage {start} {
  set nets [list $start]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDF* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|INV|HB|DLL)} $cell]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list end $bterm]
        }
      }
    }
    set nets $further
  }
  return {}
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in(\[\d+\])?$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ending open
  for {set step 0} {$step < 100000} {incr step} {
    set stage [next_stage $net]
    if {![llength $stage]} {
      break
    }
    lassign $stage kind object
    if {$kind eq "flop"} {
      incr length
      set output [$object findITerm QN]
      if {$output eq "NULL"} {
        set output [$object findITerm Q]
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        break
      }
    } else {
      set ending [$object getName]
      break
    }
  }
  if {$length > 0} {
    lappend chains [list [$bterm getName] $length $ending]
  }
}
if {![llength $chains]} {
  puts "NOTE chains: no scan chain is stitched yet"
} else {
  set longest [tcl::mathfunc::max {*}[lmap chain $chains {lindex $chain 1}]]
  set open [lmap chain $chains {expr {[lindex $chain 2] eq "open" ? [lindex $chain 0] : [continue]}}]
  verdict [expr {$longest <= [dict get $target chain] && ![llength $open]}] chains \
    "[llength $chains] chains, longest $longest flops (at most [dict get $target chain]), [llength $open] not reaching a scan output"
}

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
