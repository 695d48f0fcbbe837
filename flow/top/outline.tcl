# Top outline from the lane size

namespace eval outline {
  # Set the strips and channels
  # About 1,200 wires a side cross the spine's centre east to west, and M4
  # and M6 give 36.5 tracks a micron. A spine of 200 rows left 2,866
  # horizontal overflows at the centre after global routing
  # (runs/top_route_3.rst), and one of 260 rows left 749, still all at the
  # tag link's merge, up to 4 a gcell on M2, M4 and M6 (run r14), so it is
  # 300 rows high.
  variable channel_target 11.0
  variable spine_height 81.0
  variable north_height 11.88

  # Keep lane origins on a common M3, M5 and M7 track period
  variable track_period 0.576
  # Keep the lane pitch a multiple of 27 M7 pitches of 0.064 um, so that
  # the M7 supply pairs of pdn.tcl divide it into whole tracks near 5.4 um.
  # A lane 141.642 um wide otherwise gave a pitch of 2,385 tracks, which
  # no count of pairs from 26 to 30 divides.
  variable pitch_period 1.728
  variable row_height 0.27
}

proc outline::lane_size {lef_file} {
  set stream [open $lef_file r]
  set text [read $stream]
  close $stream

  if {![regexp {MACRO\s+vlsu_lane\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no vlsu_lane SIZE in $lef_file"
  }
  return [list $width $height]
}

proc outline::snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Derive the die and the lane origins
proc outline::top_outline {lane_width lane_height} {
  variable channel_target
  variable spine_height
  variable north_height
  variable track_period
  variable pitch_period
  variable row_height

  set pitch [snap [expr {$lane_width + $channel_target}] $pitch_period]
  set first_x [snap [expr {$pitch - $lane_width}] $track_period]
  set lane_y $spine_height

  set origins {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend origins [list [expr {$first_x + $lane * $pitch}] $lane_y]
  }

  set last_x [lindex $origins end 0]
  set die_width [expr {ceil(($last_x + $lane_width + $first_x) / 0.054) * 0.054}]
  set die_height [expr {ceil(($lane_y + $lane_height + $north_height) / $row_height) * $row_height}]
  set core [list 0.54 0.54 [expr {$die_width - 0.54}] [expr {$die_height - 0.54}]]
  return [dict create die [list 0 0 $die_width $die_height] core $core origins $origins \
    channel [expr {$pitch - $lane_width}] pitch $pitch]
}

# Print the die or the core for make
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign [outline::lane_size [lindex $argv 0]] width height
  set part [expr {[llength $argv] > 1 ? [lindex $argv 1] : "die"}]
  puts [join [lmap value [dict get [outline::top_outline $width $height] $part] {format %.3f $value}]]
}
