# Macro placement and keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.054
set row_height 0.27

# Keep-out for the process and thermal monitor: 20 x 20 um centered 40% in from
# the block's west edge and 60% up from its south edge, widened to whole sites
# and rows. The edges are those of the die, on which the pins lie.
set die [$block getDieArea]
set keepout_x [expr {([$die xMin] + 0.4 * [$die dx]) / double($dbu)}]
set keepout_y [expr {([$die yMin] + 0.6 * [$die dy]) / double($dbu)}]
set keepout_x0 [expr {$core_x0 + floor(($keepout_x - 10.0 - $core_x0) / $site_width) * $site_width}]
set keepout_x1 [expr {$core_x0 + ceil(($keepout_x + 10.0 - $core_x0) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y0 + floor(($keepout_y - 10.0 - $core_y0) / $row_height) * $row_height}]
set keepout_y1 [expr {$core_y0 + ceil(($keepout_y + 10.0 - $core_y0) / $row_height) * $row_height}]

# Find the SRAMs by master, and the bank of each from its instance name
set banks {}
set pool {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master in {fakeram_256x64 fakeram7_256x34}} {
        if {![regexp {g_bank\\?\[([0-7])\\?\]} $name -> bank]} {
            utl::error FLW 910 "No bank number in SRAM instance $name."
        }
        dict set banks $bank $master $inst
    } elseif {$master eq "fakeram7_128x64"} {
        lappend pool $inst
    }
}
if {[dict size $banks] != 8 || [llength $pool] != 2} {
    utl::error FLW 911 "Expected 8 banks and 2 pool SRAMs, found [dict size $banks] banks and [llength $pool] pool SRAMs."
}

proc place_sram {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    utl::info FLW 912 [format "%-44s %-16s %-2s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] $orient $x $y]
}

proc width {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place one bank: the bitmap SRAM mirrored so that its pins face east, across a
# 6 um channel from the check-bit SRAM, whose pins face west. Return its east edge.
proc place_bank {bitmap check x y} {
    place_sram $bitmap $x $y MY
    set x [expr {$x + [width $bitmap] + 6.0}]
    place_sram $check $x $y R0
    return [expr {$x + [width $check]}]
}

# Banks 0 to 3 along the south edge from the west corner
set x $core_x0
foreach bank {0 1 2 3} {
    set x [place_bank [dict get $banks $bank fakeram_256x64] [dict get $banks $bank fakeram7_256x34] $x $core_y0]
}

# Banks 4 and 5 along the north edge from the west corner, and 6 and 7 from the
# keep-out's column eastward, so that no bank channel opens toward the keep-out
set north_y [expr {$core_y1 - [[[dict get $banks 4 fakeram_256x64] getMaster] getHeight] / double($dbu)}]
set x $core_x0
foreach bank {4 5} {
    set x [place_bank [dict get $banks $bank fakeram_256x64] [dict get $banks $bank fakeram7_256x34] $x $north_y]
}
set x $keepout_x1
foreach bank {6 7} {
    set x [place_bank [dict get $banks $bank fakeram_256x64] [dict get $banks $bank fakeram7_256x34] $x $north_y]
}

# Pool SRAMs stacked at the east edge from the south corner, pins facing west.
# Leave a channel of eight rows between them. Abutted, the upper one's lowest
# read-data pin lay 48 nm from the lower one's obstruction, and detailed routing
# left an M4 spacing marker at that pin in runs full_aac10d4 and full_8c7a2c6.
set pool_channel 2.16
set y $core_y0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pool] {
    place_sram $inst [expr {$core_x1 - [width $inst]}] $y R0
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $pool_channel}]
}

# Block cells and every layer up to M7, the grid included, over the keep-out
utl::info FLW 913 [format "Keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
        [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}
