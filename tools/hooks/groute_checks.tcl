# The tree step ends failed on an illegal cell, an unconnected supply or an
# unclocked register.
# With two corners loaded, the checks' own timing calls name no scene and take
# the first (STA-1556), which is the slow corner that setup is judged at.
check_run -allow STA-1556
check_run -last {placement power_grid clocked timed}
