ECO stage on the routed database
================================

Both levels now end their layout with an ECO step (``flow/l2_slice/eco.tcl`` and
``flow/l2_top/eco.tcl``, which set the number of rounds and source ``flow/eco.tcl``). It
reads the routed database, extracts, and times both modes at SS and FF. Where setup
and hold meet the flow's margins (5 ps and 10 ps) and no pin is over a limit, the
routed design passes through unchanged and the log says so::

  eco: nothing to repair, setup and hold meet the margins (5 ps, 10 ps) and no pin is
  over a limit; the design of route stands

Otherwise a round takes out the fillers, opens an incremental global route, runs
``repair_design``, setup repair without rebuilding logic and hold repair, mends the
port buffers, and places the new and resized cells with every unchanged cell locked.
Wires come off each net whose pins changed or moved, and the round then closes the
global route, routes in detail, fills, reconnects the supplies and extracts again. A
round that ends with less setup or hold slack than it found, or with more pins over a
limit, is not kept: the last kept design (or the routed one) stands. The stream file,
the abstract and timing views, the netlist and SPEF, and sign-off's DEF
(``build/BLOCK/eco.def``) all come from the ECO's database.

The route step used to repair on extracted wires with a command that only our layout
tool has. We took that command out, so the route step now only routes, fills and
mends the router's markers, and the repair is made by the ECO with OpenROAD's
commands. Both ways were run from the same global routes (the slice with the denser
channel straps and the top rebuilt on it, runs/signoff_second.rst), and the ECO's
repair kept the slice's figures and gained 2.5 ps of setup at the top.

Results
-------

Router figures are the flow's own extraction, read back through SPEF. Sign-off is
``signoff run --only slack,electrical,routing`` (the top without ``routing``) on copies
of the configurations that point at these layouts.

============================ ============= ============= ============= =============
Figure                       Slice before  Slice after   Top before    Top after
============================ ============= ============= ============= =============
Router setup, worst          +20.3 ps      +20.3 ps      -19.4 ps      +8.1 ps
Router hold, worst (FF)      +9.7 ps       +12.1 ps      +2.6 ps       +10.0 ps
Sign-off setup               \-            +23.8 ps      \-            +3.0 ps
Sign-off hold                \-            +12.0 ps      \-            +8.4 ps
Cells changed                \-            808           \-            979 (two rounds)
ECO time (4 threads)         \-            126 s         \-            405 s
============================ ============= ============= ============= =============

With the old routed repair the same global routes gave +20.3 ps and +12.1 ps at the
slice's router (+23.8 ps and +12.0 ps at sign-off) and +5.6 ps and +10.0 ps at the top's
router, where sign-off missed setup by 1.3 ps on ``cl_req_addr[8]`` into
``u_req_spine.g_half[0].free_count[1]``. The slice's ECO added 646 hold buffers and
resized 161 cells, besides one slew buffer. The top's first round resized 359 cells
(214 of them to another threshold voltage, 132 to a smaller size) and added 617 hold
buffers. Its second round added 14 hold buffers for the few ends that the first
round's wires left just under the margin::

  eco round 1: setup -19.4 to 8.1 ps, hold 2.6 to 9.8 ps, 965 cells changed
  eco round 2: setup 8.1 to 8.1 ps, hold 9.8 to 10.0 ps, 14 cells changed
  eco: setup 8.1 ps, hold 10.0 ps, 979 cells changed in all, 320 s

Sign-off passes all 48 of the top's slack items and its 13 electrical items. The worst
setup path is ``cl_snp_req_addr[0]`` into ``u_snp_spine.g_count[6].accepted_q[2]``
(+3.0 ps, +3.1 ps after the first round alone), and the worst hold is +8.4 ps at FF on a
scan path in the memory spine. The route step no longer repairs, so it is shorter
(slice 175 s against 266 s, top 261 s against 449 s) and the ECO takes the difference.

Later layouts
-------------

A slice built through make from the RTL split into unit modules, with clock-tree
settings that were not final, routed at -4.9 ps and +10.4 ps. One round resized 13
cells for setup and 47 for hold and added 426 hold buffers (486 cells), and the slice
left the ECO at +5.7 ps and +12.5 ps. Its stream file, views and SPEF were then made
from the ECO's database. Sign-off passed its electrical and routing checks and held
hold at +12.3 ps, but read setup at -0.7 ps::

  fail setup/func/SS: -0.0007 ns (at least 0), scan_in[16] to
  u_set_control.u_march_check.ts_fail[3]$_SDFF_PP0_/SI; 2 of 17533 endpoints miss

That path is the scan input in functional mode (600 ps outside the slice) through seven
hold buffers that the shift mode asks for. Like the top's 1.3 ps miss on
``cl_req_addr[8]``, it is an input-port path that sign-off reads about 6 ps worse than
the router does, so a margin of 5 ps does not cover it.

A full chain through make (``build/BLOCK/eco.odb``) then rebuilt the slice once more,
with the clock settings of that moment. It routed at +27.2 ps and +10.8 ps and passed
through its ECO unchanged. The top, synthesized from the current RTL on that slice's
views, routed at -31.0 ps and +8.1 ps. Its first round resized 69 cells (66 to another
threshold voltage) and added 503 hold buffers, and its second added 77 more::

  eco round 1: setup -31.0 to 4.9 ps, hold 8.1 to 10.0 ps, 604 cells changed
  eco round 2: setup 4.9 to 4.9 ps, hold 10.0 to 10.1 ps, 79 cells changed
  eco: setup 4.9 ps, hold 10.1 ps, 683 cells changed in all, 197 s

Sign-off passed all 48 slack items and 13 electrical items of that top, with setup at
+3.5 ps (``scan_in[145]`` into ``u_slice7/scan_in[5]``, functional mode) and hold at
+9.7 ps at FF.

A round that loses slack
------------------------

An earlier slice of the same kind routed at -25.3 ps. Setup repair in the ECO's round
reached -23.8 ps on its own reading, but the new wires gave -25.8 ps. The round was
dropped and the routed design stood::

  eco round 1: setup -25.3 to -25.8 ps, hold 12.4 to 12.4 ps, 124 cells changed
  eco: round 1 lost slack; the design of route stands

That layout is not a candidate for sign-off, and the ECO cannot mend a miss of that
size without rebuilding logic.

What was not checked
--------------------

* Neither level was run whole after the ECO, and no DRC or LVS deck was run on the
  ECO's stream files. The router reported no violation after any round.
* A dropped round leaves its edits in the session, so the step's closing checks judge
  that layout rather than the one written out. Both were legal and routed here.
