l2_top: first placements with placed slices
===========================================

The top is synthesized with ``l2_slice`` as a block, timed by the SS view that
the layout tool writes from the placed slice (ideal clocks, placement
parasitics), and placed in an outline of eight slices in R0 with 10 um
channels, a 50 um north band and a 40 um south band. The run with rows in the
channels (the last of the table below):

=============================== ============ ===============
Figure                          Floorplan    Placed
=============================== ============ ===============
Cells of the top (taps apart)   28,607       61,736
Registers                       10,474       10,464 scan
Outline (um)                                 886.57 x 484.38
WNS at SS (ps)                  -912         -212
TNS at SS (ps)                  -1,217,496   -17,093
Failing endpoints                            368
Slew violations                              0
Global placement overflow                    0.0988
=============================== ============ ===============

The outline is 47 um wider than planned because the slice came out about
100.8 um wide (see the slice's first synthesis). The first top RTL had 38,415
cells and 15,345 registers, over the planned 16,000 cells. The picture
``l2_top_place.png`` is drawn by ``make pictures``. The north band holds the
request, snoop and response spines and, near the middle, the scheduler, error
log and AHB port. The south band holds the fill and write-back spine.

Long wires
----------

The first placements left nets of 70 to 85 fF with slews up to 1.6 ns, such
as a slice's ``cl_rsp_data`` to its spine register::

   573.05  573.05 ^ u_slice0/cl_rsp_data[239] (l2_slice)
   ...
   534.40 1342.30 ^ u_rsp_spine.g_half[0].g_pair.u_pair.out_data[239]$_DFF_P_/D
  -695.87   slack (VIOLATED)

Setup repair had taken out 4,866 of the 5,922 buffers that the slew repair
put in, and nothing put them back. Four changes followed, each in both
levels' placement unless noted:

================================================================ =========== =========
Change                                                           WNS (ps)    TNS (ps)
================================================================ =========== =========
none                                                             -696        -30,918
slew repair again after setup repair                             -562        -24,341
buffers every 180 um at most, ports under case analysis too,     -284        -27,519
with the top's next RTL and 32 chains
buffers at the top's ports (top only)                            -201        -20,215
rows in the channels between slices (top only)                   -212        -17,093
================================================================ =========== =========

The third change could not be timed alone, because the top's RTL and
constraints changed under it. Up to the fourth row, 65 nets still broke the
slew limit. They ran from the north band to the south band with no row to
hold a repeater on the way: the scan chains of the south band, whose ports are
on the north edge, and some nets of the fill and write-back spine. Rows in the
channels cured them all, for 30,000 tap and end cells, which the size check
does not count. The placed top holds about 32,000 buffers (BUFx2 to BUFx5),
mostly repeaters every 180 um on the spines' 800 wires along the bands and on
the wires to the slices' pins.

Failing paths
-------------

Of that run, grouped by start and end:

======== ========= ==================================================================
WNS (ps) Endpoints Path
======== ========= ==================================================================
-212     4         ``cl_req_valid`` port to the request spine's ``from_first``
-206     3         ``u_mem_spine.fill_far_valid`` to a slice's ``mem_fill_valid``
-172     6         ``u_core_reset`` to the slices' ``rst_n``
-166     12        memory spine credits and acknowledgement IDs to the slices
-161     81        slices' ``cl_rsp_data`` to the response spine's ``out_data``
-148     22        ``u_sched.slice_qmask`` to the slices' ``ctl_qmask``
-110     45        ``u_mem_spine.fill_mid_data`` to the slices
-109     16        ``cl_req_*`` and ``cl_snp_req_*`` ports to the spines' ``entry_offer``
-73      2         ``mem_wb_addr`` outputs
======== ========= ==================================================================

Paths inside the top's own logic meet, but for the spines' first stages
behind the ports. Most of the rest end at slice inputs whose view asks 600 to
700 ps of setup (``rst_n``, ``mem_fill_valid``, ``mem_wb_ack_id``,
``ctl_qmask``, ``cl_rsp_ready``): the slice uses these inputs deep in its
logic, which its port registers would cure. The slices' ``cl_rsp_data``
leaves the slice about 400 ps after the clock, so the response spine's merge
behind it does not fit in the cycle.

Scan
----

The first top RTL had 15,345 flops and the interface gave it 12 chains, 1,278
flops each, which the floorplan check failed. The interface now gives 32
chains on ports 160 to 191: 31 on ``clk`` hold 292 to 335 flops, and the one
on ``hclk`` (port 191) holds the 79 flops of the AHB domain.

Not checked
-----------

The slice view holds no clock tree, so hold and port skew at the slice pins
are not known. A first power grid put M7 straps at one pitch across the whole
row, and 73 of their vias to the slices' M6 pins were left out where a strap
straddled the east edge of ``u_slice7`` (PDN-0110). Each slice now gets M7
straps of its own grid, in step with its edges, and the warning is gone.
