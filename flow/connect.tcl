# Supply connections of new cells

# Join the buffers and repair cells added since the floorplan to the grid
global_connect
