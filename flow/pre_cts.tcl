# ==============================================================================
# pre_cts.tcl : clock wire model, SRAM clock pins off the tree
# ==============================================================================

# Clock trunks run on M5 to M7, whose resistance is a third of the platform's
# clock estimate.
set_wire_rc -clock -layer M5

# Each SRAM clock pin loads 25 fF, as much as 50 flop clock pins, and the tree
# builder would hang it on a register leaf. The pins are taken off their nets
# here and given drivers of their own once the tree stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
        if {[$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list $inst [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins held off the tree."
