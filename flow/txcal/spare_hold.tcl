# -----------------------------------------------------------------------------
# spare_hold.tcl : keep the spare cells and METAL tie pairs out of every repair
# -----------------------------------------------------------------------------

# Repairs leave the spares and the tie pairs alone: no buffer on a tie net,
# no resize or removal. Placement's own repairs remove unread buffers and
# inverters, so this runs before global placement. The spare flip-flops need
# no hold: no repair removes a register, and their clocks are tied.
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

hold_spares
