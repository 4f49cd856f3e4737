# Damaged netlist for the netlist check: one added instance of AOI21xp33,
# which the approved list leaves out (xp33 drive), on nets of the block
/^endmodule$/i\
 AOI21xp33_ASAP7_75t_R u_offlist (.A1(net21720),\
    .A2(net21749),\
    .B(net26090),\
    .Y(u_offlist_y));
