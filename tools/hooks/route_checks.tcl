# The route ends failed on an open, a short, a rule violation or an antenna
# violation left on the wires, besides the checks of the earlier steps.
# With two corners loaded, the checks' own timing calls name no scene and take
# the first (STA-1556), which is the slow corner that setup is judged at.
check_run -allow STA-1556
check_run -last {placement power_grid clocked timed routed route_violations antennas}
