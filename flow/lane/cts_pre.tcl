# Lane clock tree, before

# Estimate clock wires on M5
# The platform's estimate of 51 ohm/um suits the lower layers, and the tree
# is routed higher.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net
# The tree builder would give the arrays a tree of their own, clocked well
# ahead of the flops, which costs hold buffers at every SRAM input.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend ::sram_clocks $iterm
            $iterm disconnect
        }
    }
}
puts "Lane clock tree: [llength $::sram_clocks] SRAM clock pins wait for the register tree"
