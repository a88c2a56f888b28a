# The ECO lets pass what the route step lets pass.
source [file join $::env(HOOKS_DIR) route_settings.tcl]
