# Cell restrictions

# Apply the don't-use list before the floorplan's own timing repair, which
# would otherwise size and swap Vt into any cell of the loaded libraries
set_dont_use $::env(DONT_USE_CELLS)
