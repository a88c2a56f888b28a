Second whole sign-off of both levels
====================================

The first whole runs (runs/signoff_first.rst) left five classes open: the top timed
against slice views without wires, port buffers taken out by setup repair, slew over
the limit behind one cell that setup repair sized, shift-mode removal at the top's
reset synchronizer, and the top's unfilled rows and weak grid. We changed the flow for
each and rebuilt both levels from synthesis.

What changed
------------

* The slice's timing views are written from extracted wires, one corner a session
  (commit dc7abc2), and the top was rebuilt against them.
* From the tree on, every repair step times both modes at both corners: the
  functional constraints and the shift constraints, each with its own scenes. Hold
  repair then reaches the top's ``rst_n`` into ``u_core_reset``, which only shift mode
  bounds.
* Port buffers and the wire between port and buffer are kept (dont_touch). Setup
  repair's logic rebuilding still took two slice inputs straight onto logic, so after
  each step's last repair an input that meets logic with no buffer gets a new one
  (``port buffers mended: 2 cl_rsp_ready cl_snp_rsp_ready`` at the slice's placement),
  and the routed repair rebuilds no logic.
* The flow holds itself to 290 ps of slew against the 320 ps limit, since the routed
  repair only calls its slew repair where its own reading breaks a limit.
* Top grid: M8 and M9 straps of 2.0 um every 25 um (were 1.6 um every 50 um), the
  slices' M7 straps every 5.4 um (were 10.8 um); the bumps stay 50 um apart, now on
  every other M9 strap.
* Top fill: decap cells of up to 22 sites and then the two filler cells, 552,326 cells
  in all (415,000 of them DECAPx10) where the fillers alone took 5 million.
* RTL: the assertions of the slice and the top's spines judge a module once its reset
  has acted (commit 9b9c1c0, assertions only; synthesis keeps nothing of it).

Flow figures (make, 4 threads; slice 7.5 minutes, top 11.5 minutes from synthesis):

========= ======== ========= ========== =========== ==========
Level     Stage    WNS (ps)  Hold (ps)  Router DRC  Notes
========= ======== ========= ========== =========== ==========
l2_slice  place    +29.8     +15.4
l2_slice  route    +25.7     +13.1      0           1,148 port buffers kept
l2_top    place    -9.0      +8.7                   ideal clocks
l2_top    cts      +2.6      +10.0
l2_top    route    +6.4      +10.1      0           552,326 fill cells
========= ======== ========= ========== =========== ==========

The slice
---------

Whole run, ``signoff run -j 8 signoff/l2_slice.toml --record`` (79 minutes)::

  SIGNOFF FAIL l2_slice (not signed off): 26 passed; failed: ir; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  ir           1 of 2 items passed, 4358 s
        fail drop/VDD: 1.133 % (at most 1), 7.93 mV at clkbuf_leaf_200_clk (55.188, 330.21)
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 80 of the die's 400 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  OPEN  goals        1 of 2 items passed
        fail bench_min_hit_beats_per_kcycle: 999.5 (at least 1000) [open: ...]

================================== ============================================
Figure                             Value
================================== ============================================
Setup slack, worst mode and corner +27.1 ps (func SS)
Hold slack, worst                  +11.6 ps (FF)
Power on the virus window (TT)     81.2 mW
Static drop                        VDD 1.133% (limit 1.0%), VSS 0.71%
Cells at synthesis                 37,201 (sign-off's count)
Clock tree (SS, registers)         297 to 330 ps, spread 32.8 ps
SLVT share                         20.6%
Utilization with macros            58.5%
================================== ============================================

The drop fails at one spot. Rows at y = 330.2 um start at x = 54.70 um, beside the
state macro's east edge, and the nearest M5 strap of the channel grid is at 59.7 um,
since the strap at 54.3 um falls inside the macro's own grid. Those 5 um of M1 and M2
rail feed two clock leaf buffers at the row's end, and the drop climbs from 0.6 mV to
7.9 mV along them. The first layout (0.82%) had no such load at a row end. We halved
the channel's strap pitch to 2.7 um (commit after this record's run); that layout is
not signed off yet (see below). The streamed beats remain the open goal from
milestone 1.

The top
-------

The top was run whole with pending rows for the slice's drop and for ``levels``,
which reads the slice's verdict (FAIL) on this GDS. ``signoff run -j 12
signoff/l2_top.toml --record``, 108 minutes, 83 of them in DRC::

  SIGNOFF OPEN l2_top (not signed off): 28 passed; open: levels;
  not applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack        48 of 48 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
        drop/VDD: 1.093 % (at most 1.4), 7.65 mV at u_slice7
        drop/VSS: 1.1203 % (at most 1.4), 7.84 mV at u_slice5
  PASS  drc          3 of 3 items passed
        note: the deck ran on 941 of the die's 4704 windows; --seed draws others
  OPEN  levels       0 of 1 items passed
        fail l2_slice: build/signoff/l2_slice/report.json says FAIL [open: ...]

Every class that the first run left open is closed at the top: the port buffers, the
shift-mode removal at ``u_core_reset`` (hold repair in shift mode now pads it), the
n-wells (every row filled), the drop and the gate-level runs from random starts.

================================== ============================================
Figure                             Value
================================== ============================================
Setup slack, worst                 +8.6 ps (func SS, ``cl_snp_req_valid`` into
                                   the snoop spine)
Hold slack, worst                  +7.3 ps (FF)
Power on the virus window (TT)     656.2 mW, 640.8 of it in the eight slices
Static drop                        VDD 1.093%, VSS 1.120% (limit 1.4%)
Cells at synthesis                 33,190 (sign-off's count); 71,858 placed
Clock tree (SS)                    registers 559 to 617 ps, slice clock pins 264
                                   to 281 ps (the slice adds about 315 ps)
Mutants                            27 of 30, 14 of 20
DRC                                no marker outside the rules that stock
                                   blocks break (522,566 markers in those)
================================== ============================================

The drop at each slice instance (``make ir-by-instance``) is 0.66% to 1.09% on VDD
and 0.70% to 1.12% on VSS, highest at the east slices. With the slice's own drop on
top (1.133% in this run, 0.46% on the layout with the denser channel straps) the
cells of slice 5 see up to about 2.25% against the 2.4% that the two levels share.

Flat timing
-----------

``make flat-timing-all`` on sign-off's netlists and parasitics of both runs (the
top with all eight copies of the slice's netlist and SPEF):

=========== ============= ============== ==========================================
Mode        Corner        Setup WNS      Hold worst slack
=========== ============= ============== ==========================================
func        SS            +13.1 ps       +18.8 ps
shift       SS            +55.3 ps       +18.8 ps
func        FF            +220.1 ps      +1.3 ps
shift       FF            +509.0 ps      +1.3 ps
=========== ============= ============== ==========================================

No endpoint fails. The worst hold paths at FF are the top's own ``mem_wb_data``
output ports (+1.3 ps flat, +7.3 ps in the top's run, which reads the port's
reference differently). Paths that cross a slice edge have more: setup +33.6 ps at SS
(``u_slice7`` response queue into the response spine's arbiter) and hold +44.7 ps at
FF. The slice response queue into the top's response spine, which missed by 339.8 ps
against views without wires, now meets: the top's tree clocks the slices' pins about 315 ps ahead
of its own registers, the slice's own insertion.

The slice with the denser straps
--------------------------------

The slice was rebuilt with the channel's M5 straps every 2.7 um (commit 3398841; route
WNS +20.3 ps, hold +12.1 ps, no router violation) and run whole again, ``signoff run
-j 12 signoff/l2_slice.toml --record`` (60 minutes)::

  SIGNOFF OPEN l2_slice (not signed off): 27 passed; open: goals;
  not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  ir           2 of 2 items passed
        drop/VDD: 0.46486 % (at most 1), 3.25 mV at u_state.u_macro (49.371, 318.192)
        drop/VSS: 0.48029 % (at most 1), 3.36 mV at u_state.u_macro (49.371, 318.192)

================================= =========================== ===========================
Figure                            Second layout               Denser channel straps
================================= =========================== ===========================
Drop, VDD and VSS                 1.133%, 0.715%              0.465%, 0.480%
Setup and hold slack, worst       +27.1 ps, +11.6 ps          +23.8 ps, +12.0 ps
Power (TT, virus window)          81.2 mW                     80.1 mW
Placed cells, utilization         51,726, 58.5%               51,628, 58.2%
Mutants                           28 of 30, 15 of 20          28 of 30, 15 of 20
Verdict                           FAIL (ir), open goals       OPEN (goals)
================================= =========================== ===========================

runs/signoff.csv now holds this run's slice figures. The picture
runs/l2_slice_route.png is this layout.

The top rebuilt on this slice
-----------------------------

At the end of the session the top was rebuilt on this slice (router WNS +5.6 ps, hold
+10.0 ps, no router violation) and checked with ``--only slack,electrical``; it was
not run whole::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        47 of 48 items passed
        fail setup/func/SS: -0.001269 ns (at least 0), cl_req_addr[8] to
        u_req_spine.g_half[0].free_count[1]$_SDFF_PP1_/D; 1 of 31211 endpoints miss

Flat timing on the router's netlists and parasitics gives the same picture: every
path that crosses a slice edge meets (setup +56.1 ps at SS, hold +10.0 ps at FF),
and the one miss is that input path of the top, by under 0.1 ps.

What stays open
---------------

* The top's whole run above read the slice of the second layout. The top rebuilt on
  the final slice misses setup by 1.3 ps on one input-port path, to be mended by an
  ECO or a little more margin on the request spine's counters, and must then be run
  whole so that ``levels`` reads the slice's OPEN.
* The slice's streamed beats (999.5 per 1,000 cycles): design review finding 26.
* The top must be rebuilt on the new slice, and run whole again, before ``levels``
  can pass; the top is then judged with the slice of that commit.
* The top's DRC sample is 941 of 4,704 windows and the slice's 80 of 400; other
  windows are unchecked.
