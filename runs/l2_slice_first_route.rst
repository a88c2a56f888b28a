l2_slice: first clock tree, route and sign-off
=============================================

The slice went from its placement (WNS +33.1 ps at SS, ideal clocks) through the clock
tree, global route, detailed route, fill and the stream file in one pass, on the RTL of
commit dbfb9e9 and the flow of commit 137a111 and after. Each step repairs setup and
hold at SS and FF together, with a 5 ps setup and a 10 ps hold margin.

The tree is built of SLVT buffers with a 25 ps skew bound and a 50 ps slew aim at the
registers, and the SRAM clock pins hang on the same tree as the registers. Their
arrivals (328 to 349 ps at SS after the tree) lie within the registers' range, and
hold into the SRAMs at SS had over 100 ps to spare before repair. No macro needed the
planned delay cells; the fast corner's hold repair put its buffers on the input ports
and on the scan paths between neighbouring flops.

::

  [INFO CTS-0901]  Latency 309.0 - 336.8 ps, skew 27.7 ps, largest slew at a register 37.6 ps
  [INFO RSZ-0032] Inserted 1529 hold buffers.            (tree step)
  [INFO RSZ-0032] Inserted 1424 hold buffers.            (global route step)
  [INFO RSZ-0032] Inserted 668 hold buffers.             (route step)
  [INFO DRT-0199]   Number of violations = 0.

============ ========== ========== ========== ============ =====================
Step         WNS (SS)   TNS        Hold       Router DRC   Cell area (um2)
============ ========== ========== ========== ============ =====================
place        +33.1 ps   0          (ideal)    -            21,051
cts          +25.1 ps   0          +10.0 ps   -            21,365
groute       -10.5 ps   -94.5 ps   +10.1 ps   -            21,554
route        +8.2 ps    0          +12.3 ps   0            35,909 with fillers
============ ========== ========== ========== ============ =====================

Global routing left no overflow: 102 gcell edges go over the adjusted capacity, all
with free tracks. The slack figures are the router's own, on its extraction; the
sign-off figures are in the sign-off record of this run. The picture
``l2_slice_route.png`` shows the routed slice.

Three messages of the timer and router are let pass in the steps' hooks, each with its
reason: the kit's fast SIMPLE RVT view lacks the slow view's timing group on the XOR and
XNOR arcs (so, with both corners loaded, the flow's hold repair does not see paths
through them), the technology LEF's density rules, which no routing step works to,
and the kit's lack of antenna rules.
