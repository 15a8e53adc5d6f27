# -----------------------------------------------------------------------------
# utilization.tcl : core utilization and aspect ratio of a layout
# -----------------------------------------------------------------------------

set database $::env(DATABASE)
set stage    [file rootname [file tail $database]]

set target_pct       52.0
set tolerance_pct    1.0
set target_aspect    1.5
set aspect_tolerance 0.01

# =============================================================================
# Views
# =============================================================================

if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro {
        RM_IHPSG13_2P_512x32_c2_bm_bist
        RM_IHPSG13_2P_256x32_c2_bm_bist
        RM_IHPSG13_1P_256x32_c2_bm_bist
        RM_IHPSG13_1P_256x64_c2_bm_bist
    } {
        read_lef $sram_ref/lef/$macro.lef
    }
    read_def $database
}

# =============================================================================
# Areas
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    puts "utilization: $database has no core area"
    exit 1
}

# Fill, decap and tap cells only take up free rows, so they are left out.
set cell_area  0.0
set macro_area 0.0
set macros     0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}
              || [regexp {_(fill|decap)_} [$master getName]]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set die_aspect  [expr {double([$die dx]) / [$die dy]}]

# =============================================================================
# Report
# =============================================================================

puts [format "%-16s %s"      stage $stage]
puts [format "%-16s %.0f x %.0f um" core [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "%-16s %.0f x %.0f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "%-16s %.0f um2" core_area $core_area]
puts [format "%-16s %.0f um2 (%d cells)" cell_area $cell_area $cells]
puts [format "%-16s %.0f um2 (%d macros)" macro_area $macro_area $macros]
puts ""
puts [format "FIGURE utilization_%s_pct %.2f" $stage $utilization]
puts [format "FIGURE core_aspect_ratio %.3f" $core_aspect]
puts [format "FIGURE die_aspect_ratio %.3f" $die_aspect]

set failures {}
if {$cells == 0 || $macros == 0} {
    lappend failures "no cells or no macros in $database"
}
if {abs($core_aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
    lappend failures [format "core aspect ratio %.3f, target %.1f" $core_aspect $target_aspect]
}
if {abs($die_aspect - $target_aspect) > $aspect_tolerance * $target_aspect} {
    lappend failures [format "die aspect ratio %.3f, target %.1f" $die_aspect $target_aspect]
}

# The target binds the floorplan. Later stages add buffers and the clock
# tree, so their utilization is reported only.
if {$stage eq "1_floorplan"} {
    if {abs($utilization - $target_pct) > $tolerance_pct} {
        lappend failures [format "utilization %.2f%%, target %.0f%% within %.0f point" \
            $utilization $target_pct $tolerance_pct]
    }
} else {
    puts "utilization: $stage reported against the floorplan target only"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "utilization: MISS $failure"
    }
    exit 1
}
puts "utilization: $stage met"
exit 0
