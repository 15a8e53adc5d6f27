# -----------------------------------------------------------------------------
# pin_reach.tcl : reach of every pin a metal-only change joins
# -----------------------------------------------------------------------------

# Run from the repository root:
#   DEF_IN=build/txcal/9_metal.def PATCH=build/txcal/metal/patch.tcl REACH_UM=400 \
#       REPORT=build/txcal/metal/pin_reach.rpt openroad -exit scripts/pin_reach.tcl

foreach name {DEF_IN PATCH REACH_UM REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "pin reach: FAIL, $name not given"
        exit 1
    }
}
set reach_um $::env(REACH_UM)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {2P_512x32 2P_256x32 1P_256x32 1P_256x64} {
    read_lef $sram_lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
}
read_def $::env(DEF_IN)
source $::env(PATCH)

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Pin places
proc pin_point {term} {
    if {[string match *dbITerm* $term]} {
        lassign [$term getAvgXY] found x y
        if {!$found} {
            error "no shape for [[$term getInst] getName]/[[$term getMTerm] getName]"
        }
        return [list $x $y]
    }
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_name {term} {
    if {[string match *dbITerm* $term]} {
        return "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return "port [$term getName]"
}

# New connections
# A taken flip-flop carries its new register's name in the layout.
set renamed [dict create]
foreach item [dict get $patch renames] {
    dict set renamed [dict get $item inst] [dict get $item name]
}
set joined {}
foreach item [concat [dict get $patch connections] [dict get $patch redrive]] {
    lappend joined [list [dict get $item inst] [dict get $item pin]]
}
foreach bit [dict get $patch metal] {
    foreach load [dict get $bit loads] {
        set cut [string last / $load]
        lappend joined [list [string range $load 0 [expr {$cut - 1}]] [string range $load [expr {$cut + 1}] end]]
    }
}
if {[llength $joined] == 0} {
    puts "pin reach: FAIL, the patch joins no pin"
    exit 1
}

# Distances on each joined net
# The rule reads pin to pin: an input to the driver of its net, an output to
# each load it drives. The farthest pin of the whole net is kept beside it,
# because a long base net gives figures that the rule does not ask for.
proc net_driver {net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    foreach other [$net getBTerms] {
        if {[$other getIoType] eq "INPUT"} {
            return $other
        }
    }
    return NULL
}

proc pin_distance {term other} {
    lassign [pin_point $term] x y
    lassign [pin_point $other] ox oy
    return [expr {(abs($ox - $x) + abs($oy - $y)) / double($::unit)}]
}

set handle [open $::env(REPORT) w]
puts $handle [format "%-44s %-3s %-52s %5s %9s  %-52s %9s" "joined pin" dir net pins "rule um" "rule pin" "all um"]
set worst_um -1.0
set worst_line ""
set all_worst_um -1.0
set all_worst_line ""
set misses {}
foreach item $joined {
    lassign $item name pin
    if {[dict exists $renamed $name]} {
        set name [dict get $renamed $name]
    }
    # The DEF keeps the escapes of bus and generate indices in names
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" || [set term [$inst findITerm $pin]] eq "NULL"} {
        puts "pin reach: FAIL, no pin $name/$pin in the layout"
        exit 1
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        puts "pin reach: FAIL, $name/$pin is open in the layout"
        exit 1
    }

    # Pins that the rule pairs with this one
    if {[$term isOutputSignal]} {
        set direction out
        set partners {}
        foreach other [concat [$net getITerms] [$net getBTerms]] {
            if {$other ne $term} {
                lappend partners $other
            }
        }
    } else {
        set direction in
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            puts "pin reach: FAIL, $name/$pin on [$net getName] has no driver"
            exit 1
        }
        set partners [list $driver]
    }
    if {[llength $partners] == 0} {
        puts "pin reach: FAIL, $name/$pin on [$net getName] drives no load"
        exit 1
    }
    set rule_um 0.0
    set rule_pin none
    foreach other $partners {
        set distance [pin_distance $term $other]
        if {$distance > $reach_um} {
            lappend misses [format "%s (%s) on %s: %.1f um to %s" "$name/$pin" $direction [$net getName] \
                $distance [pin_name $other]]
        }
        if {$distance > $rule_um} {
            set rule_um $distance
            set rule_pin [pin_name $other]
        }
    }

    # Farthest pin of the net, for information
    set all_um 0.0
    set all_pin none
    foreach other [concat [$net getITerms] [$net getBTerms]] {
        if {$other eq $term} {
            continue
        }
        set distance [pin_distance $term $other]
        if {$distance > $all_um} {
            set all_um $distance
            set all_pin [pin_name $other]
        }
    }

    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    puts $handle [format "%-44s %-3s %-52s %5d %9.1f  %-52s %9.1f" "$name/$pin" $direction [$net getName] $pins \
        $rule_um $rule_pin $all_um]
    if {$rule_um > $worst_um} {
        set worst_um $rule_um
        set worst_line [format "%s on %s to %s" "$name/$pin" [$net getName] $rule_pin]
    }
    if {$all_um > $all_worst_um} {
        set all_worst_um $all_um
        set all_worst_line [format "%s on %s to %s" "$name/$pin" [$net getName] $all_pin]
    }
}
close $handle

# Verdict
puts [format "pin reach: %d pins joined, worst %.1f um pin to pin (%s), rule %s um" \
    [llength $joined] $worst_um $worst_line $reach_um]
puts [format "pin reach: for information, farthest pin of a joined net %.1f um (%s)" $all_worst_um $all_worst_line]
if {[llength $misses] > 0} {
    foreach line $misses {
        puts "pin reach: beyond $reach_um um: $line"
    }
    puts "pin reach: FAIL, [llength $misses] pin pairs beyond $reach_um um"
    exit 1
}
puts "pin reach: PASS"
