# -----------------------------------------------------------------------------
# swap.tcl : replace every register by its scan twin
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: no port scan_en"
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists scan_twin($name)]} {
        continue
    }
    set twin [$db findMaster $scan_twin($name)]

    # The twin has two more pins, so the register is rebuilt under its name
    set inst_name [$inst getName]
    set region    [$inst getRegion]
    set nets      {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    if {$region ne "NULL"} {
        $region addInst $scan_inst
    }
    incr swapped
}

# Inferred clock gates arrive with their test enable tied low. Shift needs
# every gate open, so each one takes scan_en, and a tie cell left driving
# nothing is removed.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set old_net [$test_enable getNet]
    if {$old_net eq $scan_enable_net} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr gates

    if {$old_net eq "NULL"} {
        continue
    }
    set left_on_net [$old_net getITerms]
    if {[llength $left_on_net] == 1} {
        set tie [[lindex $left_on_net 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old_net
        }
    }
}
puts "scan swap: $gates clock gates take scan_en"

# Registers left without a twin would break a chain
set left 0
set spares 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^g_spare\\?\[} [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
        incr spares
    }
    if {[string match sg13g2_df* $name]} {
        puts "scan swap: no twin for [$inst getName] ($name)"
        incr left
    }
}
if {$left > 0} {
    error "scan swap: $left registers have no scan twin"
}
puts "scan swap: $swapped registers, $spares of them spare flip-flops"
