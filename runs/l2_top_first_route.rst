l2_top: first global and detailed routes
========================================

The top was taken past placement for the first time, with the routed slice's
abstract and timing views. Global routing at the planned bands failed, and the
fix took three steps: wider bands, no placement in the channels, and an RTL change
that chains the memory spine's write-backs as the plan has it.

Bands of 50 and 40 um
---------------------

The first global route (placed WNS -14.9 ps) overflowed across the whole middle of
the row::

  [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill,
    up to 1165% near (373.9, 39.9) um.
  [WARNING GRT-1285] 8009 nets must cross the edge of the area from (237.7, 0.0)
    to (390.4, 484.4) um, but at these settings the router counts 6823 tracks across it

Counting the placed nets that cross a vertical line gave about 2,100 in the north
band and 2,200 in the south band beside the middle, against the 800 and 650 that
the plan sized the bands for. In the south band the largest part was the
write-back path of the memory spine: each slice's two beat slots (2 x 260 bits) ran
to one AND-OR mux at the port, 1,108 wires from each outer pair of slices alone.
Design review finding 9 had named this global route as the open check of the band
sizes.

Bands of 80 um, then 80 and 120 um
----------------------------------

At 80 and 80 um the overflow fell to 1% of the die, still up to 255% at the middle
of the south band and inside the channel between slices 3 and 4, whose rows the
placer had filled. The repairs on the global routes also buffered 41,674 nets
against crosstalk (RSZ-9972), which no limit asks for, and the incremental route
then overflowed by 32,867. That cure is now off, and soft blockages keep global
placement out of the channels, so that only repeaters are legalized there. With the
south band at 120 um global routing closed, but the detailed route, after 46
minutes, left 156 violations (63 shorts on M4 and 20 on M2) in a 20 um spot of the
south band below the corner of slice 3, where the middle's mux met the channel's
mouth, and the route step stopped at extraction.

The write-back chain
--------------------

The RTL (commit 2e7702b) moves a picked line a beat a cycle through a register of
each pair of slices, the outer pairs feeding the inner ones, so one 294-bit bus a
half reaches the port. A write-back takes two cycles more. The pair stages and the
outer slices' queues are placed at the quarter points and the inner ones halfway to
the middle (commit b34e35f).

============================ ============ ============ ============ ============
Run                          Bands (um)   Placed WNS   Global route Detailed
============================ ============ ============ ============ ============
first                        50 / 40      -14.9 ps     8% over      not run
wider                        80 / 80      (not kept)   1% over      not run
no channel cells             80 / 120     +23.5 ps     no overflow  156 left
write-backs chained          80 / 80      +18.4 ps     no overflow  see below
============================ ============ ============ ============ ============

The die grows from 837.8 x 484.4 um to 837.8 x 554.6 um. The request and response
spines still carry about 2,100 wires across the north band beside the middle, which
is why that band stays at 80 um; chaining them the same way is left open.
