l2_slice: first placement of the RTL
====================================

The slice RTL went through floorplan, power grid, scan swap, global placement,
scan stitching and timing repair at SS with the project's functional
constraints (5% derates, 28.2 ps of setup uncertainty, ideal clocks). It
placed legally with every check of the step passing, but the worst setup
slack stayed between -102 ps and -177 ps over six revisions of the RTL,
against the target of -47 ps. The figures below are of the sixth revision.

=============================== ============ ===============
Figure                          Floorplan    Placed
=============================== ============ ===============
Cells (taps apart)              49,059       61,422
Outline (um)                                 100.82 x 394.20
Utilization, macros counted     53.0%        57.0%
WNS at SS (ps)                  -282         -130
TNS at SS (ps)                  -124,033     -112,802
Failing endpoints                            1,272
Global placement overflow                    0.0997
SLVT share of cells                          15.8%
=============================== ============ ===============

The picture ``l2_slice_place.png`` is drawn from the placed DEF by
``make pictures`` (``flow/picture.tcl``). The logic gathers in the northern
two thirds of the channel, and the strips beside the macro pins stay free.

Cause
-----

The misses are in the RTL, not in the layout. The worst paths are chains of
25 to 30 gates with short wires, almost all SLVT after repair, and more
repair effort made them no better. The RTL changed between runs:

================================================= ============ ==========
Placement settings                                RTL          WNS (ps)
================================================= ============ ==========
flow defaults                                     first        -152.9
higher effort                                     first        -157.2
flow defaults                                     second       -177.3
higher effort, area priced at 30% of period       second       -200.6
flow defaults                                     third        -137.4
flow defaults                                     fourth       -176.1
slew repair again after setup repair              fifth        -101.7
the same                                          sixth        -129.5
================================================= ============ ==========

The tag path, for example, leaves the macro at 240 ps and spends the rest of
the cycle in gates::

  239.80  239.80 v u_tag.u_macro/rd_out[150] (fakeram7_64x256)
   36.88  276.68 v remap14454/Y (AO21x2_ASAP7_75t_SL)
  ...
   30.19 1029.12 v _089788_/Y (AO221x1_ASAP7_75t_SL)
  -157.21   slack (VIOLATED)

Grouped by start and end register (sixth revision):

======== ========= ========================================================
WNS (ps) Endpoints Path
======== ========= ========================================================
-130     124       tag macro output to ``buffer_line``
-125     28        tag macro output to ``fill_beats``, ``pin_valid``, ``pin_way``
-122     7         ``beat0_data`` to ``u_response_queue.entry``
-120     12        tag macro output to ``buffer_state``
-120     4         ``u_wait_queue.occupied`` to ``u_wait_queue.older_q``
-118     32        tag macro output to ``buffer_poison``
-117     312       tag macro output to ``s2``
-117     248       tag macro output to ``u_snoop_queue.entry``,
                   ``u_wait_queue.entry`` and ``owner_id``
======== ========= ========================================================

In the first runs the worst were ``beat1_data`` to ``u_event_queue.entry``
(-177 ps), ``beat0_data`` to ``u_response_queue.entry`` (-166 ps, 524
endpoints) and the tag macro's output to the line buffer data
(``g_line.g_half.data_q``, -156 ps, 2,048 endpoints).

Three RTL structures cause nearly all of it:

* SEC-DED correction of a registered beat and the classification of its error
  into an event go into the response and event queues in the same cycle.
* The compare stage decides hit, way, victim and line buffer allocation from
  the tag macro's output and loads the line buffers (data, mask, line, state,
  owner) in the same cycle, so 2,500 buffer flops hang on the compare.
* The request and wait queues drive the tag and state macro addresses through
  their selection logic in one cycle, and ``s2`` drives the check macros'
  write data.

Fix
---

None in the layout. The RTL needs a register after the compare before the
line buffers are loaded, the error classification one cycle after the
correction, and a registered macro address. These were passed to the slice
RTL.

Not checked
-----------

Hold, the clock tree and routing are later stages. The hold room beside the
SRAM pins (soft blockages of 2.16 um at data and check macros and 4.32 um at
the tag and state macros) was placed but not yet used.
