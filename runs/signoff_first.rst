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

TOP_SECTION
