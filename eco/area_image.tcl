# Picture of the area that ECO 1 changed

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Frame the new cells with a margin of 5 um
set dbu [$block getDbUnitsPerMicron]
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
set count 0
foreach inst [$block getInsts] {
    if {![string match "eco1_*" [$inst getName]]} { continue }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    incr count
}
if {$count == 0} {
    puts "area_image: FAIL: no ECO cell in the database"
    exit 1
}
set area [list [expr {$x_min / $dbu - 5}] [expr {$y_min / $dbu - 5}] [expr {$x_max / $dbu + 5}] [expr {$y_max / $dbu + 5}]]
puts "area_image: $count ECO cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Highlight the new cells over the cells and routing
select -type Inst -name "eco1_*" -highlight 0
save_image -area $area -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(FLOW_IMAGE)
