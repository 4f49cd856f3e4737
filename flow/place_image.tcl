# Layout picture

read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(FLOW_IMAGE_DB)] ? $::env(FLOW_IMAGE_DB) : "3_place.odb"}]

# Draw cells, macros, pins and blockages without the supply nets
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(FLOW_IMAGE)
