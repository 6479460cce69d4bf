# ==============================================================================
# pre_cts_low_power.tcl : clock wire model, SRAM clock gates off the tree
# ==============================================================================

set_wire_rc -clock -layer M5

# Each SRAM clock pin is driven by its own clock gate. The gates are taken
# off the core clock before the tree is built, so that the tree builder
# neither balances them nor buffers their 25 fF pins, and are hung on the
# finished tree in post_cts_low_power.tcl.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![string match *clk [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue

        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq ""} {
            utl::error FLW 990 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate."
        }
        if {[llength [$net getITerms]] != 2} {
            utl::error FLW 991 "Gate [$gate getName] drives more than [$inst getName]/[[$iterm getMTerm] getName]."
        }

        set clock_pin [$gate findITerm CLK]
        lappend ::sram_clock_gates [list $gate $inst [[$iterm getMTerm] getName] [[$clock_pin getNet] getName]]
        $clock_pin disconnect
    }
}
if {[llength $::sram_clock_gates] != 19} {
    utl::error FLW 992 "[llength $::sram_clock_gates] SRAM clock gates found, not 19."
}
utl::info FLW 993 "19 SRAM clock gates held off the tree."
