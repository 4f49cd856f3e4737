# Routing repair at the detailed router's markers
#
# Detailed routing can end with a marker that its last iterations keep, as
# runs full_60325d1 and clean_f604b20 did with one M1 spacing marker
# between two nets whose driving cells abut in a row. This stage reads the
# router's markers and, for each:
#   - moves one cell at the marker REPAIR_MOVE_SITES sites aside, where
#     only filler stands, and fills the sites again;
#   - takes the wires off every net at the marker and off the signal nets
#     of the cells within REPAIR_WINDOW um of it (clock nets aside);
#   - holds every other net: for this session it is made special, its own
#     wires are detached, and those of its shapes that lie within
#     REPAIR_HOLD um of the nets to route are copied as special wires,
#     which the router takes as fixed; its guides are set aside;
#   - runs the detailed router with the flow's arguments, which then routes
#     only the nets without wires on their stored guides;
#   - releases the held nets, puts their wires and guides back, and checks
#     that the wires near the region are shape for shape as before.
# It keeps the result only when the router ends with fewer markers and
# every net that it took wires off is routed again; otherwise it writes the
# database that it read, unchanged, and says so. REPAIR_OUT_RPT then holds
# the router's markers of REPAIR_OUT. Sign-off checks the routing afresh.
#
# Run on the routed database without holding the other nets, the router's
# first pass ripped up and routed again the whole die: 19 minutes, 1,823
# markers out of one (run clean_f604b20). With the other nets held but no
# cell moved, the marker came back at the same place in every pass.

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_signal {net} {
    expr {[$net getSigType] ni {POWER GROUND}}
}

# Move apart the cells at each marker, by REPAIR_MOVE_SITES sites to the
# right or else to the left, where only filler cells stand. Two sites
# (0.108 um) keep each pin on the same pattern of vertical tracks, so that
# the access points that the router stored still hold (REPAIR_DRT_ARGS
# gives -no_pin_access: with pin access run again, the router crashed
# writing access points of the held nets' pins).
set move_sites [expr {[info exists ::env(REPAIR_MOVE_SITES)] ? $::env(REPAIR_MOVE_SITES) : 0}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
proc insts_in {x1 y1 x2 y2} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} { continue }
        lappend found $inst
    }
    return $found
}
proc is_filler {inst} { expr {[[$inst getMaster] getType] eq "CORE_SPACER"} }
set moved {}
if {$move_sites > 0} {
    set margin [expr {round(0.05 * $dbu)}]
    foreach marker $markers {
        lassign $marker type layer x1 y1 x2 y2 sources
        set mx1 [expr {round($x1 * $dbu) - $margin}]
        set my1 [expr {round($y1 * $dbu) - $margin}]
        set mx2 [expr {round($x2 * $dbu) + $margin}]
        set my2 [expr {round($y2 * $dbu) + $margin}]
        set candidates {}
        set done 0
        foreach inst [insts_in $mx1 $my1 $mx2 $my2] {
            if {[is_filler $inst] || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} { continue }
            if {[string match TAPCELL* [[$inst getMaster] getName]]} { continue }
            # Clock tree cells and flip-flops stay where the tree put them
            set on_clock 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
            }
            if {$on_clock} { continue }
            # A cell moved for an earlier marker serves this one too
            if {[$inst getName] in $moved} { set done 1 }
            lappend candidates [list [$inst getName] $inst]
        }
        if {$done} { continue }
        foreach candidate [lsort -index 0 $candidates] {
            set inst [lindex $candidate 1]
            set box [$inst getBBox]
            set dx [expr {$move_sites * $site_width}]
            foreach dir {1 -1} {
                if {$dir == 1} {
                    set sx1 [$box xMax]; set sx2 [expr {[$box xMax] + $dx}]
                } else {
                    set sx1 [expr {[$box xMin] - $dx}]; set sx2 [$box xMin]
                }
                if {$sx1 < [$core xMin] || $sx2 > [$core xMax]} { continue }
                set others [insts_in $sx1 [expr {[$box yMin] + 1}] $sx2 [expr {[$box yMax] - 1}]]
                set blocked 0
                foreach other $others {
                    if {![is_filler $other]} { set blocked 1 }
                }
                if {$blocked} { continue }
                foreach other $others { odb::dbInst_destroy $other }
                lassign [$inst getLocation] ox oy
                $inst setLocation [expr {$ox + $dir * $dx}] $oy
                lappend moved [$inst getName]
                utl::info FLW 975 [format "route repair: %s (%s) moved %d sites to the %s" [$inst getName] \
                    [[$inst getMaster] getName] $move_sites [expr {$dir == 1 ? "right" : "left"}]]
                set done 1
                break
            }
            if {$done} { break }
        }
        if {!$done} {
            utl::warn FLW 976 "route repair: no cell at the marker at ($x1, $y1) could be moved."
        }
    }
    if {[llength $moved] > 0} {
        filler_placement $::env(FILL_CELLS)
        global_connect
    }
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
# Every net of a moved cell is routed again
foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [is_signal $net]} { dict set nets [$net getName] $net }
    }
}
utl::info FLW 967 "route repair: [dict size $nets] nets to route again: [lsort [dict keys $nets]]"

# Each shape of a net's wire: {layer x1 y1 x2 y2} for a segment or a patch,
# {via name x y} for a via at its origin
proc wire_shapes {wire} {
    set shapes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set via_box [$via getBBox]
                lappend shapes [list via $via [expr {[$shape xMin] - [$via_box xMin]}] \
                    [expr {[$shape yMin] - [$via_box yMin]}] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $shapes
}

proc shape_box {shape} {
    if {[lindex $shape 0] eq "via"} { return [lrange $shape 4 7] }
    return [lrange $shape 1 4]
}

# The region of the nets to route: their cells and wires, widened by
# REPAIR_HOLD um
set hold [expr {round($::env(REPAIR_HOLD) * $dbu)}]
set region {}
proc grow {box} {
    global region
    if {$region eq ""} { set region $box; return }
    lassign $region x1 y1 x2 y2
    lassign $box a1 b1 a2 b2
    set region [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
}
dict for {name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        dict unset nets $name
        continue
    }
    if {[llength [$net getGuides]] == 0} {
        utl::error FLW 971 "route repair: net $name has no stored global route guides."
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        grow [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lassign $region rx1 ry1 rx2 ry2
set region [list [expr {$rx1 - $hold}] [expr {$ry1 - $hold}] [expr {$rx2 + $hold}] [expr {$ry2 + $hold}]]
lassign $region rx1 ry1 rx2 ry2
utl::info FLW 972 [format "route repair: region (%.3f, %.3f) - (%.3f, %.3f) um" \
    [expr {1.0 * $rx1 / $dbu}] [expr {1.0 * $ry1 / $dbu}] [expr {1.0 * $rx2 / $dbu}] [expr {1.0 * $ry2 / $dbu}]]

# Hold every other net. The router routes the regular nets and takes the
# special wiring of special nets as fixed shapes.
set held {}
set copies {}
set held_shapes [dict create]
set held_guides [dict create]
set held_wires [dict create]
foreach net [$block getNets] {
    if {![is_signal $net] || [$net isSpecial] || [dict exists $nets [$net getName]]} { continue }
    $net setSpecial
    lappend held $net
    # The router rejects guides on a special net: keep them aside
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        odb::dbGuide_destroy $guide
    }
    if {[llength $guides] > 0} { dict set held_guides [$net getName] $guides }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    # The router rewrites the wires of every net it reads: keep the held
    # nets' wires detached until it is done
    dict set held_wires [$net getName] $wire
    set shapes [wire_shapes $wire]
    $wire detach
    set inside {}
    foreach shape $shapes {
        lassign [shape_box $shape] x1 y1 x2 y2
        if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} { continue }
        lappend inside $shape
    }
    if {[llength $inside] == 0} { continue }
    dict set held_shapes [$net getName] $shapes
    set swire [odb::dbSWire_create $net ROUTED]
    lappend copies $swire
    foreach shape $inside {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
}
utl::info FLW 973 "route repair: [llength $held] nets held, [llength $copies] of them with shapes in the region."

# Take the wires off the nets to route, which keep their stored guides
set had_wires {}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lappend had_wires $name
        odb::dbWire_destroy $wire
    }
}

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
    {*}$additional_args -drc_report_iter_step 5 {*}$::env(REPAIR_DRT_ARGS)

# Release the held nets, and check that their wires are as they were
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
dict for {name wire} $held_wires {
    $wire attach [$block findNet $name]
}
dict for {name guides} $held_guides {
    set net [$block findNet $name]
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
        set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $new setIsJumper $jumper
        $new setIsConnectedToTerm $to_term
    }
}
set changed {}
dict for {name shapes} $held_shapes {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [wire_shapes $wire] ne $shapes} {
        if {[llength $changed] == 0} {
            puts "route repair: $name before: [lrange $shapes 0 3]"
            puts "route repair: $name after: [expr {$wire eq "NULL" ? "no wire" : [lrange [wire_shapes $wire] 0 3]}]"
        }
        lappend changed $name
    }
}
if {[llength $changed] > 0} {
    utl::error FLW 974 "route repair: [llength $changed] held nets changed their wires: [lrange $changed 0 9]"
}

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
