# -----------------------------------------------------------------------------
# 6_finish.tcl : fill, final checks and GDS
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

read_stage 5_route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 6_finish
write_verilog $build/6_finish.v
write_sdc $build/6_finish.sdc

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_finish.spef
report_stage 6_finish
report_modes 6_finish

# =============================================================================
# GDS
# =============================================================================

# KLayout reads the DEF with the kit's LEFs; a run-time copy of the platform's
# technology file names them by full path, since its own paths count from
# the DEF's folder.
set gds_dir $build/gds
file mkdir $gds_dir
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach macro $sram_macros {
    lappend lef_files $sram_ref/lef/$macro.lef
    lappend gds_files $sram_ref/gds/$macro.gds
}
set technology [open $platform/sg13g2.lyt]
set text [read $technology]
close $technology
regsub {<map-file>[^<]*</map-file>} $text "<map-file>$platform/sg13g2.map</map-file>" text
regsub {<lef-files>[^<]*</lef-files>} $text \
    "<lef-files>[join $lef_files {</lef-files><lef-files>}]</lef-files>" text
set technology [open $gds_dir/sg13g2.lyt w]
puts $technology $text
close $technology

# The SRAM layouts hold bit-cell frames with no shapes of their own
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_[12]P_BITKIT_16x2_.*}

exec klayout -zz \
    -rd design_name=txcal \
    -rd in_def=[file normalize $build/6_finish.def] \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd layer_map= \
    -rd out_file=[file normalize $build/6_finish.gds] \
    -rd tech_file=$gds_dir/sg13g2.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py > $reports/6_finish.gds.log 2>@1
