# The timing model leaves out the clock-to-clock exceptions of the top's
# crossings, which time no port.
check_run -allow LPN-0006
