# Placement report

# Read both corners, the design and its constraints, with placement parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(MCA_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/3_mca_place.rpt w]
proc line {text} {
    global report
    puts $text
    puts $report $text
}

# Count cells of a block: logic cells, buffers, SLVT cells and areas
proc count_cells {block} {
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create cells 0 buffers 0 slvt 0 taps 0 cell_area 0.0 tap_area 0.0 macro_area 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            dict incr counts taps
            dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
        } else {
            dict incr counts cells
            dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
            if {[regexp {^(BUF|INV|HB|TIE)} $name]} { dict incr counts buffers }
            if {[string match *_SL $name]} { dict incr counts slvt }
        }
    }
    return $counts
}

proc report_stage {stage counts} {
    dict with counts {
        line [format "%-10s cells %7d  (%d without buffers, inverters and ties), area %8.1f um2, SLVT %.1f%%" \
            $stage $cells [expr {$cells - $buffers}] $cell_area [expr {100.0 * $slvt / $cells}]]
    }
}

# Cells and area after synthesis and after placement
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
report_stage synthesis [count_cells [[$synthesized getChip] getBlock]]
set placed [count_cells $block]
report_stage placement $placed

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
dict with placed {
    line [format "taps %d (%.1f um2), macros %.1f um2" $taps $tap_area $macro_area]
    line [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
    line [format "utilization %.1f%% (cells, taps and macros over the core)" \
        [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
}

# Slack by capturing clock at each corner
foreach corner {slow fast} {
    foreach path_delay {max min} {
        set worst {}
        set total {}
        set paths [find_timing_paths -path_delay $path_delay -corner $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
        foreach path $paths {
            set clock [get_property $path endpoint_clock]
            set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
            set slack [get_property $path slack]
            if {![dict exists $worst $name]} {
                dict set worst $name $slack
                dict set total $name 0.0
            }
            dict set worst $name [expr {min($slack, [dict get $worst $name])}]
            if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
        }
        foreach name [lsort [dict keys $worst]] {
            line [format "%-4s %-5s %-9s WNS %8.1f ps  TNS %10.1f ps" $corner \
                [expr {$path_delay eq "max" ? "setup" : "hold"}] $name [dict get $worst $name] [dict get $total $name]]
        }
    }
}
close $report

# Worst paths of each clock at the slow corner
foreach clock {core_clk fab_clk} {
    report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 5 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_mca_paths_$clock.rpt
}
report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 1
