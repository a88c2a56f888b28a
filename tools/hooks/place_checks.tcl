# The run ends failed on an illegal cell or macro, an unconnected supply, an
# unclocked register or an unconstrained endpoint.
check_run -last {placement power_grid clocked timed}
