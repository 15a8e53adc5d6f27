# -----------------------------------------------------------------------------
# spares.tcl : spare groups on their grid, METAL tie pairs side by side
# -----------------------------------------------------------------------------

# Runs after global placement and before the scan stitch, so that the chains
# take the spare flip-flops at their final places. The block specification,
# section 8.4, gives the grid: group k at column k % 7 and row k / 7 of a
# 7 x 4 grid over the core, moved to the nearest row where that point falls
# on an SRAM or its halo.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

set spare_columns 7
set spare_rows    4

# Cells of each group, by index (the database keeps the netlist's escapes)
array unset spare_cells
foreach inst [$block getInsts] {
    if {[regexp {^g_spare\\?\[(\d+)\\?\]\.u_group\.} [$inst getName] -> k]} {
        lappend spare_cells($k) $inst
    }
}
if {[array size spare_cells] != $spare_columns * $spare_rows} {
    error "spares: [array size spare_cells] groups in the netlist, the grid has [expr {$spare_columns * $spare_rows}]"
}

# Twenty-one cells a group, or twenty where the RTL of a metal-only change
# has dropped the flip-flop that the change took (SPARE_FLOPS_TAKEN)
foreach k [array names spare_cells] {
    set cells [llength $spare_cells($k)]
    if {$cells < 20 || $cells > 21} {
        error "spares: group $k has $cells cells, not 20 or 21"
    }
}

# Row segments as {x0 x1 y}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box xMin] [$box xMax] [$box yMin]]
}

# The nearest point on a row to (x, y), with room for a run of the given width
proc nearest_row_point {x y width} {
    set best {}
    set best_d 0
    foreach seg $::segments {
        lassign $seg x0 x1 ry
        if {$x1 - $x0 < $width} {
            continue
        }
        set px [expr {min(max($x, $x0), $x1 - $width)}]
        set d [expr {hypot($px - $x, $ry - $y)}]
        if {$best eq {} || $d < $best_d} {
            set best [list $px $ry]
            set best_d $d
        }
    }
    return $best
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]

# Each group is laid out as three runs of cells on neighbouring rows
set moved_um 0.0
set spare_count 0
foreach k [lsort -integer [array names spare_cells]] {
    set gx [expr {[$core xMin] + (($k % $spare_columns) + 0.5) * $pitch_x}]
    set gy [expr {[$core yMin] + (($k / $spare_columns) + 0.5) * $pitch_y}]
    set cells $spare_cells($k)
    set total 0
    foreach inst $cells {
        incr total [[$inst getMaster] getWidth]
    }
    set run [expr {int(ceil($total / 3.0 / $site_width) + 4) * $site_width}]
    set spot [nearest_row_point [expr {round($gx - $run / 2)}] [expr {round($gy)}] $run]
    if {$spot eq {}} {
        error "spares: no row near group $k"
    }
    lassign $spot x0 y0
    set moved_um [expr {max($moved_um, hypot($x0 + $run / 2 - $gx, $y0 - $gy) / $dbu)}]
    set x $x0
    set line 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $run} {
            incr line
            set x $x0
        }
        set y [expr {$y0 + ($line % 2 ? 1 : -1) * (($line + 1) / 2) * $row_height}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        incr spare_count
    }
}
puts [format "spares: %d cells in %d groups, grid %.1f x %.1f um, largest move off the grid point %.1f um" \
    $spare_count [array size spare_cells] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $moved_um]

# Each METAL bit's tielo and tiehi stand side by side on a row near where
# the placer put the tielo, fixed there so that legalization keeps the pair
set pairs 0
set taken_spots {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_reg_bank\.g_metal\\?\[\d+\\?\]\.u_metal)\.u_lo$} [$inst getName] -> base]} {
        continue
    }
    set high [$block findInst $base.u_hi]
    if {$high eq "NULL"} {
        error "spares: $base has no tiehi"
    }
    set width [expr {[[$inst getMaster] getWidth] + [[$high getMaster] getWidth]}]
    lassign [$inst getLocation] x y
    set spot [nearest_row_point $x $y [expr {$width + 4 * $site_width}]]
    if {$spot eq {}} {
        error "spares: no row near $base"
    }
    lassign $spot px py
    set orient NULL
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $py && [$box xMin] <= $px && [$box xMax] >= $px + $width} {
            set orient [$row getOrient]
            set px [expr {[$box xMin] + (($px - [$box xMin]) / $site_width) * $site_width}]
        }
    }
    if {$orient eq "NULL"} {
        error "spares: no row under $base"
    }
    # Clear of the pairs placed before
    set gap [expr {2 * $site_width}]
    for {set shifted 1} {$shifted} {} {
        set shifted 0
        foreach taken $taken_spots {
            lassign $taken tx ty tw
            if {$ty == $py && $px < $tx + $tw + $gap && $tx < $px + $width + $gap} {
                set px [expr {$tx + $tw + $gap}]
                set shifted 1
            }
        }
    }
    lappend taken_spots [list $px $py $width]
    foreach cell [list $inst $high] {
        $cell setOrient $orient
        $cell setLocation $px $py
        $cell setPlacementStatus FIRM
        incr px [[$cell getMaster] getWidth]
    }
    incr pairs
}
if {$pairs != 8} {
    error "spares: $pairs METAL tie pairs, expected 8"
}
puts "spares: $pairs METAL tie pairs side by side"
