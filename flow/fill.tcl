# fill cells go in before detailed routing, and no decap cells, which break M1.b
filler_placement $::env(FILL_CELLS)
global_connect
