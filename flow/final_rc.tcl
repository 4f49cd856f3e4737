# Mesh layer resistance

# Give M8 and M9 the extraction rules' resistance, in the platform's units of
# kilohm per um of a minimum-width wire
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
