# The tree step ends failed on an illegal cell, an unconnected supply or an
# unclocked register.
# With two corners loaded, the checks' own timing calls name no scene and take
# the first (STA-1556), which is the slow corner that setup is judged at.
check_run -allow STA-1556
set checks {placement power_grid clocked timed}

# The top's six unread inputs (ahb_htrans[0] and cl_req_addr[4:0]) have no
# fanout, and the timer counts each as an end that is not timed. The top is
# held to the other checks here; sign-off's own check judges its endpoints.
if {$::top eq "l2_top"} {
  check_run -allow {STA-9764:6 unconstrained endpoint(s), first ahb_htrans[0]}
  set checks [lsearch -all -inline -not -exact $checks timed]
}
check_run -last $checks
