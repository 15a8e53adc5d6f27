# -----------------------------------------------------------------------------
# power_cases.tcl : power of one use case at the typical corner
# -----------------------------------------------------------------------------

set case_name $::env(CASE)
set mode      $::env(MODE)
set case_dir  $::env(CASE_DIR)
set lib_dir   $::env(LIB_DIR)
set root_dir  [file dirname [file dirname [file normalize [info script]]]]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# =============================================================================
# Views, typical corner
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# Returns the index just past the group whose opening brace is at start.
proc group_end {text start} {
    set depth 0
    set length [string length $text]
    for {set i $start} {$i < $length} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [expr {$i + 1}] } }
        }
    }
    error "unbalanced group from character $start"
}

# The power engine only applies an annotated activity at a pin that its walk
# of the timing graph reaches, and the walk does not cross clock-to-output
# arcs. An SRAM's read data would keep no activity, so the SRAMs are read from
# a copy of their Liberty without the timing groups of the DOUT buses, which
# makes those pins roots of the graph. Delays are not used here.
proc write_power_view {source target} {
    set file [open $source]
    set text [read $file]
    close $file
    set result ""
    set position 0
    while {[regexp -indices -start $position {bus\s*\(\s*[AB]_DOUT\s*\)\s*\{} $text bus]} {
        set bus_end [group_end $text [lindex $bus 1]]
        append result [string range $text $position [lindex $bus 1]]
        set inside [expr {[lindex $bus 1] + 1}]
        while {[regexp -indices -start $inside {timing\s*\(\s*\)\s*\{} $text timing]
               && [lindex $timing 0] < $bus_end} {
            append result [string range $text $inside [expr {[lindex $timing 0] - 1}]]
            set inside [group_end $text [lindex $timing 1]]
        }
        append result [string range $text $inside [expr {$bus_end - 1}]]
        set position $bus_end
    }
    append result [string range $text $position end]
    set file [open $target w]
    puts -nonewline $file $result
    close $file
}

# cells, then the SRAMs' power views
file mkdir $lib_dir
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_macros {
    set view $lib_dir/${macro}_typ_1p20V_25C.lib
    write_power_view $sram_ref/lib/${macro}_typ_1p20V_25C.lib $view
    read_liberty $view
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_ref/lef/$macro.lef
}
read_def $::env(DEF_IN)

# =============================================================================
# Constraints and parasitics
# =============================================================================

set ::clock_tree_built 1
set constraints $root_dir/constraints
read_sdc $constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

# =============================================================================
# Activity
# =============================================================================

# The simulator writes one entry for each net of the flat netlist, and the
# power engine takes SAIF entries as pins of their instance. Each net's
# entry is copied to every pin on it, with names matched once escapes are
# dropped (the simulator escapes the dots of the flat names).
set file [open $case_dir/activity.saif]
set header ""
while {[gets $file line] >= 0} {
    if {[regexp {^\((\S+)((?: \((?:T0|T1|TX|TZ|TC|IG) \d+\))+)\)$} $line -> name states]} {
        set net_activity([string map {\\ {}} $name]) [string trim $states]
    } elseif {[regexp {^\((TIMESCALE|DURATION) } $line]} {
        append header $line\n
    }
}
close $file
array set time_unit {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
if {[array size net_activity] == 0
    || ![regexp {DURATION (\d+)} $header -> duration]
    || ![regexp {TIMESCALE (\d+) ?(\w+)} $header -> multiplier unit]} {
    puts "power: no net activity in $case_dir/activity.saif"
    exit 1
}
set window_s [expr {$duration * $multiplier * $time_unit($unit)}]

set block [[[ord::get_db] getChip] getBlock]

# The SAIF reader splits names at a slash, so a hierarchical netlist cannot be
# annotated this way.
foreach inst [$block getInsts] {
    if {[string first / [$inst getName]] >= 0} {
        puts "power: instance [$inst getName] has a slash in its name"
        exit 1
    }
}

# nets the simulation did not see
set missing_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![info exists net_activity([string map {\\ {}} [$net getName]])]} {
        lappend missing_nets [$net getName]
    }
}

# register pins other than the clock
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_pin $pin] getName] 1
}
set register_data_pins {}
foreach cell [all_registers -cells] {
    if {[get_property $cell is_memory]} continue
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
        set name [$iterm getName]
        if {![dict exists $clock_pins $name]} {
            dict set register_data_pins $name 1
        }
    }
}

# Writes the pin activity file, in which the pins of quiet keep their duty and
# lose their toggles, and returns the number of pins written.
proc write_pin_activity {target quiet} {
    global block header net_activity
    set file [open $target w]
    puts $file "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n(DIVIDER / )"
    puts -nonewline $file $header
    puts $file "(INSTANCE txcal\n(NET"
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set key [string map {\\ {}} [$net getName]]
        if {[info exists net_activity($key)]} {
            puts $file "([$bterm getName] $net_activity($key))"
            incr count
        }
    }
    puts $file ")"
    foreach inst [$block getInsts] {
        set entries {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set key [string map {\\ {}} [$net getName]]
            if {![info exists net_activity($key)]} continue
            set states $net_activity($key)
            if {[dict exists $quiet [$iterm getName]]} {
                regsub {\(TC \d+\)} $states {(TC 0)} states
            }
            lappend entries "([[$iterm getMTerm] getName] $states)"
        }
        if {[llength $entries] > 0} {
            puts $file "(INSTANCE [$inst getName]\n(NET\n[join $entries \n]\n)\n)"
            incr count [llength $entries]
        }
    }
    puts $file ")\n)"
    close $file
    return $count
}

# =============================================================================
# Power
# =============================================================================

# all pins as simulated
set annotated [write_pin_activity $case_dir/pins.saif {}]
read_saif -scope txcal $case_dir/pins.saif
report_power -digits 5
report_power -format json -digits 6 > $case_dir/power.json

# A free-running clock pin takes its activity from the constraints instead of
# the simulation, so the two must agree within 1%.
set origins {}
set clock_mismatch {}
foreach pin [get_pins -hierarchical *] {
    lassign [get_property $pin activity] density duty origin
    dict incr origins $origin
    if {$origin ne "clock"} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set key [string map {\\ {}} [$net getName]]
    if {![info exists net_activity($key)] || ![regexp {\(TC (\d+)\)} $net_activity($key) -> toggles]} continue
    set simulated [expr {$toggles / $window_s}]
    if {abs($simulated - $density) > 0.01 * $density} {
        lappend clock_mismatch "[get_full_name $pin] [format %.4e $simulated] [format %.4e $density]"
    }
}

# instance table
set instances [open $case_dir/instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    puts $instances "[get_full_name $cell]\t[get_property $cell ref_name]\t[join [sta::instance_power $cell [sta::cmd_scene]] \t]"
}
close $instances

# register clock pins alone
write_pin_activity $case_dir/clock_pins.saif $register_data_pins
read_saif -scope txcal $case_dir/clock_pins.saif
report_power -format json -digits 6 > $case_dir/clock_pins.json

# annotation summary
set file [open $case_dir/annotation.txt w]
puts $file "case $case_name"
puts $file "mode $mode"
puts $file "window_s $window_s"
puts $file "nets_simulated [array size net_activity]"
puts $file "nets_missing [llength $missing_nets]"
puts $file "pins_written $annotated"
puts $file "register_data_pins [dict size $register_data_pins]"
dict for {origin count} $origins {
    puts $file "origin_$origin $count"
}
puts $file "clock_pins_off_rate [llength $clock_mismatch]"
foreach name [lrange $missing_nets 0 19] {
    puts $file "missing $name"
}
foreach entry [lrange $clock_mismatch 0 19] {
    puts $file "off_rate $entry"
}
close $file
puts "power: case $case_name, mode $mode, [dict get $origins saif] pins from the simulation"
