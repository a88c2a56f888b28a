# The kit's fast SIMPLE RVT view lacks a timing group of the XOR and XNOR arcs
# that the slow view has (STA-1122). With both corners loaded, the timer passes
# those arcs by at the fast corner, so hold repair misses paths through them.
# Sign-off times each corner in a session of its own.
check_run -allow STA-1122

# The technology LEF gives density limits that no routing step works to
# (DRT-9890); the kit's deck judges density in the stream file.
check_run -allow DRT-9890

# ASAP7's technology LEF has no antenna rules, so the antenna steps find
# nothing to repair (ANT-9700).
check_run -allow ANT-9700

# The repairs' own cure of nets that switching neighbours could throw buffered
# 41,674 nets of the top on its global routes (RSZ-9972), which no limit asks
# for, and the buffers overflowed the bands. Slew, capacitance and fanout
# limits are still repaired.
set_signoff_parts -noise_cures 0

# Where the route leaves shorts, extraction reports the nets that touch
# (RCX-0572) and goes on; the route's checks at the end still fail the run.
check_run -allow RCX-0572

# Both modes are timed at both corners from the tree on, and commands that name
# no scene take the first (STA-1556): the slow corner of the functional mode.
check_run -allow STA-1556
