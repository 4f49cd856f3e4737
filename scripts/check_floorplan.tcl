# Floorplan check

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
if {![file readable $odb_file]} {
    puts "check_floorplan: FAIL: $odb_file can't be read"
    exit 1
}
read_db $odb_file

# Apply an edit to the database, for the check's own bad inputs
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_floorplan: applying [file tail $::env(CHECK_EDIT)]"
    source $::env(CHECK_EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "check_floorplan: FAIL: $message"
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Utilization of cells, taps and macros over the core, against 52% at RTL freeze
set target 52.0
set tolerance 2.0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "check_floorplan: utilization %.1f%% (target %.0f%%), core %.3f x %.3f um" \
    $utilization $target [um [$core dx]] [um [$core dy]]]
# Judge it at placement only, because the tree and repair add cells after it
if {[info exists ::env(CHECK_UTILIZATION)] && !$::env(CHECK_UTILIZATION)} {
    puts "check_floorplan: utilization not judged on this database, the target applies at placement"
} elseif {abs($utilization - $target) > $tolerance} {
    fail [format "utilization %.1f%% is more than %.0f points from %.0f%%" $utilization $tolerance $target]
}
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - 1.4) > 0.01} {
    fail [format "core aspect ratio %.3f is not 1.4" $aspect]
}

# Keep-out: 20 x 20 um centered 40% in from the die's west edge and 60% up from its south edge
set center_x [expr {[$die xMin] + 0.4 * [$die dx]}]
set center_y [expr {[$die yMin] + 0.6 * [$die dy]}]
set half [expr {10 * $dbu}]
set keepout [odb::Rect]
$keepout init [expr {round($center_x - $half)}] [expr {round($center_y - $half)}] \
    [expr {round($center_x + $half)}] [expr {round($center_y + $half)}]
puts [format "check_floorplan: keep-out %.3f %.3f %.3f %.3f" [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]]]

set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax] && ![$blockage isSoft]} {
        set covered 1
    }
}
if {!$covered} { fail "no hard placement blockage covers the keep-out" }

set routing_layers {M1 M2 M3 M4 M5 M6 M7}
foreach layer $routing_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] &&
            [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
            set covered 1
        }
    }
    if {!$covered} { fail "no $layer routing blockage covers the keep-out" }
}

foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
        fail "instance [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} { fail "row [$row getName] runs through the keep-out" }
}

# Every supply and signal shape on M1 to M7 stays out of the keep-out. A via
# counts on both of its metal layers.
proc via_layers {via} {
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [$path_shape cget -layer]
            set layers [list [$layer getName]]
            if {[$shape isVia]} {
                lappend layers [[[$layer getTech] findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]] getName]
            }
            set box [odb::Rect]
            $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            lappend shapes [list $layers $box]
        }
    }
    return $shapes
}
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            if {![overlaps $box $keepout]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [via_layers $via]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $routing_layers} {
                    fail "[$net getName] has a $layer shape at [um [$box xMin]] [um [$box yMin]] in the keep-out"
                    break
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        incr shapes
        lassign $shape layers box
        if {![overlaps $box $keepout]} continue
        foreach layer $layers {
            if {$layer in $routing_layers} {
                fail "net [$net getName] is routed on $layer through the keep-out"
                break
            }
        }
    }
}
puts "check_floorplan: $shapes wire and via shapes checked against the keep-out"

# Pins: each on its edge by the pin-order table, on M4 to M7, the supplies on M9
set sides {
    west {in_* core_clk core_rst_n}
    east {out_* pool_*}
    north {crd_* deq_*}
    south {ahb_* fab_clk fab_rst_n scan_*}
}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "M9"} { fail "supply pin $name is on $layer, not M9" }
                continue
            }
            incr pins
            set distances [dict create \
                west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
            set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            set expected ""
            dict for {edge patterns} $sides {
                foreach pattern $patterns {
                    if {$expected eq "" && [string match $pattern $name]} { set expected $edge }
                }
            }
            if {$expected eq ""} {
                fail "pin $name is not in the pin-order table"
            } elseif {$side ne $expected} {
                fail "pin $name is on the $side edge, not $expected"
            }
            set allowed [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
            if {$layer ni $allowed} { fail "pin $name is on $layer, not on [join $allowed { or }]" }
        }
    }
}
if {!$pins} { fail "no signal pin is placed" }
puts "check_floorplan: $pins signal pins checked"

# SRAMs: each bank's bitmap SRAM mirrored with its pins facing the check-bit
# SRAM across a 6 um channel, both flush with the south or north core edge, and
# no channel opening within 20 um of the keep-out. The pool SRAMs sit flush with
# the east edge, pins facing west, south of the pool pins.
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    return mixed
}
set banks {}
set pool {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {fakeram_256x64 fakeram7_256x34} && [regexp {g_bank\\?\[([0-7])\\?\]} [$inst getName] -> bank]} {
        dict set banks $bank $master $inst
    } elseif {$master eq "fakeram7_128x64"} {
        lappend pool $inst
    }
}
if {[dict size $banks] != 8} { fail "found [dict size $banks] of 8 banks" }
if {[llength $pool] != 2} { fail "found [llength $pool] of 2 pool SRAMs" }
dict for {bank pair} $banks {
    if {![dict exists $pair fakeram_256x64] || ![dict exists $pair fakeram7_256x34]} {
        fail "bank $bank lacks one of its two SRAMs"
        continue
    }
    set bitmap [dict get $pair fakeram_256x64]
    set check [dict get $pair fakeram7_256x34]
    set bitmap_box [$bitmap getBBox]
    set check_box [$check getBBox]
    if {[$bitmap getOrient] ni {MY MX R180}} { fail "bank $bank bitmap SRAM is [$bitmap getOrient], not mirrored" }
    if {[pin_side $bitmap] ne "east" || [pin_side $check] ne "west" || [$check_box xMin] < [$bitmap_box xMax]} {
        fail "bank $bank SRAM pins do not face each other ([pin_side $bitmap] and [pin_side $check])"
    }
    set channel [um [expr {[$check_box xMin] - [$bitmap_box xMax]}]]
    if {abs($channel - 6.0) > 0.06} { fail [format "bank %d channel is %.3f um, not 6 um" $bank $channel] }
    foreach box [list $bitmap_box $check_box] {
        if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} { fail "bank $bank is not flush with the south or north edge" }
    }
    if {[$bitmap_box yMin] != [$check_box yMin]} { fail "bank $bank SRAMs are not level" }
    if {[$check_box xMin] > [$keepout xMin] && [$bitmap_box xMax] < [$keepout xMax]} {
        if {[$bitmap_box yMin] == [$core yMin]} {
            set gap [expr {[$keepout yMin] - [$bitmap_box yMax]}]
        } else {
            set gap [expr {[$bitmap_box yMin] - [$keepout yMax]}]
        }
        if {$gap < 20 * $dbu} {
            fail [format "bank %d channel opens toward the keep-out, %.1f um from it" $bank [um $gap]]
        }
    }
}
set pool_pins_y [$die yMax]
foreach bterm [$block getBTerms] {
    if {![string match pool_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { set pool_pins_y [expr {min($pool_pins_y, [$box yMin])}] } }
}
foreach inst $pool {
    set box [$inst getBBox]
    if {[$box xMax] != [$core xMax]} { fail "pool SRAM [$inst getName] is not flush with the east edge" }
    if {[pin_side $inst] ne "west"} { fail "pool SRAM [$inst getName] pins face [pin_side $inst], not west" }
    if {[$box yMax] > $pool_pins_y} { fail "pool SRAM [$inst getName] is not south of the pool pins" }
}

# Routing layers: signals up to M7 in the flow settings and the database
if {![info exists ::env(MAX_ROUTING_LAYER)] || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    fail "MAX_ROUTING_LAYER is [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : {unset}}], not M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [wire_shapes $wire] {
        set layer [$tech findLayer [lindex $shape 0 0]]
        if {[$layer getRoutingLevel] > $top_level} {
            fail "signal net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures in [file tail $odb_file]"
    exit 1
}
puts "check_floorplan: [file tail $odb_file] meets the floorplan targets"
