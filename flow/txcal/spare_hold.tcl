# -----------------------------------------------------------------------------
# spare_hold.tcl : keep the spare cells and METAL tie pairs out of every repair
# -----------------------------------------------------------------------------

# Repairs leave the spares and the tie pairs alone: no buffer on a tie net,
# no resize or removal. Placement's own repairs remove unread buffers and
# inverters, so this runs before global placement.
proc hold_spares {} {
    set block [ord::get_db_block]
    set held_cells {}
    set held_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^g_spare\\?\[\d+\\?\]\.u_group\.|^u_reg_bank\.g_metal\\?\[\d+\\?\]\.u_metal\.} $name]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*df* $master]} {
            continue
        }
        lappend held_cells $inst
        if {[string match sg13g2_tie* $master]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend held_nets [$iterm getNet]
                }
            }
        }
    }
    foreach inst $held_cells {
        $inst setDoNotTouch 1
    }
    foreach net $held_nets {
        $net setDoNotTouch 1
    }
    puts "spares: [llength $held_cells] cells and [llength $held_nets] tie nets held from repair"
}

# First cell behind a clock pin that is no buffer, or the port
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return undriven
}

# The spare flip-flops are left free: the database refuses any new
# connection on a held cell, which would stop the tree builder at their
# clock pins and keep buffers off their chain links (the input buffer of a
# chain that starts on a spare was refused so). Their data and reset pins
# sit on held tie nets, and no repair removes a register, so each stage
# stops if one has been resized, cut from its ties or moved off the core
# clock that synthesis gave it, which reaches it through buffers alone.
proc check_spare_flops {} {
    set flops 0
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^g_spare\\?\[\d+\\?\]\.u_group\.} [$inst getName]]
            || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
            continue
        }
        incr flops
        if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
            lappend faults "[$inst getName] is [[$inst getMaster] getName]"
        }
        foreach {pin tie} {D sg13g2_tielo RESET_B sg13g2_tiehi} {
            set net [[$inst findITerm $pin] getNet]
            set driver ""
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [[[$iterm getInst] getMaster] getName]
                    }
                }
            }
            if {$driver ne $tie} {
                lappend faults "[$inst getName]/$pin is not on its $tie"
            }
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$source ne $::root_mux} {
            lappend faults "[$inst getName]/CLK comes from $source, not $::root_mux"
        }
    }
    if {[llength $faults]} {
        error "spares: [join $faults {; }]"
    }
    puts "spares: $flops spare flip-flops are sg13g2_sdfrbp_1 on their tie cells and the core clock"
}
