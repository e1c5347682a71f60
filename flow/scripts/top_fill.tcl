# fillers go in ahead of detailed routing, so that the router sees their rails
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
