# Top scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# Replace each plain flop by a scan flop of its flavour
# The ctl_clk divider stays plain, since shifting it would stop the clock
# that its registers shift on. The synchronizers and the phase generator have
# asynchronous resets and no scan twin, so they stay too. Each scan input sits
# on its own D net until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx\d_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_clocks.divide*} $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  dict set nets SE $enable
  dict set nets SI [dict get $nets D]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x1_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  incr swapped
}
puts "Top scan swap: $swapped flops replaced, kept [join $kept {, }]"
