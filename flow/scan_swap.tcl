# ==============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ==============================================================================

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQN becomes an SDFH and
# each DFFLQN an SDFL of the same drive and threshold, with its scan enable on
# scan_en. The reset synchronizers' flops have an asynchronous reset, which no
# ASAP7 scan flop has, so they stay plain.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        if {[string match DFF* $master_name]} { incr kept }
        continue
    }

    set scan_master [$db findMaster "SDF${edge}${drive}${suffix}"]
    if {$scan_master eq "NULL"} {
        set scan_master [$db findMaster "SDF${edge}x1${suffix}"]
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 920 "Replaced $swapped flops by scan flops, kept $kept plain."

# The exceptions named the replaced instances and lost them with the swap, so
# the timer is cleared and the constraints are read again by the same names.
sta::clear_sta
read_sdc $::env(FLOW_SDC_FILE)
