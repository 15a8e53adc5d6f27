#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# chains.tcl : scan chain lengths traced through a netlist
# -----------------------------------------------------------------------------

if {[llength $argv] != 2} {
    puts stderr "usage: chains.tcl NETLIST OUT_HEX"
    exit 2
}
lassign $argv netlist out_file
set scan_chains 8

set in [open $netlist]
set text [read $in]
close $in

# =============================================================================
# Drivers
# =============================================================================

# Net names are compared without the escape and its closing space.
proc net_name {word} {
    set word [string trim $word]
    if {[string index $word 0] eq "\\"} {
        set word [string range $word 1 end]
    }
    return [string trim $word]
}

# The output pins of the cells that a chain can pass
set outputs {Q Q_N X Y}

set driver [dict create]
set instances 0
foreach {match cell name pins} [regexp -all -inline {\s(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\);} $text] {
    set connections [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        dict set connections $pin [net_name $net]
    }
    foreach pin $outputs {
        if {[dict exists $connections $pin]} {
            dict set driver [dict get $connections $pin] [list $cell [net_name $name] $pin $connections]
        }
    }
    incr instances
}
foreach {- target source} [regexp -all -inline {assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;} $text] {
    dict set driver [net_name $target] [list assign [net_name $source] {} {}]
}
if {$instances == 0} {
    puts stderr "chains: no cells read from $netlist"
    exit 1
}

# =============================================================================
# Chains
# =============================================================================

# Each chain is followed back from its scan output. A scan flop counts one
# shift and leads on to its scan data input; a lockup latch, a buffer, a delay
# cell or the scan_mode gate at the output only passes the bit on, and an
# inverter flips it.
set out [open $out_file w]
puts $out "// chains.tcl: {inverted, length} of each scan chain of $netlist"
set failed 0
for {set k 0} {$k < $scan_chains} {incr k} {
    set net "scan_out\[$k\]"
    set length 0
    set inverted 0
    set steps 0
    while {$net ne "scan_in\[$k\]"} {
        if {[incr steps] > 100000 || ![dict exists $driver $net]} {
            puts stderr "chains: chain $k stops at net $net after $length registers"
            set failed 1
            break
        }
        lassign [dict get $driver $net] cell name pin connections
        if {$cell eq "assign"} {
            set net $name
        } elseif {[regexp {^sg13g2_sdf} $cell] && [dict exists $connections SCD]} {
            incr length
            if {$pin eq "Q_N"} {
                set inverted [expr {!$inverted}]
            }
            set net [dict get $connections SCD]
        } elseif {[regexp {^sg13g2_dl} $cell] && [dict exists $connections D]} {
            set net [dict get $connections D]
        } elseif {[regexp {^sg13g2_(buf|dlygate|and2)} $cell] && [dict exists $connections A]} {
            set net [dict get $connections A]
        } elseif {[regexp {^sg13g2_inv} $cell] && [dict exists $connections A]} {
            set inverted [expr {!$inverted}]
            set net [dict get $connections A]
        } else {
            puts stderr "chains: chain $k meets $cell $name at net $net, no scan path"
            set failed 1
            break
        }
    }
    if {$length == 0} {
        set failed 1
    }
    puts "chains: scan_in\[$k\] -> scan_out\[$k\], $length registers[expr {$inverted ? ", inverted" : ""}]"
    puts $out [format %08x [expr {($inverted << 31) | $length}]]
}
close $out
exit $failed
