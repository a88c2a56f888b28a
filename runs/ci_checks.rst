CI layout checks seen failing
=============================

The CI flow of ``l2_slice`` (``make ci-flow``) runs synthesis, floorplan,
power grid and placement, then the equivalence check and the floorplan check.
On the slice RTL it took about two minutes at 4 threads. Each layout step must
stop on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro or cell, and a supply pin on no net. The floorplan check must
stop on a macro turned the wrong way, a pin on the wrong edge, a cell in a
keep-out, an over-long chain and a test enable that does not come from
``scan_en``. Each was given one bad input, made from the
placed slice in a scratch folder outside the repository, and the good input
passes.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 35 55 10

   * - Bad input
     - Seen
     - Exit
   * - a ``set_false_path`` to a missing port
     - ``[ERROR STA-0366] port 'no_such_port' not found``, then the step stops
     - 2
   * - no output delay on the cluster outputs
     - ``check_setup: 267 unconstrained endpoint(s), first cl_req_ready``
     - 2
   * - tag macro moved onto the state macro
     - ``Check placement: fail, the placement is not legal``
     - 1
   * - VSS pin of one cell disconnected
     - ``Check power_grid: fail, 1 supply pin(s) are on no net``
     - 1
   * - ``u_data_b1_h0`` turned R0 in the DEF
     - ``FAIL: macro u_data_b1_h0.u_macro at the west is turned R0, so its pins miss the channel``
     - 1
   * - ``cl_rsp_valid`` moved to the south edge
     - ``FAIL: port cl_rsp_valid is on the south edge, not the north one``
     - 1
   * - a scan flop moved next to ``u_data_b1_h0``
     - ``FAIL: cell beat0_check\[0\]$_DFFE_PP_ lies in the keep-out of u_data_b1_h0.u_macro``
     - 1
   * - ``l2_top`` with 12 chains of its own (the interface's first count)
     - ``FAIL: chain 160 holds 1278 flops, over 500``
     - 1
   * - ``l2_top``'s chain 191 (``hclk``) read as a ``clk`` chain
     - ``FAIL: chain 191 on clk holds flops of hclk``, and two faults on the chain counts
     - 1
   * - SE of clock gate ``clockgate$_1`` moved to a net of its own
     - ``FAIL: test enable of clockgate$_1 does not come from scan_en``
     - 1

The first four are the layout tool's own checks, named in ``tools/hooks``. The
rest are ``scripts/check_floorplan.tcl``. The row of 12 chains was a real
fault of the top, which the interface then mended with 32 chains (31 on
``clk`` and one on ``hclk``). In the last row the flow's own setting was the
bad input.

Good inputs
-----------

With the project's constraints the same placed database ends::

  placement pass, power_grid pass (0 found), clocked pass (0 found), timed pass (0 found)

and the floorplan check prints::

  outline 100.33 x 394.20 um, aspect 3.93, utilization 0.571 with macros
  signal pins by layer: M3 663 M5 662
  scan: 8073 flops in 20 chains of 397 to 404
  check_floorplan l2_slice: pass

``signoff run --early`` on the placed DEF passed lock, placement (taps of all
60,279 cells), exceptions, constrained and sdc in both modes, in five
minutes. On the top's synthesized netlist, with the slice's SS, TT and FF
views, it passed the same four checks. Both make the ``early`` target, which
``make ci`` runs after ``ci-flow``.

A whole CI run
--------------

``make ci`` ran once end to end on a copy of the working tree (RTL of 08:19)
with an empty build folder and an empty ``HOME``, at 4 threads, while other
jobs loaded the machine. It passed (exit 0) in 20 min 32 s:

=============================================== ============ ===========================
Part                                            Time         Verdict
=============================================== ============ ===========================
sign-off of ``l2_slice``: lock, design, bench   8 min 43 s   PASS, 3 passed (bench 522 s)
sign-off of ``l2_top``: lock, design, bench     2 min 52 s   PASS, 3 passed (bench 169 s)
slice synthesis to placement                    1 min 8 s    WNS +28.6 ps, TNS 0
equivalence of the placed slice                 25 s         EQUIVALENT (exit 0)
floorplan check of the slice                    10 s         pass, 7,584 flops in 20
                                                             chains of 364 to 380
``--early`` on the placed slice                 4 min 15 s   PARTIAL, 5 passed
slice views, top synthesis, ``--early`` on the  3 min        PARTIAL, 4 passed
top's netlist                                                (placement not applicable)
=============================================== ============ ===========================

The sign-off runs end ``SIGNOFF PARTIAL`` because ``--only`` and ``--early``
leave checks out, which is their best verdict. The flow edits made after
08:19 (the top's repeaters and pin span) do not touch what CI runs.

With the mutant check
---------------------

Once both benches passed, ``make ci`` gained sign-off's mutant check at both levels
(8 jobs). A clean clone of commit 6df98e7, with an empty ``HOME``, passed it (exit 0)
in 41 min 34 s. Both mutant checks end ``OPEN`` under their pending rows, and the top's
takes about 25 minutes of that, so CI is now well above the 20 minutes it aims at.

The later commits changed the slice's posted-write chain (a32ced3) and the top's port,
reset and memory-pick registers (d4d180c). On those we ran the parts again rather than
the whole target: the slice's design, bench and mutant checks (bench PASS on all twelve
runs, mutants OPEN at 20 of 30), the top's design and bench checks (PASS, sixteen
items), and ``make ci-flow early`` on a clean clone of 56ee723 (exit 0 in 8 min 56 s,
equivalence EQUIVALENT, slice synthesis 37,213 cells with the estimate 6 ps inside the
clock, top synthesis 30,828 cells). The top's mutant check was not run again on d4d180c.
