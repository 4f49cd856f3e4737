# Netlist with an off-list cell

# Add an AOI21xp33 on nets of the block. The approved list leaves out the
# xp33 drive.
/^endmodule$/i\
 AOI21xp33_ASAP7_75t_R u_offlist (.A1(net21720),\
    .A2(net21749),\
    .B(net26090),\
    .Y(u_offlist_y));
