l2_top: spine stages placed by hierarchy
========================================

The second top RTL has one stage of each spine per half of the row, meant to
stand a quarter of the row out from the middle. The placement script now puts
the registers of each stage into a region by their names
(``flow/l2_top/regions.tcl``, rules in ``setup.tcl``). A region spans the
height of its band and is as wide as its registers need at 35% fill, and
global and detailed placement keep every member inside it. The logic between
the registers and the repeaters are free.

============== ================================================================ ======== ================
Region         Registers                                                        Cells    x (um)
============== ================================================================ ======== ================
north, q0 q1   ``u_req_spine.g_half[*]``, ``u_snp_spine.g_half[*]`` (but the    1,358    194.8 to 224.2,
               free counts), ``u_rsp_spine.g_half[*].u_stage``,                 each     613.6 to 643.0
               ``u_snp_rsp_spine.g_half[*].u_stage``
north, m       the spines' port stages, free counts and order counts             668      411.6 to 426.1
north, h0 h1   ``u_sched.cmd_valid``, ``cmd_op``, ``cmd_range``, ``cmd_way``,   97 each  309.2 to 319.2,
               ``slice_qmask``, ``u_err_log.staged_*``, by slice half                    518.6 to 528.6
south, q0 q1   ``u_mem_spine.g_queue[0,1]`` and ``[6,7]``, ``g_far[*]``, the    1,546    188.2 to 230.7,
               far valid bits, credits and beat valids of those slices          each     607.1 to 649.6
south, m       ``g_queue[2..5]``, ``fill_mid_*``, ``ack_mid_*``, the port        3,237    374.4 to 463.4
               registers
============== ================================================================ ======== ================

The quarter points are the centres of the channels between slices 1 and 2 and
between 5 and 6. The regions were checked in the placed DEF: the 546
registers of ``u_rsp_spine.g_half[0].u_stage`` lie between x = 194.8 and
222.8 um and y = 435.5 and 476.8 um.

Runs
----

================================================ ======== ============ ========== ==========
Run                                              Slice    Top cells    WNS (ps)   TNS (ps)
================================================ ======== ============ ========== ==========
first round, no regions (first top RTL)          first    61,736       -211.6     -17,093
regions                                          08:03                 -346.2     -30,468
more memory spine rules                          08:05    73,140       -390.7     -51,433
the same netlist, no regions                     08:05                 -273.0     -15,320
regions, slice of 08:17                          08:17                 -444.2     -78,098
regions, pins on 30% of the edge, not 60%        08:20    72,390       -404.7     -47,787
the same, repeaters from BUFx4 up                08:20                 -294.1     -30,328
the same netlist, repeaters from BUFx4, no       08:20                 -59.9      -1,195
regions
final scripts, regions                           08:23    70,041       -237.3     -9,393
the same netlist, no regions                     08:23                 -119.9     -3,263
================================================ ======== ============ ========== ==========

The slice column gives the RTL time of the slice view that the top was timed
with. Top cells are placed cells without taps. The run with the final scripts
is this round's result, made by the Makefile: an outline of 837.76 um by
484.38 um with slices 94.72 um wide, 11,333 registers in 32 chains (31 on
``clk`` of up to 363 flops and the 79 flops of ``hclk``), 81 clock gates, 77%
utilization with the slices counted, placement overflow 0.0945 and 2.3% SLVT.
99 endpoints fail. The picture ``l2_top_place.png`` shows it, with the stage
registers gathered at the quarter points and the middle.

Placing the stages at the quarter points made the top worse, not better. Left
free, the placer draws the stages about halfway toward the middle (in the
last pair of runs ``u_req_spine.g_half[0]`` at a mean x of 318 um and
``u_rsp_spine.g_half[0].u_stage`` at 326 um, where the quarter point is at
209.5 um and the middle at 418.9 um). The misses then move from the ports to
the outer slices: ``u_slice7`` to ``u_snp_spine.g_half[*].entry_offer``
(-120 ps), ``u_req_spine.g_half[*].g_entry[*].data_q`` to ``u_slice0`` and
``u_slice7`` (-65 ps). The setting ``spine_regions`` in ``setup.tcl`` turns
the regions off.

Failing paths
-------------

Of the run with the final scripts, grouped by start and end:

======== ========= ==================================================================
WNS (ps) Endpoints Path
======== ========= ==================================================================
-237     16        ``cl_req_addr`` port to ``u_snp_spine.g_half[*].entry_offer``
-231     16        ``cl_req_addr`` port to ``u_req_spine.g_half[*].entry_offer``
-137     4         ``cl_req_addr`` to ``u_req_spine.g_half[*].from_first``
-131     18        ``cl_req_addr`` to the snoop and request entries' ``tag_q``
-115     2         ``scan_in`` to the first flops of chains in the south quarter
                   regions (``u_mem_spine.g_far[*].fill_data_q``)
-114     3         ``u_core_reset.second`` to ``rst_n`` of slices 7, 6 and 0
-100     8         ``cl_snp_req_addr`` to ``u_snp_spine.g_half[*].from_first``
-57      4         ``u_req_spine.g_half[*]`` entries to ``u_slice0``
======== ========= ==================================================================

Three causes stand out:

* The request and snoop spines decide a stage's offer from the port's inputs
  in the cycle they arrive. After the 420 ps input delay, the worst path of
  an earlier run with weak repeaters spent 390 ps in repeaters and 390 ps in
  ten levels of offer logic::

     420.00  420.00 ^ input external delay
      19.44  439.44 ^ cl_req_addr[6] (in)
      ...
      86.80  829.91 ^ max_length46014/Y (BUFx2_ASAP7_75t_R)
      67.08  896.99 ^ _42743_/Y (AO32x1_ASAP7_75t_SL)
      ...
      40.52 1218.49 ^ _50469_/Y (AND3x1_ASAP7_75t_R)
   -350.94   slack (VIOLATED)

  With strong repeaters the wire of about 210 um takes some 130 ps, and the
  path still misses by about 70 ps, so it needs a register at the middle.
* The core reset leaves one synchronizer flop near the middle and reaches
  every register of the row in the same cycle. The slice view asks 515 ps of
  setup at ``rst_n``, so the required time at a slice pin is 395 ps. With
  weak repeaters this was the worst group (-405 ps).
* The scan chains that the stitch builds from the south quarter regions end
  far from their ports in the middle of the north edge.

With weak repeaters the memory spine's port also failed (``rd_out_valid`` to
``rd_select``, -316 ps): it picks a queue in the middle, reads it at a quarter
point and brings the entry back in one cycle, a round trip of about 420 um.
In the last run this group is down to -27 ps.

Fix
---

For the layout, the pins now take the middle 30% of each edge instead of 60%.
At 60% the request pins lay 250 um west of the middle, and a request to the
east stage crossed the row twice (-444 ps, TNS -78,098 ps). At 30% TNS fell
by 39%. Repeaters now come from BUFx4 up (BUFx2 and BUFx3 are barred in the
top's placement), which took the worst path from -405 ps to -294 ps and the
reset paths from -405 ps to -220 ps on the same netlist, for 850 um2 of area.

The rest needs the top RTL: a register stage for the request and snoop
inputs at the middle before the quarter stages, and a core reset carried by
one register per quarter, as the budgets document asks. The slice should
register ``rst_n`` at its pin, which would take its 515 ps of setup off the
top. Until the port stage is in, the quarter-point regions cost about 120 ps
against free placement.

Not checked
-----------

The slice port budgets of the constraints are still 220 ps in and 140 ps out,
and the budgets document now asks 295 ps and 230 ps for stages at the quarter
points. With those, the slice view's arcs change and these figures with them.
Hold, the clock tree and routing are later stages.
