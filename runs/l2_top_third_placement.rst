l2_top: placement after registering the request ports, reset and memory picks
==========================================================================

The second top placement missed by 237.3 ps at SS, with three groups of failing
paths: the ``cl_req_addr`` and ``cl_snp_req_addr`` ports into the quarter stages'
offer logic (about 390 ps of logic after the 420 ps port budget), the core reset from
its synchronizer to every slice's ``rst_n`` in one cycle (-114 ps), and, once those were
cut, the memory port's pick, which read each slice's queue across the band (-134 ps).

Fix
---

The RTL (commit d4d180c) takes requests and snoops into a port stage beside the pins
before the quarter stages, carries the core reset to each pair of slices through its own
register one cycle after the spines that feed them, and keeps at the memory port a count
of each slice's unpicked slots with the next slot to pick, so that a pick needs no round
trip. The outer slices' arrivals reach the port through one register beside their queue.
The flow and its region rules are unchanged: the new registers fall under the existing
rules for the spines.

================================ ============= ============= =============
Figure                           Second run    Ports, reset  All three
================================ ============= ============= =============
Cells at synthesis (registers)   29,915        30,814        30,793 (11,718)
Synthesis estimate               +5 ps         +4 ps         +2 ps
WNS at SS, placed                -237.3 ps     -133.8 ps     -20.8 ps
TNS at SS, placed                -9,393 ps     -3,234 ps     -119.4 ps
================================ ============= ============= =============

The last run meets the target of -47 ps at placement. Its worst paths run from the
request spine's entries to ``u_slice4`` (-20.8 ps, 7 endpoints), from ``wb_beat_valid``
to the write-back select (-12 ps) and from ``cl_req_valid`` to the snoop spine's port
tag (-11 ps)::

  Startpoint: u_req_spine.g_half[1].g_entry[0].data_q[291]$_DFF_P_
  Endpoint: u_slice4 (rising edge-triggered flip-flop clocked by clk)
                                  -20.78   slack (VIOLATED)

The picture ``l2_top_place.png`` shows this run.

Not checked
-----------

The slice view under the top is the one of the second slice placement (RTL a9acc69),
not of the slice with the posted-write fix (a32ced3), which changes no port timing. The
clocks are ideal, and no clock tree, hold or routing has run. A stream of requests into
one half of the row now runs at one item every two cycles (two in three before), since
the credit loop is one cycle longer; alternating halves still give one a cycle. The new
assertion on the memory port's count was not seen to fail on a bad input.
