First whole sign-off of both levels
===================================

Both levels were taken to GDS and run through the whole ``signoff run``, slice first.
The verdicts below are sign-off's own. Each level was also run with ``--only`` on the
groups that its later layouts changed, into folders of their own.

The slice
---------

The first whole run of the slice (flow of commit 137a111, RTL of commit dbfb9e9,
77 minutes at 8 jobs) ended::

  SIGNOFF FAIL l2_slice (not signed off): 22 passed; failed: gatesim, power, ir,
  electrical, record; open: mutants, goals

==================== ============================================================
Check                Cause and what followed
==================== ============================================================
gatesim              The ``faults`` and ``errors`` runs failed on both netlists from
                     every start: the bench plants faults by macro instance name,
                     and the flat netlist names a macro ``\u_tag.u_macro``. The fault
                     package now matches flat names too; both runs then passed on the
                     final netlist (Verilator, the command's own build).
power, ir            ``macro_mw`` of 0.0 for the check and state macros is refused
                     (a power must be above zero). Those entries are gone, since the
                     Liberty power of those macros already exceeds the estimate.
electrical           18 input ports met logic with no buffer. The slice now buffers
                     every switching port.
record               no ``runs/signoff.csv`` row yet.
mutants (open)       20 of 30 with the bench of that time; the bench now catches
                     27 of 30 and 15 of 20 (``--only mutants``).
goals (open)         999.5 streamed beats per 1,000 cycles during a March range,
                     listed in signoff/pending.
==================== ============================================================

After the port buffers, a run of the layout groups (``--only placement, electrical,
parasitics, slack, clocks, routing, power, ir``) passed all but ``electrical``:

::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst rebuffer313/A 0.3393 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
        note: static, with ideal supplies: VDD over its 220 pin shapes on M6

================================= ===================================
Figure (port-buffer layout)       Value
================================= ===================================
Setup slack, worst mode and corner +30.5 ps
Hold slack, worst                  +9.6 ps
Power on the virus window (TT)     80.1 mW (57.5 mW in the SRAMs)
Static drop, worst rail            0.82% (limit 1.0%)
Clock latency, skew, port skew     303 ps, 40.6 ps, 20.8 ps
Cells (no fill or taps)            50,352, 58.1% of the core with macros
================================= ===================================

The seven pins are the loads of one INVx1 that setup repair put in, whose slew the
router read under the limit. The flow now repairs slew and capacitance with 15% and
10% in hand, but that repair does not touch cells that only setup repair sized, and on
the final layout (flow of commit 016b87b) ``--only electrical, slack`` still gave::

  fail slew/func/SS: 7 pins over; worst rebuffer313/A 0.3395 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: cl_snp_rsp_ready
  PASS  slack        36 of 36 items passed      (setup +29.3 ps, hold +10.4 ps)

Both are open. The port buffer of ``cl_snp_rsp_ready`` was taken out by setup repair
during placement. A second whole run of the slice on this layout was started and then
stopped after 50 minutes (lock, design, size, structure, crossings, LVS and
equivalence had passed), so that the top's whole run could finish in this session.

The top
-------

The top's first whole run (commit ed95936, slices as the views of commit 016b87b) read
the DEF with its 5 million fill cells and grew past 31 GB of memory in 35 minutes; it
was stopped. The routed database then had its fill taken out (``remove_fillers``) and
the whole run was started again at 15:57 with 12 jobs. By the time this record was
written it had given a verdict in 26 checks; DRC, levels, goals and record were still
running (DRC works through 941 windows of the 250 MB stream file, 283 done after
70 minutes), and the session's end stopped it::

  PASS  lock, size, placement, structure, design, crossings, equiv, parasitics,
        corners, bench, rtl, grid, coverage, macros, exceptions, clocks,
        constrained, mutants, sdc, routing
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 2 ports meet logic with no buffer or pad between: cl_req_valid, rst_n
  FAIL  slack        45 of 48 items passed
        fail removal/shift/SS: -0.085362 ns (at least 0), rst_n to u_core_reset.first$_DFF_PN0_/RESETN
        fail removal/shift/TT: -0.065701 ns
        fail removal/shift/FF: -0.05469 ns
  OPEN  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed2, seed3, ones: Assertion failed in
        l2_top_tb.dut.u_u_slice0.go_kept: predicted request issue did not happen
  ERROR power, ir    power.macro_mw: fakeram_256x128 must be a macro of the layout
  FAIL  lvs          6 of 7 items passed
        fail wells: 36096 n-wells reach no tap (fill every row)
  N/A   antenna      the kit has no antenna rules

What each class means:

* ``lvs`` wells: without fill, a cell's n-well reaches a tap only where cells abut.
  The top's rows must be filled, but with cells that keep the count far below five
  million (the bands are mostly empty rows); that is the next layout change.
* ``slack`` removal in shift mode: the layout flow repairs hold only in functional
  mode, where the reset pins are asynchronous inputs; shift mode drives them against
  the scan clock. Sign-off's constraints allow no positive minimum input delay, so the
  flow has to repair shift-mode hold on these pins.
* ``electrical`` port buffers: setup repair took out the buffers of two ports, as at
  the slice.
* ``gatesim``: from a random start the top's reset register reaches the slices a cycle
  or two after their registers start to run, and the slice's own assertion
  ``go_kept`` fires in that window. The bench passes on the RTL and from the first
  random start; the runs from the others and from all ones stop at the assertion.
* ``power``, ``ir``: the top named the SRAMs in ``macro_mw``, but they are no macros of
  the top's layout. The configuration now gives the slice's own power (80.1 mW), and
  a run of ``--only power, ir`` with it passed power (4 of 4 items). Its drop tables
  for VDD, read by ``make ir-by-instance``, give 1.51% in the top's own cells, against
  the 1.4% limit, and at the slices' supply pins::

    VDD    u_slice0      11.95 mV   1.707%        VDD    u_slice4      14.91 mV   2.130%
    VDD    u_slice1      11.71 mV   1.672%        VDD    u_slice5      15.07 mV   2.153%
    VDD    u_slice2      13.24 mV   1.892%        VDD    u_slice6      15.49 mV   2.212%
    VDD    u_slice3      13.42 mV   1.918%        VDD    u_slice7      15.02 mV   2.146%
    VDD    top cells     10.58 mV   1.512%

  The slice's own 0.82% comes on top, so the drop at a slice's cells reaches about
  3.0% against the 2.4% that the two levels share. The top's grid (M7 straps, the M8
  and M9 mesh at the bump pitch, five feed points a bump) needs more metal. The VSS
  table had not finished when this record was written.

The top's slack in functional mode passes at every corner, but it is judged against
the slice views without wires; flat timing (runs/flat_timing_first.rst) is the true
figure.

