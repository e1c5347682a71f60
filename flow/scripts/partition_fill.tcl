# fillers go in before detailed routing, so that the router works around their rails. Fill added
# to a routed layout can break spacing
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
