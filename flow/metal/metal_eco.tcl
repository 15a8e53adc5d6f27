# -----------------------------------------------------------------------------
# metal_eco.tcl : apply a spare-cell patch to the routed base, metal only
# -----------------------------------------------------------------------------

# The patch comes from scripts/eco_patch.py (the block specification, section
# 8.5). No cell is created, moved, resized or removed: spares and METAL tie
# cells are joined to the logic by new connections, and the touched nets are
# routed again on the change's layers alone.

set block [ord::get_db_block]
source $::env(PATCH)

proc patch_iterm {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal eco: no instance $name in the base"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal eco: $name has no pin $pin"
    }
    return $iterm
}

# Every cell of the base by kind, place and orientation, to prove afterwards
# that only connections and the names of the spares that were taken changed
proc cell_record {} {
    set record {}
    foreach inst [$::block getInsts] {
        lappend record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort $record]
}
set cells_before [cell_record]

set touched [dict create]
set held_insts {}
set held_nets {}

# Connect an instance pin to a net, freeing what dont_touch holds
proc rewire {iterm net} {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::held_insts $inst
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            lappend ::held_nets $old
        }
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::held_nets $net
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

# The router keeps the design's layers: a lower top layer would route anew
# every base net that reaches above it. The touched nets alone are held to
# the change's layers.
set_routing_layers -signal $signal_layers
global_route -start_incremental

# METAL bits: the loads move to the other cell of the pair
set moved_bits 0
foreach bit [dict get $patch metal] {
    set to [$block findInst [dict get $bit to]]
    if {$to eq "NULL"} {
        error "metal eco: no tie cell [dict get $bit to]"
    }
    set out NULL
    foreach iterm [$to getITerms] {
        if {[$iterm isOutputSignal]} {
            set out $iterm
        }
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block eco_metal_$moved_bits]
        rewire $out $net
    }
    foreach load [dict get $bit loads] {
        set cut [string last / $load]
        rewire [patch_iterm [string range $load 0 [expr {$cut - 1}]] [string range $load [expr {$cut + 1}] end]] $net
    }
    incr moved_bits
}

# New nets, then the spares' pins and the inputs driven anew
foreach name [dict get $patch new_nets] {
    if {[$block findNet $name] ne "NULL"} {
        error "metal eco: net $name exists in the base"
    }
    odb::dbNet_create $block $name
}
foreach item [concat [dict get $patch connections] [dict get $patch redrive]] {
    set net [$block findNet [dict get $item net]]
    if {$net eq "NULL"} {
        error "metal eco: no net [dict get $item net]"
    }
    rewire [patch_iterm [dict get $item inst] [dict get $item pin]] $net
}

# No input of a spare that the patch takes is left open, and every new net
# has one driver and at least one load
foreach spare [dict get $patch spares] {
    set inst [$block findInst [dict get $spare inst]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"
            && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            error "metal eco: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
foreach name [dict get $patch new_nets] {
    set drivers 0
    set loads 0
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads < 1} {
        error "metal eco: net $name has $drivers drivers and $loads loads"
    }
}

# A spare flip-flop that a new register takes bears that register's name,
# so that the comparisons with the new netlist pair them
foreach item [dict get $patch renames] {
    set inst [$block findInst [dict get $item inst]]
    if {$inst eq "NULL" || ![$inst rename [dict get $item name]]} {
        error "metal eco: cannot name [dict get $item inst] [dict get $item name]"
    }
    puts "metal eco: [dict get $item inst] is now [dict get $item name]"
}

foreach inst $held_insts {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

if {[cell_record] ne $cells_before} {
    error "metal eco: a cell was added, moved, resized or removed"
}

# Route what changed, on the change's layers
# A base net that reaches above the change's layers and only gains a load
# keeps its wiring and takes a branch
set rerouted 0
set branched 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {$name in [dict get $patch keep_wire]} {
        incr branched
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "metal eco: $moved_bits METAL bits moved, [llength [dict get $patch spares]] spares joined, $rerouted nets routed again on $metal_eco_layers, $branched keep their wiring"

set_net_routing -layers $metal_eco_layers [lmap name [dict keys $touched] {
    expr {$name in [dict get $patch keep_wire] ? [continue] : $name}
}]
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc $reports/9_metal.drc.rpt
global_connect

set changed_nets [lsort [dict keys $touched]]
set handle [open $reports/9_metal.nets.txt w]
puts $handle [join $changed_nets \n]
close $handle
