# -----------------------------------------------------------------------------
# port_figures.tcl : port timing of the block or a model
# -----------------------------------------------------------------------------

set role    $::env(ROLE)
set corner  $::env(CORNER)
set figures $::env(FIGURES)
set arcs    [expr {[info exists ::env(ARCS)] && $::env(ARCS)}]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}
set clock_ports {clk_wb clk_nb hclk scan_clk}

array set cell_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m40C
}
array set sram_corner {
    slow  slow_1p08V_125C
    fast  fast_1p32V_m55C
}

# Paths whose slack is within this of the worst of a port are all measured,
# because the reconvergence credit differs from register to register and
# the worst slack need not be the worst arc.
set crpr_spread 0.3

# =============================================================================
# Block: routed database, parasitics and constraints
# =============================================================================

if {$role eq "block"} {
    set sdc $::env(SDC)
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $sram_macros {
        read_lef $sram_ref/lef/$macro.lef
    }
    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    foreach macro $sram_macros {
        read_liberty $sram_ref/lib/${macro}_$sram_corner($corner).lib
    }
    read_def $::env(DEF)
    read_spef $::env(SPEF)

    if {$::env(SDC_KIND) eq "block"} {
        set ::clock_tree_built 1
        set ::constraints [file dirname $sdc]
        read_sdc $sdc
        set_propagated_clock [all_clocks]
    } else {
        # A flat file must read without a message and bring no helper along
        set file [open $sdc]
        set problems [regexp -all -inline -line {^\s*source\s.*$} [read $file]]
        close $file
        tee -variable messages -quiet [list read_sdc $sdc]
        lappend problems {*}[regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $messages]
        foreach name {at_mean_arrival mean_clock_arrival} {
            if {[info commands $name] ne ""} {
                lappend problems "$name is defined after reading [file tail $sdc]"
            }
        }
        if {[llength $problems]} {
            puts [join $problems \n]
            error "port figures: [file tail $sdc] does not read alone"
        }
    }
}

# =============================================================================
# Model: one timing model in a wrapper
# =============================================================================

if {$role eq "model"} {
    set wrapper $::env(WRAPPER)
    set ports {}
    set file [open $::env(NETLIST)]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
            lappend ports [list $direction $range $name]
        } elseif {[regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $file
    if {[llength $ports] == 0} {
        error "port figures: no ports in $::env(NETLIST)"
    }
    set names [lmap port $ports {lindex $port 2}]
    set file [open $wrapper w]
    puts $file "module txcal_wrap ([join $names {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $file "  $direction $range$name;"
    }
    puts $file "  txcal u_txcal ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $file "endmodule"
    close $file

    read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
    with_output_to_variable messages [list read_liberty $::env(MODEL)]
    if {[regexp -line {^(Warning|Error).*$} $messages problem]} {
        puts $messages
        error "port figures: the model does not read cleanly: $problem"
    }
    read_verilog $wrapper
    link_design txcal_wrap
}

set data_ports {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_ports [get_full_name $port]
    }
}
set output_ports [lmap port [all_outputs] {get_full_name $port}]

# The wrapper has the block's drivers, loads and derates, and clocks that the
# top level propagates, so that the model's own insertion enters every arc.
# The model's delays are nominal and its checks already derated, so the
# derates are set here as the top level sets them. Periods do not enter the
# figures taken here.
if {$role eq "model"} {
    foreach clock $clock_ports {
        create_clock -name $clock -period 20.0 [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $data_ports]
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports $clock_ports]
    set_load 0.010 [all_outputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late  1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late  1.05 -net_delay
    foreach clock $clock_ports {
        set_input_delay  0.0 -clock $clock -add_delay [get_ports $data_ports]
        set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
    }
}

# =============================================================================
# Helpers
# =============================================================================

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

# The rate mux's core clocks are generated at its output and count from
# their master's pin.
proc port_clock {clock} {
    return [regsub {_core$} $clock {}]
}

proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
}

proc keep {key value extreme} {
    upvar #0 figure figure
    if {![info exists figure($key)] || [tcl::mathfunc::$extreme $value $figure($key)] == $value} {
        set figure($key) $value
    }
}

# Rising arrival {early late} of every register that a constraint file takes
# as a port budget's reference, by clock
proc reference_arrivals {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set found {}
    foreach {- clock pin} [regexp -all -inline -line -- \
        {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {[dict exists $found $clock $pin]} {
            continue
        }
        with_output_to_variable arrival [list report_arrival -digits 4 [get_pins $pin]]
        set pattern [string map [list CLOCK $clock] {^\(CLOCK \^\) r (\S+):(\S+) }]
        if {![regexp -line $pattern $arrival -> early late]} {
            error "port figures: no arrival of $clock at $pin"
        }
        dict set found $clock $pin [list $early $late]
    }
    return $found
}

proc slack_of {object side} {
    set slack [get_property $object slack_$side]
    return [expr {abs($slack) > 1e20 ? "none" : [format %.4f $slack]}]
}

# Tree tables of one clock pin in a model's text for a rising port edge, as
# {sink_edge type {template value...}}: a positive-unate table's rise and a
# negative-unate table's fall
proc liberty_trees {text clock} {
    set found {}
    set at [string first "pin(\"$clock\")" $text]
    if {$at < 0} {
        error "port figures: no pin $clock in the model"
    }
    set pin [group_body $text $at]
    set at 0
    while {[set at [string first "timing()" $pin $at]] >= 0} {
        set timing [group_body $pin $at]
        incr at [string length $timing]
        if {![regexp {timing_type : (min_clock_tree_path|max_clock_tree_path);} $timing -> type]} {
            continue
        }
        if {![regexp {timing_sense : (\w+);} $timing -> sense]} {
            error "port figures: $clock $type has no timing sense"
        }
        switch -- $sense {
            positive_unate { set edge rise; set table cell_rise }
            negative_unate { set edge fall; set table cell_fall }
            default { error "port figures: $clock $type is $sense" }
        }
        set pattern [string map [list TABLE $table] {TABLE\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $timing -> name values]} {
            error "port figures: $clock $type has no $table table"
        }
        lappend found $edge $type [concat $name [lmap value [split $values ,] {string trim $value}]]
    }
    if {[llength $found] == 0} {
        error "port figures: no tree tables at $clock"
    }
    return $found
}

# Text inside the braces of the group that starts at an index
proc group_body {text at} {
    set open [string first "\{" $text $at]
    set depth 0
    for {set i $open} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            "\{" { incr depth }
            "\}" {
                if {[incr depth -1] == 0} {
                    return [string range $text [expr {$open + 1}] [expr {$i - 1}]]
                }
            }
        }
    }
    error "port figures: unbalanced group at $at"
}

# Linear lookup in a one-dimensional table, extrapolated at its ends
proc lookup {indices values x} {
    if {[llength $indices] != [llength $values] || [llength $indices] < 2} {
        error "port figures: table of [llength $values] values on [llength $indices] indices"
    }
    foreach number [concat $indices $values] {
        if {![string is double -strict $number]} {
            error "port figures: $number in a table is no number"
        }
    }
    set last [expr {[llength $indices] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $indices [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $indices $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Every path end near the worst slack of a port, set_max_delay ends aside
proc port_paths {direction port side} {
    set worst [lmap path_end [find_timing_paths $direction $port -path_delay $side] {ns [$path_end slack]}]
    if {[llength $worst] == 0} {
        return {}
    }
    set limit [expr {[tcl::mathfunc::min {*}$worst] + $::crpr_spread}]
    set ends {}
    foreach path_end [find_timing_paths $direction $port -path_delay $side \
                          -group_path_count 1000 -endpoint_path_count 4 \
                          -unique_paths_to_endpoint -slack_max $limit] {
        if {![$path_end is_unconstrained] && ![$path_end is_path_delay]} {
            lappend ends $path_end
        }
    }
    return $ends
}

# =============================================================================
# Worst slack, overall and at every port
# =============================================================================

set out [open $figures w]
if {$role eq "block"} {
    puts $out [format "worst setup %.4f" [worst_slack -max]]
    puts $out [format "worst hold %.4f" [worst_slack -min]]

    # The block's files choose their reference registers at each corner,
    # and a flat file keeps those of the corner it was written at. The
    # arrivals of both sets tell how far port slacks may move between them.
    if {$::env(SDC_KIND) eq "block" && [info exists ::env(FLAT_SDC)]} {
        set written [file rootname $figures].sdc
        write_sdc -no_timestamp -digits 4 $written
        foreach {kind file} [list block $written flat $::env(FLAT_SDC)] {
            dict for {clock pins} [reference_arrivals $file] {
                dict for {pin arrival} $pins {
                    puts $out "reference $kind $clock $pin [join $arrival]"
                }
            }
        }
    }
    foreach port $data_ports {
        puts $out "port $port input"
    }
    foreach port $output_ports {
        puts $out "port $port output"
    }
    foreach port [concat $data_ports $output_ports] {
        puts $out "slack setup $port [slack_of [get_ports $port] max]"
        puts $out "slack hold $port [slack_of [get_ports $port] min]"
    }
}

# =============================================================================
# Setup and hold at the inputs
# =============================================================================

# Both are taken from the clock's edge at its port, before the driver:
# setup = data delay + setup time - capture latency (early), and
# hold = capture latency (late) + hold time - data delay.
if {$arcs} {
    foreach port $data_ports {
        foreach {side name} {max setup min hold} {
            foreach path_end [port_paths -from [get_ports $port] $side] {
                if {[$path_end is_output_delay]} {
                    continue
                }
                set start   [get_property [lindex [get_property $path_end points] 0] arrival]
                set delay   [expr {[ns [$path_end data_arrival_time]] - $start}]
                set latency [ns [$path_end target_clk_delay]]
                set margin  [ns [$path_end margin]]
                set edge    [$path_end target_clk_edge]
                set key     "$name $port [port_clock [get_name [$edge clock]]] [edge_name [$edge transition]]"
                if {$name eq "setup"} {
                    keep $key [expr {$delay + $margin - $latency}] max
                } else {
                    keep $key [expr {$latency + $margin - $delay}] max
                }
            }
        }
    }

# =============================================================================
# Clock to output
# =============================================================================

    foreach port $output_ports {
        foreach {side name extreme} {max output_max max min output_min min} {
            foreach path_end [port_paths -to [get_ports $port] $side] {
                if {[[get_property $path_end startpoint] is_top_level_port]} {
                    continue
                }
                if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$path_end path] tag] -> clock mark]} {
                    error "port figures: no launching clock in the path to $port"
                }
                set edge_time [ns [[sta::find_clock $clock] time [edge_name $mark]]]
                set key "$name $port [port_clock $clock] [edge_name $mark]"
                keep $key [expr {[ns [$path_end data_arrival_time]] - $edge_time}] $extreme
            }
        }
    }

# =============================================================================
# Clock insertion
# =============================================================================

    # Insertion counts from a rising edge at the port to every sink, by the
    # edge that reaches the sink: registers, lockup latches, SRAM clock pins.
    if {$role eq "block"} {
        set sinks [all_registers -clock_pins]
        foreach inst [get_cells *] {
            if {![get_property $inst is_memory]} {
                continue
            }
            foreach lib_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $inst]] {
                if {[get_property $lib_pin is_register_clock]} {
                    lappend sinks [get_pins [get_full_name $inst]/[get_name $lib_pin]]
                }
            }
        }
        foreach pin $sinks {
            with_output_to_variable text [list report_arrival -digits 4 $pin]
            foreach {- clock rise_early rise_late fall_early fall_late} \
                [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
                foreach {edge early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
                    if {$early ne "---" && $late ne "---"} {
                        keep "insertion_min [port_clock $clock] $edge" $early min
                        keep "insertion_max [port_clock $clock] $edge" $late max
                    }
                }
            }
        }
    } else {
        # The timer leaves out the model's negative-unate tree tables, so
        # every tree table is read from the file and looked up at the pin's
        # rising slew, behind the driver's arrival.
        set file [open $::env(MODEL)]
        set text [read $file]
        close $file
        foreach {- name - indices} [regexp -all -inline \
            {lu_table_template\((\w+)\)\s*\{\s*variable_1 : (\w+);\s*index_1\("([^"]*)"\);\s*\}} $text] {
            set template($name) [lmap index [split $indices ,] {string trim $index}]
        }
        # A clock that the mode stops has no tree tables: the sample clocks
        # and hclk in shift, scan_clk in the functional modes.
        set tree_clocks {}
        foreach clock $clock_ports {
            if {[catch {liberty_trees $text $clock} message]} {
                if {![string match "port figures: no tree tables at *" $message]} {
                    error $message
                }
                continue
            }
            lappend tree_clocks $clock
        }
        if {[llength $tree_clocks] == 0} {
            error "port figures: no clock tree tables in the model"
        }
        foreach clock $tree_clocks {
            set pin [get_pins u_txcal/$clock]
            set slew [ns [[lindex [$pin vertices] 0] slew rise max]]
            with_output_to_variable arrival [list report_arrival -digits 4 $pin]
            set pattern [string map [list CLOCK $clock] {^\(CLOCK \^\) r (\S+):(\S+) }]
            if {![regexp -line $pattern $arrival -> early late]} {
                error "port figures: no arrival at $clock"
            }
            foreach {edge type values} [liberty_trees $text $clock] {
                if {![info exists template([lindex $values 0])]} {
                    error "port figures: $clock $type uses an unread template [lindex $values 0]"
                }
                set delay [lookup $template([lindex $values 0]) [lrange $values 1 end] $slew]
                if {$type eq "min_clock_tree_path"} {
                    keep "insertion_min $clock $edge" [expr {$early + $delay}] min
                } else {
                    keep "insertion_max $clock $edge" [expr {$late + $delay}] max
                }
            }
        }
    }

    foreach key [lsort [array names figure]] {
        puts $out [format "%s %.4f" $key $figure($key)]
    }
}
close $out
puts "port figures: $role, $corner, [file tail $figures]"
