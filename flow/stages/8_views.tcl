# -----------------------------------------------------------------------------
# 8_views.tcl : hand-off views of the routed block and their checks
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

set views $build/views
file mkdir $views

# The final stage: the ECO round of a full layout, or a metal-only change
set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_eco"}]

# =============================================================================
# Abstract
# =============================================================================

read_stage $final
write_abstract_lef -bloat_occupied_layers $views/txcal.lef

# =============================================================================
# Scan chains
# =============================================================================

set failures {}
set ::env(SCAN_CSV) $views/scan_chains.csv
if {[catch {source $flow_lib/scan_view.tcl} result]} {
    puts "FAIL scan chains: $result"
    lappend failures "scan chains"
} else {
    puts "pass scan chains: $result"
}

# =============================================================================
# Timing models and parasitics
# =============================================================================

# Each mode and corner gets a session of its own, since a mode file creates
# its clocks afresh. The first session of each corner also writes its SPEF.
set modes {wideband narrowband shift}
set ::env(VIEWS_DIR) $views
foreach corner {slow fast} {
    foreach mode $modes {
        set ::env(CORNER) $corner
        set ::env(MODE_SDC) [file join [file dirname $sdc_flow] $mode.sdc]
        if {$mode eq [lindex $modes 0]} {
            set ::env(SPEF_OUT) $views/txcal_$corner.spef
        } else {
            unset -nocomplain ::env(SPEF_OUT)
        }
        set log $reports/8_views.${mode}_$corner.log
        if {[catch {exec [info nameofexecutable] -exit $flow_lib/write_view.tcl > $log 2>@1}]} {
            error "views: no model of $mode at the $corner corner, see $log"
        }
        puts "wrote $views/txcal_${mode}_$corner.lib"
    }
}

# =============================================================================
# Check sessions
# =============================================================================

# Sessions run side by side, at most $threads at a time, each in an
# environment that holds only the tools' paths and its own settings.
set running {}
file delete {*}[glob -nocomplain $reports/8_views.*.fig]

proc start_session {tool script log settings} {
    wait_sessions [expr {$::threads - 1}]
    set command [list env -i PATH=$::env(PATH) HOME=$::env(HOME) \
                     FLOW_HOME=$::env(FLOW_HOME) PDK_ROOT=$::env(PDK_ROOT)]
    dict for {name value} $settings {
        lappend command $name=$value
    }
    lappend command $tool -no_splash -exit $script > $log 2>@1
    lappend ::running [list $log [open |$command w]]
}

proc wait_sessions {limit} {
    while {[llength $::running] > $limit} {
        set ::running [lassign $::running session]
        lassign $session log pipe
        if {[catch {close $pipe}]} {
            puts "FAIL session: [lindex [split [string trim [exec cat $log]] \n] end], see $log"
            lappend ::failures "session [file tail $log]"
        }
    }
}

# =============================================================================
# Flat constraints
# =============================================================================

# The block's files take their port budgets from a helper of the sign-off
# install, so one flat file per mode is written with the figures in place,
# at the slow corner. Both the writing and the checks below run in OpenROAD,
# the timer of sign-off, because the router's copy of the helper counts the
# registers differently and picks other reference registers.
set all_modes {wideband narrowband shift}
foreach mode $all_modes {
    start_session openroad $flow_lib/write_constraints.tcl $reports/8_views.$mode.write.log [dict create \
        CORNER slow DEF $build/$final.def SPEF $views/txcal_slow.spef \
        MODE_SDC $views/constraints/$mode.sdc SDC_OUT $views/txcal_$mode.sdc]
}
wait_sessions 0

# =============================================================================
# Headers
# =============================================================================

# Every view that is committed names its maker in place of the tool's own
# first line, and holds no date or path, so that a rebuild is identical. The
# netlist is left as the router wrote it, since only its checksum is
# committed.
proc stamp_view {path open close description {makers flow/stages/8_views.tcl}} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub {^(/\*|#)\s*generated-by:[^\n]*\n} $text {} text
    set handle [open $path w]
    puts $handle "$open [file tail $path] : $description$close"
    puts $handle "$open Generated by [join $makers { and }] with make views$close"
    puts -nonewline $handle $text
    close $handle
}

stamp_view $views/txcal.lef # "" "abstract of the routed block"
stamp_view $views/scan_chains.csv # "" "scan chain definition"
foreach mode $all_modes {
    stamp_view $views/txcal_$mode.sdc # "" "flat constraints, $mode mode"
}
foreach corner {slow fast} {
    foreach mode $modes {
        stamp_view $views/txcal_${mode}_$corner.lib /* " */" "timing model, $mode mode, $corner corner"
    }
}

# =============================================================================
# Checks in OpenROAD
# =============================================================================

# OpenROAD must read the abstract and every model, and each must carry exactly
# the signal pins of the routed DEF, as listed in pins.csv. Each view is read
# in a session of its own, since models of one cell from several libraries
# are taken as corners of each other.
set check {
    proc view_pins {view} {
        if {[file extension $view] eq ".lef"} {
            read_lef $::env(TECH_LEF)
            read_lef $view
            set master [[ord::get_db] findMaster txcal]
            if {$master eq "NULL"} {
                error "no macro txcal"
            }
            set names {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    lappend names [$mterm getName]
                }
            }
            return $names
        }
        read_liberty $view
        set names {}
        foreach port [get_lib_pins [file rootname [file tail $view]]/txcal/*] {
            if {![$port is_bus]} {
                lappend names [get_name $port]
            }
        }
        return $names
    }

    proc check_view {view} {
        set file [open [file join [file dirname $view] pins.csv]]
        gets $file
        set expected {}
        while {[gets $file line] > 0} {
            lappend expected [lindex [split $line ,] 0]
        }
        close $file
        if {[llength $expected] == 0} {
            error "pins.csv lists no pins"
        }

        set names [view_pins $view]
        set missing [lmap name $expected {expr {$name in $names ? [continue] : $name}}]
        set extra   [lmap name $names {expr {$name in $expected ? [continue] : $name}}]
        if {[llength $missing] || [llength $extra]} {
            error "missing {[lrange $missing 0 9]} extra {[lrange $extra 0 9]}"
        }
        return "[llength $names] signal pins"
    }

    # Commands from standard input do not stop at an error, so every failure
    # is caught here and ends the session with a nonzero status.
    set view $::env(VIEW)
    if {[catch {check_view $view} result]} {
        puts "FAIL [file tail $view]: $result"
        exit 1
    }
    puts "pass [file tail $view]: $result"
    exit 0
}

set ::env(TECH_LEF) $platform/lef/sg13g2_tech.lef
set checked [list $views/txcal.lef]
foreach corner {slow fast} {
    foreach mode $modes {
        lappend checked $views/txcal_${mode}_$corner.lib
    }
}
set failed 0
foreach view $checked {
    set ::env(VIEW) $view
    set log $reports/8_views.check.[file tail $view].log
    if {[catch {exec openroad -no_splash << $check > $log 2>@1}]} {
        incr failed
    }
    puts [lindex [split [string trim [exec cat $log]] \n] end]
}
if {$failed} {
    lappend failures "$failed of [llength $checked] views in the OpenROAD check"
}

# =============================================================================
# Flat constraints against the block's own
# =============================================================================

# Each flat file is timed alone, and the block's own files on the same
# database and parasitics. At the fast corner the block's files choose their
# reference registers afresh, while the flat file keeps those of the slow
# corner, so there the slacks may differ by the gap between the two sets'
# arrivals and no more. The block's sessions also measure the ports for the
# model check.
foreach mode $all_modes {
    foreach corner {slow fast} {
        set figures $reports/8_views.${mode}_$corner
        set common [dict create ROLE block CORNER $corner DEF $build/$final.def \
                        SPEF $views/txcal_$corner.spef]
        start_session openroad $flow_lib/port_figures.tcl $figures.block.log [dict merge $common [dict create \
            SDC $views/constraints/$mode.sdc SDC_KIND block FIGURES $figures.block.fig \
            FLAT_SDC $views/txcal_$mode.sdc ARCS [expr {$mode in $modes}]]]
        start_session openroad $flow_lib/port_figures.tcl $figures.flat.log [dict merge $common [dict create \
            SDC $views/txcal_$mode.sdc SDC_KIND flat FIGURES $figures.flat.fig]]
    }
}

# =============================================================================
# Timing models against the block
# =============================================================================

# Each model is read in a wrapper with the block's ports, drivers and loads.
foreach mode $modes {
    foreach corner {slow fast} {
        set figures $reports/8_views.${mode}_$corner
        start_session sta $flow_lib/port_figures.tcl $figures.model.log [dict create \
            ROLE model CORNER $corner ARCS 1 MODEL $views/txcal_${mode}_$corner.lib \
            NETLIST $views/txcal.v WRAPPER $figures.wrapper.v FIGURES $figures.model.fig]
    }
}
wait_sessions 0

# =============================================================================
# Comparisons
# =============================================================================

set compare [file dirname $flow]/scripts/compare_views.py
set comparisons {}
foreach mode $all_modes {
    foreach corner {slow fast} {
        set figures $reports/8_views.${mode}_$corner
        lappend comparisons "constraints $mode $corner" [list constraints $figures.block.fig \
            $figures.flat.fig --label "$mode $corner"]
    }
}
lappend comparisons models [list models $reports]
foreach {name arguments} $comparisons {
    if {[catch {exec python3 $compare {*}$arguments 2>@1} output]} {
        lappend failures $name
        regsub {\n?child process exited abnormally$} $output {} output
    }
    puts $output
}

if {[llength $failures]} {
    error "views: [llength $failures] checks failed: [join $failures {; }]"
}
