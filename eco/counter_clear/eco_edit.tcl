# ==============================================================================
# eco_edit.tcl : counter clear gates added to release 1.1
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_fill.tcl]

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

set stream [open $::env(RESULTS_DIR)/$::env(ECO_START_CELLS) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Register names keep synthesis's cell suffix ($_DFF_P_ and the like) and
# escaped brackets, so they are found by the bare name in front of it.
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.([^$]+)\$} [string map {\\ {}} [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        utl::error FLW 970 "No register u_registers.$name in the start database"
    }
    return [dict get $registers $name]
}

# Each scan flop has only QN, so its output net carries the inverted value.
proc inverted {name} {
    return [[[register $name] findITerm QN] getNet]
}

# ------------------------------------------------------------------------------
# Cell and net helpers
# ------------------------------------------------------------------------------

set added 0
set micron [$block getDbUnitsPerMicron]

proc add_cell {master_name name inputs x y} {
    global block db added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 971 "No master $master_name"
    }
    set inst [odb::dbInst_create $block $master counter_clear_$name]
    set net  [odb::dbNet_create $block counter_clear_${name}_net]
    set pins [lsort [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        $mterm getName
    }]]
    if {[llength $pins] != [llength $inputs]} {
        utl::error FLW 972 "$master_name has inputs $pins, given [llength $inputs] nets"
    }
    foreach pin $pins input $inputs {
        [$inst findITerm $pin] connect $input
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
        }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
    return $net
}

proc location {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A register's D pin is moved to a new AND gate, whose other input is the
# active-low clear.
proc gate_data {inst clear_n name} {
    set data [$inst findITerm D]
    set old  [$data getNet]
    lassign [$inst getLocation] x y
    $data disconnect
    set new [add_cell AND2x2_ASAP7_75t_R $name [list $old $clear_n] $x $y]
    $data connect $new
}

# ------------------------------------------------------------------------------
# Write decode
# ------------------------------------------------------------------------------

# A clear is an accepted write of 0 to a counter: accessing, access_write,
# access_data all zero and access_address 0x20 to 0x2B.
set access_cells [list [register accessing] [register access_write]]
for {set bit 0} {$bit < 32} {incr bit} { lappend access_cells [register "access_data\[$bit\]"] }
for {set bit 0} {$bit < 8} {incr bit}  { lappend access_cells [register "access_address\[$bit\]"] }
lassign [location $access_cells] x y

# Zero detect
set quarters {}
for {set group 0} {$group < 8} {incr group} {
    set nets {}
    for {set bit [expr {4 * $group}]} {$bit < 4 * $group + 4} {incr bit} {
        lappend nets [inverted "access_data\[$bit\]"]
    }
    lappend quarters [add_cell AND4x1_ASAP7_75t_R zero_$group $nets $x $y]
}
set zero_low  [add_cell AND4x1_ASAP7_75t_R zero_low  [lrange $quarters 0 3] $x $y]
set zero_high [add_cell AND4x1_ASAP7_75t_R zero_high [lrange $quarters 4 7] $x $y]

# Address and access
set address_n {}
set address   {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address_n [inverted "access_address\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend address [add_cell INVx1_ASAP7_75t_R address_$bit [list [lindex $address_n $bit]] $x $y]
}
set address_5 [add_cell INVx1_ASAP7_75t_R address_5 [list [lindex $address_n 5]] $x $y]
set write     [add_cell INVx1_ASAP7_75t_R write     [list [inverted access_write]] $x $y]
set accessing [add_cell INVx1_ASAP7_75t_R accessing [list [inverted accessing]] $x $y]

set page   [add_cell AND4x1_ASAP7_75t_R page [list $zero_low $zero_high $address_5 [lindex $address_n 4]] $x $y]
set access [add_cell AND4x1_ASAP7_75t_R access [list [lindex $address_n 7] [lindex $address_n 6] $write $accessing] $x $y]
set hit_n  [add_cell NAND2x2_ASAP7_75t_R hit_n [list $page $access] $x $y]

# ------------------------------------------------------------------------------
# Counters
# ------------------------------------------------------------------------------

# clear_n[i] is low when the low address bits equal i: each term of the OR
# is the bit's opposite. Each clear drives 32 register inputs spread over
# about 50 um, so it is buffered at the middle of its counter.
for {set index 0} {$index < 12} {incr index} {
    set terms [list $hit_n]
    for {set bit 3} {$bit >= 0} {incr bit -1} {
        if {($index >> $bit) & 1} {
            lappend terms [lindex $address_n $bit]
        } else {
            lappend terms [lindex $address $bit]
        }
    }
    set bits {}
    for {set bit 0} {$bit < 32} {incr bit} { lappend bits [register "counter\[$index\]\[$bit\]"] }
    lassign [location $bits] cx cy
    set term    [add_cell OR5x1_ASAP7_75t_R clear_term_$index $terms $cx $cy]
    set clear_n [add_cell BUFx6f_ASAP7_75t_R clear_n_$index [list $term] $cx $cy]
    for {set bit 0} {$bit < 32} {incr bit} {
        gate_data [register "counter\[$index\]\[$bit\]"] $clear_n counter_${index}_$bit
    }
}

# ------------------------------------------------------------------------------
# Response
# ------------------------------------------------------------------------------

# Any clear (low bits below 12) returns OK (ack_status 0) with data 0.
set high     [add_cell AND2x2_ASAP7_75t_R address_high [list [lindex $address 3] [lindex $address 2]] $x $y]
set any      [add_cell OR2x2_ASAP7_75t_R clear_any_term [list $hit_n $high] $x $y]
set any_n    [add_cell BUFx6f_ASAP7_75t_R clear_any_n [list $any] $x $y]
for {set bit 0} {$bit < 32} {incr bit} {
    gate_data [register "ack_rdata\[$bit\]"] $any_n ack_rdata_$bit
}
gate_data [register "ack_status\[0\]"] $any_n ack_status_0
if {[dict exists $registers "ack_status\[1\]"]} {
    utl::error FLW 973 "ack_status\[1\] is a register in the start database; the edit assumes it is constant"
}
puts "Cells added by the edit: $added"

# ------------------------------------------------------------------------------
# Placement and fill
# ------------------------------------------------------------------------------

set start_cells [read_start_cells $::env(RESULTS_DIR)/$::env(ECO_START_CELLS)]
set fill [take_fill $block]
place_new_cells $block $start_cells
refill $block $fill

orfs_write_db  $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
