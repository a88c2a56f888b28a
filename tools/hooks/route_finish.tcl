# The layout tool mends the markers that fill and the last repairs left, and
# counts those that remain.
set ::route_violations [finish_route]
