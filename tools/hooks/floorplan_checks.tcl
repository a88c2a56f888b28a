# Scan inputs stay open until the chains are stitched after placement, so this
# stage is not held to timed endpoints.
check_run {clocked}
