# The ECO ends on the route step's checks.
source [file join $::env(HOOKS_DIR) route_checks.tcl]
