# Pins whose nets the ECO's detailed routing takes off and routes again
# before it starts. In run eco1_709c0eb the router stopped with DRT-1231 in
# its third pass on this pin, which had no access point when a marker made
# it route the scan enable net again.
g_dest\[11\].g_slice.u_dest.credit\[10\]$_SDFF_PN0_/SE
