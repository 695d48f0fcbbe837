# Top clock tree, after

# Time the ports from the built tree
# Port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Take the tree's delay chain out ahead of the ctl_clk gate
# On r23 the tree builder took the gate's clock pin for a macro's, split it
# from the registers of clock group 0 and balanced it with 28 delay buffers
# (700 ps), so the gate's enable missed hold by 597 ps against the divider
# register on the same group's register tree (runs/top_route_9.rst). Without
# the chain the gate is clocked about as early as the divider, and ctl_clk's
# registers about as late as clk's.
set block [ord::get_db_block]
set sink [[$block findInst u_clocks.u_ctl_gate.u_gate] findITerm CLK]
set chain {}
for {set depth 0} {$depth < 100} {incr depth} {
  set driver ""
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set buffer [$driver getInst]
  if {[string match delaybuf_* [$buffer getName]]} {
    lappend chain [$buffer getName]
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set sink $iterm
    }
  }
}
if {[llength $chain]} {
  remove_buffers {*}$chain
  estimate_parasitics -placement
}
utl::info FLW 44 "ctl_clk gate: [llength $chain] delay buffers of the tree removed ahead of it"

# Move registers that hang far from their leaf to a nearer leaf of the tree
source [file join [file dirname [file normalize [info script]]] leaf_reach.tcl]
if {[leaf_reach $block 40]} {
  estimate_parasitics -placement
}

# Buffer scan_mode to the multiplexers that the tree cloned
# The tree builder clones a clock-group multiplexer that drives both a macro
# and registers, and leaves the clones' select on scan_mode's net as placed:
# 2.0 ns of slew at the clones of group 0 at sign-off of r22
# (runs/top_route_8.rst). The flow's constraints hold scan_mode at 0, so the
# case analysis is lifted for this repair alone.
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Leave hold between clk and ctl_clk to the sessions of one corner each
# With the slow and fast corners in one session, ctl_clk takes the slow
# corner's latency up to its clock gate at the fast corner too, and hold
# repair then chased a 349 ps miss on the scan path into the AXI4-Lite
# registers through more than 4,000 buffers without moving it
# (runs/top_route_2.rst). ctl_hold.tcl repairs it after this step, one
# corner a session, as sign-off times it. This holds only in the flow's
# session; the constraints file is unchanged.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]

# Repair setup within a bounded number of moves
# Hold is left to the sessions of one corner each (ctl_hold.tcl), which run
# after the scan phases are balanced and the tree is trimmed: on r23 this
# session's repair of both corners put 3,110 hold buffers against the
# untrimmed tree and the sessions after it 771 more, and r23 as routed held
# 5,187 hold buffers, 8.19% of its cell area (runs/top_route_9.rst).
# Placement's buffers stay: on r29 the repair removed those on lane 7's
# fault-record wire to the sequencer's trim registers, whose two remaining
# buffers then drove 500 um of wire in 620 ps, and the worst slack went from
# -141.2 to -177.6 ps while the total improved (runs/top_route_17.rst).
repair_timing_helper -setup -max_iterations 300 -skip_buffer_removal
detailed_placement
check_placement -verbose
