# -----------------------------------------------------------------------------
# 8_views.tcl : abstract, timing models and parasitics for hand-off
# -----------------------------------------------------------------------------

set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/txcal/setup.tcl

set views $build/views
file mkdir $views

# =============================================================================
# Abstract
# =============================================================================

read_stage 6_finish
write_abstract_lef -bloat_occupied_layers $views/txcal.lef

# =============================================================================
# Timing models and parasitics
# =============================================================================

# Each mode and corner gets a session of its own, since a mode file creates
# its clocks afresh. The first session of each corner also writes its SPEF.
set modes {wideband narrowband}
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
    error "views: $failed of [llength $checked] views failed the OpenROAD check"
}
