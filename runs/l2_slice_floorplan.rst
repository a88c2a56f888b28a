l2_slice: floorplan from the data flow
======================================

The floorplan script finds the twelve macros by master and instance name and
places them from their sizes, so the figures below follow from the LEF and the
synthesized netlist. The run recorded here is the first with the slice RTL.

Outline
-------

Each SRAM column holds one check macro (42 um) and four data macros (84 um)
with 0.48 um between them, 379.92 um in all. A 12 um band under the columns
holds the memory side's logic, and 1.08 um at each short edge keeps the pins
off the outer rails, so the slice is 394.20 um tall. The width gives 53%
utilization with macros counted, and at least the two columns (33.44 um), the
tag macro (33.25 um) and gaps of 12 um east and 16 um west of it, which is
94.7 um. With 6,504 um2 of cells and 14,430 um2 of macros the width came out
at 100.22 um, so the channel between the columns is 66.78 um wide.

Macros
------

================ ============== ======= ================================================
Macro            Place          Turned  Reason
================ ============== ======= ================================================
u_check_h0,      west column,   MY      pins face east into the channel; check macro
u_data_b0..3_h0  north to south         first, then banks 0 to 3
u_check_h1,      east column,   R0      pins face west into the channel
u_data_b0..3_h1  north to south
u_tag            channel,       R0      10 um under the north edge, 12 um from the east
                 north end              column, pins toward the 21.5 um west gap
u_state          under u_tag    MY      4 um gap, pins toward the east gap
================ ============== ======= ================================================

Beat 0 (banks 0 and 1) lies in the northern half, nearest the response logic,
as the read path wants. Every macro sits on the 0.048 um M4 track pitch, where
its pins meet tracks.

Keep-outs and hold room
-----------------------

Rows are cut 1.08 um from every macro edge. Beside each pin edge, a soft
blockage keeps global placement out and leaves the room to hold buffers,
which the SRAM inputs need after the clock tree (about 70 ps, some five
BUFx2 of 0.073 um2 a pin):

============== ============ ============== ========== ================
Macro          Input pins   Buffer area    Edge       Strip (density)
============== ============ ============== ========== ================
data           138          50 um2         84 um      2.16 um (28%)
check          74           27 um2         42 um      2.16 um (30%)
tag            264          96 um2         46.8 um    4.32 um (48%)
state          142          52 um2         28 um      4.32 um (43%)
============== ============ ============== ========== ================

That is 1,658 input pins in all. Not every pin will need five buffers (the
write data come from line buffer flops several gates away), so the strips hold
the worst case.

Taps
----

TAPCELL_ASAP7_75t_R every 25 um along each row, with end caps at macros.
Rows beside the tag and state macros that tapcell leaves without a tap get one
in their middle (none were needed in this run). Signoff's early run judged
every one of the 60,279 placed cells to lie within the kit's tap distance.

Pins
----

The 726 north pins (``cl_``, ``ctl_``, ``scan_``, clock and reset) lie over the
channel between the column keep-outs, 64.6 um, and the 599 south pins
(``mem_``) along the whole south edge. Each edge takes its buses in the order
of the top's spines, bit 0 first, west to east, and its pins alternate
between M3 and M5 at a 0.089 um step (two pins of one layer are 0.178 um
apart, five M3 or three M5 tracks).

Power grid
----------

============ =============================== =============================================
Layer        Shapes                          Use
============ =============================== =============================================
M1, M2       0.018 um rails on every row     cells
M5           0.12 um pairs, 5.4 um pitch     up the channel
M5           0.12 um pairs, 2.16 um pitch    over each macro, across its M4 supply stripes
M6           0.288 um pairs, 5.4 um pitch    across the slice, supply pins at both long
                                             edges
============ =============================== =============================================

Straps are snapped to routing tracks. The 512 read bits and 64 check bits of
an access leave one column and run north in that half of the channel, and the
write data run south to it, about 1,150 wires in a half channel of 33 um. An
M5 pair every 5.4 um covers 8 of 112 M5 tracks (7%), so such a half has
about 640 free M5 tracks and 920 M3 tracks for them. M6 straps run across and
cost the bus no vertical track. Over the macros the denser M5 straps take
tracks that no bus needs. ``check_power_grid`` passed on both nets, and 16
M5-M6 vias fall away in the 0.48 um gap between the rows of banks 0 and 1
(PDN-0195), where neighbouring vias connect the same straps.

Not checked
-----------

Static IR drop of this grid has not been run. Routing congestion of the
buses in the channel is not known until global routing.
