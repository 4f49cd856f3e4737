# Rows, taps and short-row blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut the rows under the keep-out, and the two rows that touch it, whose common
# rails would otherwise run along its edge and be cut off by its routing blockage
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] > [$box yMax] || [$row_box yMax] < [$box yMin]} continue
        if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
        set site [$row getSite]
        set pitch [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set x0 [$row_box xMin]
        set x1 [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {([$box xMin] - $x0) / $pitch}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $pitch
        }
        set east_x [expr {$x0 + int(ceil(([$box xMax] - $x0) / double($pitch))) * $pitch}]
        set east_sites [expr {($x1 - $east_x) / $pitch}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $pitch
        }
    }
}

# Cut rows around the macros
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Remove rows too short to hold their end caps and a few cells, and block them
# so that global placement does not count them as free area
set min_row_width 2.0
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] >= $min_row_width * $dbu} continue
    create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    odb::dbRow_destroy $row
    incr removed
}
utl::info FLW 920 "Removed and blocked $removed rows shorter than $min_row_width um."

# Add end caps and taps
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
