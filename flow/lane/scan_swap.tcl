# Scan flop swap

# Find the scan enable
set db [ord::get_db]
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

# Replace each plain flop by a scan flop of its flavour
# The kit's scan flops have QN alone, as the plain ones that synthesis maps
# to. Until the chains are stitched, each scan input sits on its own D net,
# which changes nothing in either mode.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx\d_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> edge flavour]} {
        continue
    }

    set name [$inst getName]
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

# Report what stays unscanned
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]]} {
        incr kept
    }
}
puts "Scan swap: $swapped flops replaced, $kept sequential cells kept"
