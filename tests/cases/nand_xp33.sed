# Final netlist with one NAND2 off the approved list

# Change the first NAND2xp5 of the R flavour to the xp33 drive, which the
# approved list leaves out and which has the same pins
0,/^ NAND2xp5_ASAP7_75t_R /s// NAND2xp33_ASAP7_75t_R /
