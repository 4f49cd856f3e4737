# Keep-out measured from the core area, as release 1.0 placed it

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the old area, widened to sites and rows from the core's corner
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set half [expr {10 * $dbu}]
set center_x [expr {[$core xMin] + 0.4 * [$core dx]}]
set center_y [expr {[$core yMin] + 0.6 * [$core dy]}]
set x0 [expr {[$core xMin] + int(floor(($center_x - $half - [$core xMin]) / $site)) * $site}]
set x1 [expr {[$core xMin] + int(ceil(($center_x + $half - [$core xMin]) / $site)) * $site}]
set y0 [expr {[$core yMin] + int(floor(($center_y - $half - [$core yMin]) / $row)) * $row}]
set y1 [expr {[$core yMin] + int(ceil(($center_y + $half - [$core yMin]) / $row)) * $row}]
puts [format "keepout_core_reference: keep-out moved to %.3f %.3f %.3f %.3f" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# Replace the blockage and the obstructions
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
