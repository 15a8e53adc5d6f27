# -----------------------------------------------------------------------------
# scan_view.tcl : scan chains traced through the routed database
# -----------------------------------------------------------------------------

set scan_block [ord::get_db_block]
set scan_csv   $::env(SCAN_CSV)

# Repair strings long runs of buffers and inverter pairs on scan_en and on
# the shift paths, so a trace may pass this many cells
set scan_depth 256

# =============================================================================
# Cells on a chain
# =============================================================================

# Cells that only pass a bit on: buffers and delay cells, inverters, and the
# AND gate with scan_mode in front of each scan output
proc scan_pass {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        return [list A X 0]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
        return [list A Y 1]
    }
    if {[regexp {^sg13g2_and2_} $master]} {
        foreach pin {A B} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL" && [scan_source $net] eq "scan_mode"} {
                return [list [expr {$pin eq "A" ? "B" : "A"}] X 0]
            }
        }
    }
    return {}
}

# Port that drives a net through buffers and pairs of inverters, or the cell
# pin that does
proc scan_source {net} {
    set inverted 0
    for {set depth 0} {$depth < $::scan_depth && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "inverted [$bterm getName]" : [$bterm getName]}]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^sg13g2_buf_} $master]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return undriven
}

# Next step of a chain from a net: every scan data input, lockup latch input
# and scan output port that the net reaches through passing cells, each as
# {kind inst inverted} or {port name inverted}. Functional outputs that a
# register also drives are no step.
proc scan_next {net inverted} {
    set found {}
    set queue [list [list $net $inverted 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted depth
        if {$depth > $::scan_depth} {
            error "scan view: more than $::scan_depth passing cells behind a register"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
                lappend found [list register $inst $inverted]
            } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
                lappend found [list lockup $inst $inverted]
            } else {
                set pass [scan_pass $inst]
                if {[llength $pass] && [lindex $pass 0] eq $pin} {
                    lassign $pass - output flip
                    set next [[$inst findITerm $output] getNet]
                    if {$next ne "NULL"} {
                        lappend queue [list $next [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return $found
}

# =============================================================================
# Chains
# =============================================================================

set scan_ins {}
foreach bterm [$scan_block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} {
        lappend scan_ins $k
    }
}
set scan_ins [lsort -integer $scan_ins]
if {[llength $scan_ins] == 0} {
    error "scan view: no scan_in port"
}

set rows {}
set scan_failures {}
set scan_total 0
set scan_spares 0
foreach k $scan_ins {
    set scan_in  "scan_in\[$k\]"
    set scan_out "scan_out\[$k\]"
    set net [[$scan_block findBTerm $scan_in] getNet]
    set inverted 0
    set elements {}
    set seen [dict create]
    set end ""
    while {$net ne "NULL"} {
        set next [scan_next $net $inverted]
        set last [expr {[llength $elements] ? [lindex $elements end 1] : $scan_in}]
        if {[llength $next] == 0} {
            set end "nothing beyond $last"
            break
        }
        if {[llength $next] > 1} {
            set end "[llength $next] branches behind $last"
            break
        }
        lassign [lindex $next 0] kind item inverted
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $seen [$item getName]]} {
            set end "a loop at [$item getName]"
            break
        }
        dict set seen [$item getName] 1
        lappend elements [list $kind [string map {\\ {}} [$item getName]] [[$item getMaster] getName] $inverted]
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "an unconnected output at [$item getName]"
        }
    }
    set length [llength [lsearch -all -index 0 $elements register]]
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    set spares [llength [lsearch -all -regexp [lmap element $elements {lindex $element 1}] {^g_spare\[}]]
    if {$end ne $scan_out || $length == 0} {
        lappend scan_failures "chain $k from $scan_in reaches $end, not $scan_out"
        continue
    }
    set position 0
    foreach element $elements {
        lassign $element kind name cell polarity
        lappend rows [list $k $scan_in $scan_out $length [incr position] $name $cell $kind $polarity]
    }
    incr scan_total $length
    incr scan_spares $spares
    puts "scan view: chain $k, $scan_in to $scan_out, $length registers ($spares spare flip-flops), $lockups lockup latches"
}

# =============================================================================
# Test enables
# =============================================================================

# Every scan register and every clock gate with a test enable must take it
# from scan_en, through buffers and inverter pairs only.
set enables 0
set gates 0
foreach inst [$scan_block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    set source [expr {$net eq "NULL" ? "unconnected" : [scan_source $net]}]
    if {$source ne "scan_en"} {
        lappend scan_failures "[$inst getName]/SCE comes from $source, not scan_en"
        continue
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
        incr gates
    } else {
        incr enables
    }
}
if {$enables != $scan_total} {
    lappend scan_failures "$enables scan registers take scan_en, $scan_total are on the chains"
}
puts "scan view: $gates clock gates and $enables scan registers take their test enable from scan_en"

# =============================================================================
# View
# =============================================================================

set file [open $scan_csv w]
puts $file "chain,scan_in,scan_out,length,position,instance,cell,kind,inverted"
foreach row $rows {
    puts $file [join $row ,]
}
close $file

if {[llength $scan_failures]} {
    foreach failure [lrange $scan_failures 0 19] {
        puts "scan view: $failure"
    }
    error "scan view: faults found: [llength $scan_failures]"
}
set scan_summary "[llength $scan_ins] chains, $scan_total registers ($scan_spares spare flip-flops), $gates clock gates on scan_en"
