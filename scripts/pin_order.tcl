# -----------------------------------------------------------------------------
# pin_order.tcl : pin sides and offsets from the routed DEF
# -----------------------------------------------------------------------------

# Run from the repository root:
#   DEF_IN=build/txcal/7_eco.def CSV_OUT=build/txcal/views/pins.csv \
#       openroad -exit scripts/pin_order.tcl

foreach name {DEF_IN CSV_OUT} {
    if {![info exists ::env($name)]} {
        puts "pin_order: $name is not set"
        exit 1
    }
}
if {![file exists $::env(DEF_IN)]} {
    puts "pin_order: no DEF $::env(DEF_IN)"
    exit 1
}

# =============================================================================
# Views
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $sram_ref/lef/RM_IHPSG13_*_c2_bm_bist.lef] {
    read_lef $lef
}
read_def $::env(DEF_IN)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

# =============================================================================
# Side and offset of each signal pin
# =============================================================================

# A pin belongs to the die edge nearest its shape. The offset is the shape's
# centre, counted from the south end of a vertical edge or the west end of a
# horizontal one.
set rank {south 0 east 1 north 2 west 3}
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$term getBPins]
    if {[llength $pins] == 0} {
        puts "pin_order: [$term getName] has no shape"
        exit 1
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set gaps [list \
        [expr {$y - [$die yMin]}] south \
        [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west \
        [expr {[$die xMax] - $x}] east]
    set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    if {$side in {south north}} {
        set offset [expr {($x - [$die xMin]) / double($dbu)}]
    } else {
        set offset [expr {($y - [$die yMin]) / double($dbu)}]
    }
    lappend rows [list [dict get $rank $side] [$term getName] $side \
        [[$box getTechLayer] getName] $offset]
}

# =============================================================================
# Table
# =============================================================================

# South, east, north, then west, each in order along its edge
set rows [lsort -integer -index 0 [lsort -real -index 4 $rows]]

set file [open $::env(CSV_OUT) w]
puts $file "name,side,layer,offset_um"
foreach row $rows {
    lassign $row rank name side layer offset
    puts $file [format "%s,%s,%s,%.3f" $name $side $layer $offset]
}
close $file
puts "pin_order: [llength $rows] pins in $::env(CSV_OUT)"
