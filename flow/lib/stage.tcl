# -----------------------------------------------------------------------------
# stage.tcl : common procedures of the layout stages
# -----------------------------------------------------------------------------

# =============================================================================
# Database and timing
# =============================================================================

proc read_stage {name} {
    read_db $::build/$name.odb
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc load_constraints {} {
    read_sdc $::sdc_flow
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# =============================================================================
# Reports
# =============================================================================

proc report_stage {name} {
    set file $::reports/$name.rpt
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

    set out [open $file w]
    puts $out [format "%-24s %s"     stage $name]
    puts $out [format "%-24s %.0f"   core_area_um2 $core_area]
    puts $out [format "%-24s %.0f"   cell_area_um2 $cell_area]
    puts $out [format "%-24s %.0f"   macro_area_um2 $macro_area]
    puts $out [format "%-24s %.1f"   utilization_pct $utilization]
    puts $out [format "%-24s %d"     instances [llength [$block getInsts]]]
    puts $out [format "%-24s %.3f"   wns_setup [worst_slack -max]]
    puts $out [format "%-24s %.3f"   tns_setup [total_negative_slack -max]]
    puts $out [format "%-24s %.3f"   wns_hold [worst_slack -min]]
    close $out

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $::reports/$name.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $::reports/$name.hold.rpt
    report_design_area
    puts [exec cat $file]
}

# Worst slack of each functional mode, each in a session of its own because
# the mode files create their clocks afresh
proc report_modes {name} {
    foreach mode {wideband narrowband shift} {
        set sdc [file join [file dirname $::sdc_flow] $mode.sdc]
        if {![file exists $sdc]} {
            error "report: no constraints $sdc"
        }
        set ::env(STAGE) $name
        set ::env(MODE_SDC) $sdc
        exec [info nameofexecutable] -exit $::flow_lib/report_mode.tcl \
            > $::reports/$name.$mode.log 2>@1
        puts [exec cat $::reports/$name.$mode.rpt]
    }
}

# =============================================================================
# GDS
# =============================================================================

# KLayout reads the DEF with the kit's LEFs; a run-time copy of the platform's
# technology file names them by full path, since its own paths count from
# the DEF's folder.
proc write_gds {name} {
    set gds_dir $::build/gds
    file mkdir $gds_dir
    set lef_files [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef]
    set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
    foreach macro $::sram_macros {
        lappend lef_files $::sram_ref/lef/$macro.lef
        lappend gds_files $::sram_ref/gds/$macro.gds
    }
    set technology [open $::platform/sg13g2.lyt]
    set text [read $technology]
    close $technology
    regsub {<map-file>[^<]*</map-file>} $text "<map-file>$::platform/sg13g2.map</map-file>" text
    regsub {<lef-files>[^<]*</lef-files>} $text \
        "<lef-files>[join $lef_files {</lef-files><lef-files>}]</lef-files>" text
    set technology [open $gds_dir/sg13g2.lyt w]
    puts $technology $text
    close $technology

    # The SRAM layouts hold bit-cell frames with no shapes of their own
    set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_[12]P_BITKIT_16x2_.*}

    exec klayout -zz \
        -rd design_name=txcal \
        -rd in_def=[file normalize $::build/$name.def] \
        -rd in_files=[join $gds_files " "] \
        -rd seal_file= \
        -rd layer_map= \
        -rd out_file=[file normalize $::build/$name.gds] \
        -rd tech_file=$gds_dir/sg13g2.lyt \
        -r $::env(FLOW_HOME)/util/def2stream.py > $::reports/$name.gds.log 2>@1
}
