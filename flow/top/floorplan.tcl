# Top floorplan

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster vlsu_lane]
if {$lane_master eq "NULL"} {
  utl::error FLW 1 "no vlsu_lane master is loaded"
}

# Check the outline against the strips and channels
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set outline [::outline::top_outline $lane_width $lane_height]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set north [expr {$die_height - $::outline::spine_height - $lane_height}]
set channel [dict get $outline channel]
utl::info FLW 2 [format "die %.3f x %.3f um, lane %.3f x %.3f um, channel %.3f um, spine %.2f um, north strip %.3f um" \
  $die_width $die_height $lane_width $lane_height $channel $::outline::spine_height $north]
if {$channel > 12.0 || $north > 12.0} {
  utl::error FLW 3 "channel or north strip wider than 12 um"
}

# Keep logic out of the channels beside the lanes
# The lanes block M2 to M6, so a cell in a channel reaches the spine only by
# a detour through the channel's few east-west tracks. The blockages are soft,
# so that repair can still buffer the tag link's buses in the centre channel.
set lane_bottom $::outline::spine_height
set lane_top [expr {$::outline::spine_height + $lane_height}]
set channel_left 0.0
foreach origin [dict get $outline origins] {
  set lane_left [lindex $origin 0]
  create_blockage -region [list $channel_left $lane_bottom $lane_left $lane_top] -soft
  set channel_left [expr {$lane_left + $lane_width}]
}
create_blockage -region [list $channel_left $lane_bottom $die_width $lane_top] -soft
