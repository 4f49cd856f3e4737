# Routing repair at the detailed router's markers
#
# Detailed routing can end with a marker that its last iterations keep, as
# run full_60325d1 did with one M1 spacing marker. This stage reads the
# router's markers, takes the wires off every net at a marker and off the
# signal nets of the cells within REPAIR_WINDOW um of it, routes those nets
# globally again on the stored guides, and runs the detailed router with
# the flow's arguments on the result, which routes only what has no wires.
# It keeps the repaired database only when the router ends with fewer
# markers and every net that it took wires off routed again; otherwise it
# writes the database that it read, unchanged, and says so. Either way
# REPAIR_OUT_RPT then holds the router's markers of REPAIR_OUT. One round
# runs in each session. In run full_60325d1 a second detailed_route in the
# routing session itself made 1,384 markers out of one; in a session of its
# own, on a small block, the router kept the other nets' wires and routed
# only those without. Sign-off checks the routing afresh.

set in_db $::env(RESULTS_DIR)/$::env(REPAIR_IN)
set out_db $::env(RESULTS_DIR)/$::env(REPAIR_OUT)
set before_rpt [file join $::env(REPORTS_DIR) $::env(REPAIR_IN_RPT)]
set after_rpt $::env(REPORTS_DIR)/$::env(REPAIR_OUT_RPT)
set window $::env(REPAIR_WINDOW)

# Read a router report: a list of {type layer x1 y1 x2 y2 sources}. A line
# that is not understood stops the stage.
proc read_markers {path} {
    if {![file readable $path]} {
        utl::error FLW 960 "route repair: no router report $path."
    }
    set markers {}
    set fh [open $path]
    set type ""
    set sources {}
    while {[gets $fh line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} { continue }
        if {[regexp {^violation type: (.*)$} $line -> t]} {
            set type $t
            set sources {}
        } elseif {[regexp {^srcs:(.*)$} $line -> s]} {
            set sources [string map {\\ ""} [string trim $s]]
        } elseif {[regexp {^congestion information:} $line]} {
            continue
        } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
                      $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                utl::error FLW 961 "route repair: marker without a type in $path: $line"
            }
            lappend markers [list $type $layer $x1 $y1 $x2 $y2 $sources]
            set type ""
        } else {
            utl::error FLW 962 "route repair: line not understood in $path: $line"
        }
    }
    close $fh
    return $markers
}

set markers [read_markers $before_rpt]
utl::info FLW 963 "route repair: [llength $markers] markers in [file tail $before_rpt]."
if {[llength $markers] == 0} {
    file copy -force $in_db $out_db
    file copy -force $before_rpt $after_rpt
    utl::info FLW 964 "route repair: nothing to repair, [file tail $in_db] written as [file tail $out_db]."
    exit 0
}

source $::env(SCRIPTS_DIR)/util.tcl
read_db $in_db
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_signal {net} {
    expr {[$net getSigType] ni {POWER GROUND}}
}

# The nets to route again: those the markers name, and the signal nets of
# the cells near each marker, clock nets left out
set nets [dict create]
foreach marker $markers {
    lassign $marker type layer x1 y1 x2 y2 sources
    utl::info FLW 965 "route repair: $type on $layer at ($x1, $y1) - ($x2, $y2): $sources"
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                utl::error FLW 966 "route repair: no net $name in the database."
            }
            if {[is_signal $net]} { dict set nets $name $net }
        }
    }
    set wx1 [expr {round(($x1 - $window) * $dbu)}]
    set wy1 [expr {round(($y1 - $window) * $dbu)}]
    set wx2 [expr {round(($x2 + $window) * $dbu)}]
    set wy2 [expr {round(($y2 + $window) * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![is_signal $net] || [$net getSigType] eq "CLOCK"} { continue }
            if {[$net getNonDefaultRule] ne "NULL"} { continue }
            dict set nets [$net getName] $net
        }
    }
}
utl::info FLW 967 "route repair: [dict size $nets] nets to route again: [lsort [dict keys $nets]]"

# Route them again: incremental global route on the stored guides, then the
# detailed router with the flow's arguments
global_route -start_incremental
set had_wires {}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend had_wires $name
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
detailed_route -output_drc $after_rpt.drt -output_maze $::env(RESULTS_DIR)/maze_repair.log \
    {*}$additional_args -drc_report_iter_step 5

# Judge the result by the router's own report and by the wires
set after [read_markers $after_rpt.drt]
set unrouted {}
foreach name $had_wires {
    if {[[dict get $nets $name] getWire] eq "NULL"} { lappend unrouted $name }
}
utl::info FLW 968 "route repair: [llength $after] markers after repair (from [llength $markers]), [llength $unrouted] of the [llength $had_wires] nets routed again without wires: $unrouted"
if {[llength $after] < [llength $markers] && [llength $unrouted] == 0} {
    write_db $out_db
    file rename -force $after_rpt.drt $after_rpt
    utl::info FLW 969 "route repair: repaired database written as [file tail $out_db]."
} else {
    file copy -force $in_db $out_db
    file copy -force $before_rpt $after_rpt
    utl::warn FLW 970 "route repair: no gain; [file tail $in_db] written unchanged as [file tail $out_db]."
}
