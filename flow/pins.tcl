# Pin order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Find the free stretches of each edge from the placed SRAMs
set south_top $core_y0
set north_bottom $core_y1
set south_east $core_x0
set north_east $core_x0
set pool_top $core_y0
set pool_west $core_x1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set pool_top [expr {max($pool_top, $y1)}]
        set pool_west [expr {min($pool_west, $x0)}]
    } elseif {$y0 <= $core_y0} {
        set south_top [expr {max($south_top, $y1)}]
        set south_east [expr {max($south_east, $x1)}]
    } else {
        set north_bottom [expr {min($north_bottom, $y0)}]
        set north_east [expr {max($north_east, $x1)}]
    }
}

# Keep pins 2 um clear of the SRAMs and of the corners
set clear 2.0

# Expand a bus into its bits, bit 0 first
proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# West, south to north: descriptor in, with the core clock in the middle
set west [concat core_rst_n in_ready in_valid [lrange [bits in_desc 64] 0 31] core_clk [lrange [bits in_desc 64] 32 63]]
set_io_pin_constraint -pin_names $west -region left:[expr {$south_top + $clear}]-[expr {$north_bottom - $clear}] -group -order

# East, south to north: the pool link just north of the pool SRAMs, descriptor out above it
set pool [concat pool_req_valid [bits pool_req_idx 7] pool_req_ready pool_rsp_valid pool_rsp_err \
    [bits pool_rsp_group 11] [bits pool_rsp_ptr 16] [bits pool_rsp_bitmap 64]]
set out [concat out_ready out_valid [bits out_ptr 16] [bits out_desc 64] [bits out_bitmap 64]]
set east_y0 [expr {$pool_top + $clear}]
set east_y1 [expr {$die_y1 - $clear}]
set split [expr {$east_y0 + ($east_y1 - $east_y0) * [llength $pool] / double([llength $pool] + [llength $out])}]
set_io_pin_constraint -pin_names $pool -region right:$east_y0-$split -group -order
set_io_pin_constraint -pin_names $out -region right:$split-$east_y1 -group -order

# North, west to east: credit return and dequeue, east of the north banks over the destination slices
set north [concat crd_valid [bits crd_dest 6] [bits crd_amount 9] crd_ready deq_valid [bits deq_dest 6] [bits deq_amount 9] deq_ready]
set_io_pin_constraint -pin_names $north -region top:[expr {$north_east + $clear}]-[expr {$die_x1 - $clear}] -group -order

# South, west to east: the fabric clock and reset, AHB-Lite and scan, between the south banks and the pool SRAMs
# ahb_hreadyout sits next to fab_rst_n, because the reset pin reaches it through
# one gate with only 200 ps between the reset bound and the output budget.
set south [concat fab_clk fab_rst_n ahb_hreadyout ahb_hresp ahb_hsel [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] ahb_hready \
    [bits ahb_haddr 16] [bits ahb_hwdata 32] [bits ahb_hrdata 32] scan_en [bits scan_in 8] [bits scan_out 8]]
set_io_pin_constraint -pin_names $south -region bottom:[expr {$south_east + $clear}]-[expr {$pool_west - $clear}] -group -order

# Stop on a name that is not a port of the block
foreach name [concat $west $pool $out $north $south] {
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 932 "The pin order names $name, which is not a port."
    }
}

utl::info FLW 930 "Pin sides: [llength $west] west, [llength $pool] + [llength $out] east, [llength $north] north, [llength $south] south."
set placed [expr {[llength $west] + [llength $pool] + [llength $out] + [llength $north] + [llength $south]}]
set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm} }]]
if {$placed != $signals} {
    utl::error FLW 931 "The pin order covers $placed of $signals signal ports."
}
