CI layout checks seen failing
=============================

The CI flow of ``l2_slice`` (``make ci-flow``) runs synthesis, floorplan,
power grid and placement, then the equivalence check and the floorplan check.
On the slice RTL it took about two minutes at 4 threads. Each layout step must
stop on a constraint that matches nothing, an unconstrained endpoint, an
illegal macro or cell, and a supply pin on no net. The floorplan check must
stop on a macro turned the wrong way, a pin on the wrong edge, a cell in a
keep-out and an over-long chain. Each was given one bad input, made from the
placed slice in a scratch folder outside the repository, and the good input
passes.

Bad inputs
----------

======================================== =========================================== ======
Bad input                                Seen                                        Exit
======================================== =========================================== ======
a ``set_false_path`` to a missing port   ``[ERROR STA-0366] port 'no_such_port' not  2
                                         found``, then the step stops
no output delay on the cluster outputs   ``check_setup: 267 unconstrained            2
                                         endpoint(s), first cl_req_ready``
tag macro moved onto the state macro     ``Check placement: fail, the placement is   1
                                         not legal``
VSS pin of one cell disconnected         ``Check power_grid: fail, 1 supply pin(s)   1
                                         are on no net``
``u_data_b1_h0`` turned R0 in the DEF    ``FAIL: macro u_data_b1_h0.u_macro at the   1
                                         west is turned R0, so its pins miss the
                                         channel``
``cl_rsp_valid`` moved to the south      ``FAIL: port cl_rsp_valid is on the south   1
edge                                     edge, not the north one``
a scan flop moved next to                ``FAIL: cell beat0_check\[0\]$_DFFE_PP_     1
``u_data_b1_h0``                         lies in the keep-out of
                                         u_data_b1_h0.u_macro``
``l2_top`` with 12 chains of its own     ``FAIL: chain 160 holds 1278 flops, over    1
(the interface's first count)            500``
``l2_top``'s chain 191 (``hclk``) read   ``FAIL: chain 191 on clk holds flops of     1
as a ``clk`` chain                       hclk``, and two faults on the chain counts
======================================== =========================================== ======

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
