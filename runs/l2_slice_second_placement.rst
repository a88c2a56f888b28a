l2_slice: placement with clock gates, while the RTL closed timing
==================================================================

The slice went through synthesis with clock gates, floorplan, power grid,
scan swap, global placement, scan stitching and repair at SS eight times in
this round, each time on the RTL as it then stood in the working tree. The
RTL changed between runs to shorten its worst paths, and ``LINE_BUFFERS``
went from 4 to 2 after the first run. The last four runs meet the functional
constraints (port budgets of 220 ps in and 140 ps out) at placement.

======== ======= ======== ========= ========== ============ =========
RTL      Buffers Cells    Registers WNS (ps)   TNS (ps)     Failing
======== ======= ======== ========= ========== ============ =========
07:55    4       40,759   8,145     -125.8     -83,154.6    1,065
07:59    2       34,770   6,847     -76.4      -27,630.5    655
08:03    2       35,748   7,136     -57.0      -23,749.4
08:05    2       36,778   7,545     -44.7      -12,252.0
08:13    2       36,296   7,561     +26.6      0
08:17    2       37,057   7,565     +22.6      0
08:20    2       37,214   7,584     +28.6      0
08:23    2       37,313   7,584     +35.3      0
======== ======= ======== ========= ========== ============ =========

The RTL column gives the time of the copy that synthesis took. Cells and
registers are synthesis's counts, and WNS and TNS are at SS after placement
with placement parasitics and ideal clocks.

Last run
--------

=============================== ============ ==============
Figure                          Floorplan    Placed
=============================== ============ ==============
Cells (taps apart)              37,313       45,353
Registers (scan flops)          7,584        7,584
Clock gates                     755          755
Outline (um)                                 94.72 x 394.20
Utilization, macros counted                  56.6%
WNS at SS (ps)                  -37.1        +35.3
TNS at SS (ps)                  -37.1        0
Global placement overflow                    0.0989
SLVT share of cells                          14.4%
=============================== ============ ==============

The outline is set by the SRAM channel, 94.7 um wide, which now holds the
logic at 56.6%. The slice is 6 um narrower than with four line buffers, so
the top comes to 838 um, as planned. The pictures ``l2_slice_place.png`` and
``l2_slice_place_small.png`` (for the README) show this run.

Of the 20 worst paths, 19 start at the tag macro, whose data arrive some
240 ps into the cycle. They end at ``tag_near`` (8), ``s2`` (5) and the wait
queue's flags, with 35.3 to 46 ps to spare.

In the first run, with four line buffers, 1,065 endpoints failed, nearly all
behind the tag macro: ``s2`` (314 endpoints), ``buffer_mask`` (256),
``buffer_line`` (100), and the snoop and wait queues, as in the first
placements. In the second run the worst were the tag macro to ``buffer_line``
(-76.4 ps, 50 endpoints) and ``buffer_mask`` (-75.3 ps, 128), and
``beat1_data`` to ``u_response_queue.entry`` (-71.7 ps).

Checks
------

Every run passed the layout tool's checks of the step (legal cells and
macros, supplies, clocks, no unconstrained endpoint). The equivalence check
ended EQUIVALENT on the runs of 07:55, 08:05, 08:17, 08:20 and 08:23 (under
a minute each), and the floorplan check passed the last run with its new test
enable check::

  outline 94.72 x 394.20 um, aspect 4.16, utilization 0.566 with macros
  scan: 7584 flops in 20 chains of 364 to 380
  clock gates: 755
  check_floorplan l2_slice: pass

Not checked
-----------

Hold, the clock tree and routing are later stages. The clock gates add a
level to the tree that placement does not see, and the flow's timer passes
no clock edge through a gate whose SE is held at 1, so in shift mode the
registers behind the 751 inferred gates go untimed in the layout steps
(sign-off times them).

The constraints still give the slice ports 220 ps in and 140 ps out. The
budgets document now asks 295 ps and 230 ps for spine stages at the quarter
points. A placement of the 08:20 slice with those two figures changed in a
copy of the constraints met with 35.2 ps to spare (TNS 0), against 28.6 ps
with the present ones, so the slice has room for them.
