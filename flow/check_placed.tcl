# Placed design check

# Take the database, the constraints and the scope of the check from the environment
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(MCA_SDC)}]
set full [expr {![info exists ::env(CHECK_MATCHING_ONLY)] || !$::env(CHECK_MATCHING_ONLY)}]

# Read the libraries of both corners and the design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file

# Apply an edit to the database, for the check's own bad inputs
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_placed: applying [file tail $::env(CHECK_EDIT)]"
    source $::env(CHECK_EDIT)
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_placed: FAIL: $message"
}

# Read the constraints with every object query checked, pattern by pattern
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set patterns [lindex $args end]
        if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args} {
            foreach pattern $patterns {
                if {![llength [checked_COMMAND -quiet {*}[lrange $args 0 end-1] [list $pattern]]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [checked_COMMAND {*}$args]
    }]
}
puts "check_placed: reading [file tail $sdc_file]"
source $sdc_file
foreach query $unmatched { fail "$query in [file tail $sdc_file] matches nothing" }

if {$full} {
    # Unconstrained endpoints and the rest of check_setup
    foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        fail "[lindex $error 0] [lrange $error 1 10][expr {[llength $error] > 11 ? " ..." : ""}]"
    }

    # Macros: placed and fixed, inside the core, on the manufacturing grid with
    # their pins on the routing tracks, and apart
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set tracks {}
    foreach track_grid [$block getTrackGrids] {
        set layer [[$track_grid getTechLayer] getName]
        foreach y [$track_grid getGridY] { dict set tracks $layer,y,$y 1 }
        foreach x [$track_grid getGridX] { dict set tracks $layer,x,$x 1 }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        set off_track 0
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
            set pin [$iterm getBBox]
            if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
                set key $layer,y,[expr {([$pin yMin] + [$pin yMax]) / 2}]
            } else {
                set key $layer,x,[expr {([$pin xMin] + [$pin xMax]) / 2}]
            }
            if {![dict exists $tracks $key]} { incr off_track }
        }
        if {$off_track} {
            fail "macro $name has $off_track pins off the routing tracks"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "check_placed: [llength $macros] macros checked"

    # Supply pins: every one on a supply net, and every net joined to the grid
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
            }
        }
    }
    if {$open > 10} { fail "[expr {$open - 10}] more supply pins off their nets" }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} { fail "grid check on $net: $message" }
    }
}

if {$failures} {
    puts "check_placed: $failures failures in [file tail $odb_file]"
    exit 1
}
puts "check_placed: [file tail $odb_file] passes with [file tail $sdc_file]"
