# Supply pins of the cells that repair and placement have just added. The
# flow connects them only at the clock tree, so a database saved before that
# would have cells off the grid.
global_connect
