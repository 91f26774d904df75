# supplies of the cells that synthesis, repair and scan added after the grid
global_connect
