# Picture of the cells and wires that ECO 1 added

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Keep the ECO's cells, their nets' wires and the SRAMs in this session
# alone, so that the picture shows where the change lies on the die. The
# database on disk is not written.
set kept_nets [dict create]
set count 0
foreach inst [$block getInsts] {
    if {[string match "eco1_*" [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set kept_nets [[$iterm getNet] getName] 1
            }
        }
        incr count
    }
}
if {$count == 0} {
    puts "area_image: FAIL: no ECO cell in the database"
    exit 1
}
foreach inst [$block getInsts] {
    if {![string match "eco1_*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "area_image: $count ECO cells and the wires of [dict size $kept_nets] nets"

save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(FLOW_IMAGE)
