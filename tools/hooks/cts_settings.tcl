# The kit's fast SIMPLE RVT view lacks a timing group of the XOR and XNOR arcs
# that the slow view has (STA-1122). With both corners loaded, the timer passes
# those arcs by at the fast corner, so hold repair misses paths through them.
# Sign-off times each corner in a session of its own.
check_run -allow STA-1122
