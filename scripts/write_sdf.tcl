# -----------------------------------------------------------------------------
# write_sdf.tcl : SDF and clock arrivals of one corner
# -----------------------------------------------------------------------------

set corner  $::env(CORNER)
set mode    $::env(MODE)
set out_dir $::env(OUT_DIR)

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# =============================================================================
# Views
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

# The SRAMs' fast views are characterized at -55 C
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $sram_macros {
    read_liberty $sram_ref/lib/${macro}_$sram_corner.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_ref/lef/$macro.lef
}
read_def $::env(DEF_IN)
read_spef $::env(SPEF_IN)

# =============================================================================
# Mode constraints
# =============================================================================

# Case analysis set by the mode is noted, so that it can be taken back before
# the SDF is written.
set case_pins {}
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
    lappend ::case_pins $objects
    sdc_set_case_analysis $value $objects
}

set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
write_sdc -no_timestamp -digits 4 $out_dir/$corner.$mode.sdc

# =============================================================================
# Clock arrivals
# =============================================================================

# Mean arrival at the registers, as the port budgets of the constraints take
# it, with the constraints' derates in force
set sample_clock [dict get {wideband clk_wb_core narrowband clk_nb_core} $mode]
set figures [open $out_dir/$corner.$mode.figures w]
foreach clock [list $sample_clock hclk] {
    puts $figures [format "latency_ns %-12s %.4f" $clock [mean_clock_arrival $clock]]
}

# Worst clock slew at any register, clock gate or SRAM clock pin, where the
# Liberty minimum pulse widths are read
set clock_pins [all_registers -clock_pins]
foreach gate [get_cells -filter "ref_name =~ sg13g2_*lgcp*"] {
    lappend clock_pins [get_pins -of_objects $gate -filter "name == CLK"]
}
set worst_slew 0.0
foreach pin $clock_pins {
    foreach property {slew_max_rise slew_max_fall} {
        set worst_slew [expr {max($worst_slew, [get_property $pin $property])}]
    }
}
puts $figures [format "clock_slew_ns %.4f" $worst_slew]
close $figures

# =============================================================================
# SDF
# =============================================================================

# The narrowband session only measures its clock arrivals
if {$::env(SDF)} {
    # The SDF holds the corner's own delays. Derates act on paths in the
    # timer, not on the arcs written here, and the mode's constant pins must
    # not take arcs out.
    foreach objects $case_pins {
        unset_case_analysis $objects
    }
    unset_timing_derate
    write_sdf -no_timestamp -digits 4 $out_dir/$corner.timer.sdf

    # The kit's SRAM models keep their own condition on each check, on the
    # clock event alone and for the byte mask on writes only. The timer
    # writes the Liberty condition on both ends, which matches none of them,
    # so an SRAM check loses its conditions here and the model's stay.
    set input  [open $out_dir/$corner.timer.sdf]
    set output [open $out_dir/$corner.sdf w]
    set sram 0
    set rewritten 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*\(CELLTYPE "([^"]+)"} $line -> cell_type]} {
            set sram [string match RM_IHPSG13_* $cell_type]
        } elseif {$sram && [regexp {^\s*\((SETUP|HOLD) } $line]} {
            incr rewritten [expr {[regsub -all {\(COND \S+ (\((?:pos|neg)edge [^()]+\))\)} $line {\1} line] > 0}]
        }
        puts $output $line
    }
    close $input
    close $output
    puts "sdf: $corner.sdf, conditions taken off $rewritten SRAM checks"
}
