# -----------------------------------------------------------------------------
# floorplan.tcl : txcal outline, macro rows, pins and clock corner
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

# =============================================================================
# Outline
# =============================================================================

# The core is sized from the scan netlist, which is the synthesized netlist
# with every register replaced by its scan twin:
#   core area   = (cell area + scan area + macro area) / utilization
#   core height = sqrt(core area / aspect ratio), up to whole rows
#   core width  = aspect ratio * core height, to the nearest site
# where scan area is the sum over registers of (twin area - register area).

set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[info exists scan_twin($name)]} {
        set twin [[ord::get_db] findMaster $scan_twin($name)]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}

set core_area   [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]

foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width  [expr {[$site_master getWidth] / double($dbu)}]
set row_height  [expr {[$site_master getHeight] / double($dbu)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {round($aspect_ratio * $core_height / $site_width) * $site_width}]
puts [format "outline: the netlist alone would give core %.2f x %.2f um" $core_width $core_height]

# The outline was fixed at RTL freeze from the nine-tap netlist, so later
# growth shows as utilization instead of a larger die.
lassign $frozen_core core_width core_height

# The die keeps the core's ratio. The margin north and south is whole rows,
# and the margin east and west the whole sites that bring the die nearest to
# 1.5:1.
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set margin_x    [expr {round(($aspect_ratio * $die_height - $core_width) / 2 / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $margin_x}]
if {abs($die_width - $aspect_ratio * $die_height) > $site_width} {
    error "floorplan: die $die_width x $die_height um is more than one site from $aspect_ratio:1"
}
puts [format "outline: die %.2f x %.2f um (%.4f:1), margins %.2f and %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $margin_x $margin_y]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts [format "outline: cells %.0f + scan %.0f + macros %.0f um2 in the frozen core %.2f x %.2f um (%.1f%%)" \
    $cell_area $scan_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]

# =============================================================================
# Macro rows
# =============================================================================

set core_west  $margin_x
set core_south $margin_y
set core_east  [expr {$margin_x + $core_width}]
set core_north [expr {$margin_y + $core_height}]

proc find_sram {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]
            && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAM instances match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc sram_width {pattern} {
    return [expr {[[[find_sram $pattern] getMaster] getWidth] / double($::dbu)}]
}

proc sram_height {pattern} {
    return [expr {[[[find_sram $pattern] getMaster] getHeight] / double($::dbu)}]
}

# Lower left corner of the outline in microns, snapped to the rows away from
# the neighbour that the position was measured from
proc place_sram {pattern x y orient {snap_x snap_down} {snap_y snap_down}} {
    set inst [find_sram $pattern]
    set x [$snap_x $x $::core_west $::site_width]
    set y [$snap_y $y $::core_south $::row_height]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {[um $x] - [$box xMin]}] [expr {[um $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    return $inst
}

# South row, flush with the east edge, pins north onto the FFT street
set cap_width  [sram_width *u_cap1*]
set cap_height [sram_height *u_cap1*]
set cap1 [place_sram *u_cap1* [expr {$core_east - $cap_width}] $core_south MX]
set cap1_west [expr {[[$cap1 getBBox] xMin] / double($dbu)}]
place_sram *u_cap0* [expr {$cap1_west - $macro_channel - $cap_width}] $core_south MX

# Twiddles at the street's west end, north of the clock corner, pins north
set twiddle_y [expr {$core_south + $cap_height + $macro_channel}]
place_sram *u_twiddle* [expr {$core_west + $clock_corner + $macro_halo}] $twiddle_y MX snap_up snap_up

# Middle row east of the macro-free west channel, pins south onto the street
set bank_width [sram_width *u_bank1*]
set bank_y     [expr {$core_south + $cap_height + $street_height}]
set bank1 [place_sram *u_bank1* [expr {$core_east - $bank_width}] $bank_y R0]
set bank1_west [expr {[[$bank1 getBBox] xMin] / double($dbu)}]
place_sram *u_bank0* [expr {$bank1_west - $bank_channel - $bank_width}] $bank_y R0

# North row from the west edge, pins south onto the live-path band
set log [place_sram *u_log* $core_west [expr {$core_north - [sram_height *u_log*]}] R0]
set log_east [expr {[[$log getBBox] xMax] / double($dbu)}]
place_sram *u_acc* [expr {$log_east + $macro_channel}] \
    [expr {$core_north - [sram_height *u_acc*]}] R0 snap_up

# Halos: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Floorplan rules
# =============================================================================

# A row is a set of macros whose outlines share some height; its width
# counts its macros with their halos
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    }
}
set rows {}
foreach box [lsort -integer -index 0 $boxes] {
    set last [lindex $rows end]
    if {[llength $last] > 0 && [lindex $box 0] < [lindex $last 0]} {
        lset rows end 0 [expr {max([lindex $last 0], [lindex $box 1])}]
        lset rows end 1 [concat [lindex $last 1] [list [lrange $box 2 3]]]
    } else {
        lappend rows [list [lindex $box 1] [list [lrange $box 2 3]]]
    }
}

set widest 0.0
foreach row $rows {
    set spans [lsort -integer -index 0 [lindex $row 1]]
    set width [expr {([lindex $spans end 1] - [lindex $spans 0 0]) / double($dbu) + 2 * $macro_halo}]
    set widest [expr {max($widest, $width)}]
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set gap [expr {([lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]) / double($dbu)}]
        if {$gap < $macro_channel - 0.5} {
            error "floorplan: channel of $gap um between macros of one row"
        }
    }
}
set row_limit [expr {0.98 * $core_width}]
puts [format "widest macro row with halos %.2f um, limit %.2f um" $widest $row_limit]
if {$widest > $row_limit} {
    error "floorplan: widest macro row is within 2% of the core width"
}

set bank0_west [expr {[[[find_sram *u_bank0*] getBBox] xMin] / double($dbu) - $core_west}]
set ahb_room   [expr {$core_east - [[[find_sram *u_acc*] getBBox] xMax] / double($dbu) - $macro_halo}]
puts [format "west channel %.1f um, AHB room at the northeast %.1f um" $bank0_west $ahb_room]

# =============================================================================
# Clock corner
# =============================================================================

# The rate mux, its test muxes and synchronizers stay in the southwest corner,
# so both sample clocks enter the tree from one place. The gates of the live
# and calibration parts sit beside the mux output, so that the trees behind
# them start at the root rather than where the placer would pull them, among
# their registers.
set corner_cells {}
set root_gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *u_clock_mux* $name]} {
        lappend corner_cells $inst
    } elseif {$name in {u_live_gate.u_icg u_cal_gate.u_icg}} {
        lappend corner_cells $inst
        incr root_gates
    }
}
if {[llength $corner_cells] == 0} {
    error "floorplan: no cells of u_clock_mux found"
}
if {$root_gates != 2} {
    error "floorplan: $root_gates of the 2 root clock gates found"
}
set region [odb::dbRegion_create $block clock_corner]
odb::dbBox_create $region [um $core_west] [um $core_south] \
    [um [expr {$core_west + $clock_corner}]] [um [expr {$core_south + $clock_corner}]]
foreach inst $corner_cells {
    $region addInst $inst
}
puts "clock corner: [llength $corner_cells] cells"

# =============================================================================
# Pins
# =============================================================================

proc ports_matching {args} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {[llength $names] == 0} {
        error "floorplan: no ports match $args"
    }
    return $names
}

proc sram_box {pattern} {
    set box [[find_sram $pattern] getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
                 [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set cap_top    [lindex [sram_box *u_cap1*] 3]
set bank_south [lindex [sram_box *u_bank1*] 1]
set bank_north [lindex [sram_box *u_bank1*] 3]
set acc_east   [lindex [sram_box *u_acc*] 2]
set cap_west   [lindex [sram_box *u_cap0*] 0]

# East pins stay clear of the macros that sit flush with the east edge
set modem_span    [list [expr {0.35 * $die_height}] [expr {0.65 * $die_height}]]
set feedback_span [list [expr {$cap_top + $macro_halo}] [expr {$bank_south - $macro_halo}]]
set transmit_span [list [expr {max($bank_north + $macro_halo, 0.5 * $die_height)}] \
                        [expr {$core_north - $macro_halo}]]
set fabric_span   [list [expr {$acc_east + $macro_halo}] $core_east]
set clock_span    [list $core_west [expr {$core_west + $clock_corner}]]
set scan_span     [list [expr {$core_west + $clock_corner}] [expr {$cap_west - $macro_halo}]]

set_io_pin_constraint -pin_names [ports_matching mod_*] -region left:[join $modem_span -]
set_io_pin_constraint -pin_names [ports_matching fb_*] -region right:[join $feedback_span -]
set_io_pin_constraint -pin_names [ports_matching tx_*] -region right:[join $transmit_span -]
set_io_pin_constraint -pin_names [ports_matching ahb_* hclk hresetn] -region top:[join $fabric_span -]
set_io_pin_constraint -pin_names [ports_matching clk_wb clk_nb rate_nb core_rst_n] \
    -region bottom:[join $clock_span -]
set_io_pin_constraint -pin_names [ports_matching scan_*] -region bottom:[join $scan_span -]

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 5 -min_distance 2 \
    -min_distance_in_tracks
