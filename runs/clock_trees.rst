Clock trees of the slice and the top
====================================

Until now both levels built their tree with the builder's own settings, from
the shared tree stage. The tree stage now reads a clock script of each level
(``flow/l2_slice/clock.tcl``, ``flow/l2_top/clock.tcl``) and keeps only the
repair part for itself. Figures below are from the tree stage's database,
timed one corner a session with placement estimates and the functional
constraints. "Before" is the current build (``build/l2_slice``,
``build/l2_top``). "After" is, for the slice, the tree stage and global
route run with the final script on a copy of the slice placed from synthesis,
and, for the top, the tree stage run again on the current top's placement.

The slice
---------

The root enters at the ``clk`` pin over the north end of the channel, and the
builder carries it down the channel to the south band. Leaves take up to 24
registers within 20 um, which gave 20 ps less insertion than the builder's own
clusters. A fixed repeater pitch of 60 um added 70 ps and was dropped. Clock
gates whose registers lie more than 10 um away (61 of 755) are moved to their
registers before the tree.

Every macro gets a hard keep-out of 6.48 um (its halo, its hold strip and four
rows) for the length of the tree step. Leaf buffers at the ends of rows that
start at a macro edge caused the drop at ``clkbuf_leaf_200_clk`` beside the
state macro in the second sign-off run. The keep-outs are removed before the
final legalization, so that hold buffers can still use the strips.

The SRAM clock pins are taken off the net before the tree is built, so that
the tree is balanced over the registers alone, and then get a branch of their
own. Pins within 20 um of each other share one BUFx8 beside them (the tag and
the west check macro, the two state clocks), so there are 11 such buffers.
Those of the north three macro rows hang on one BUFx12 trunk, and those of
the south two rows on a second. Each trunk taps a net of the tree that feeds
only buffers, so no leaf net carries an SRAM. The tap is chosen by arrival:
nine candidate nets are tried with the trunk connected, and the one that
brings the trunk's pins nearest to 45 ps ahead of the registers is kept. Both
trunks ended on ``clknet_2_0__f_clk``, at 128 ps, with a branch delay of 117
to 125 ps.

Clocking the SRAMs ahead saves hold buffers, because their inputs need 50 ps
of hold. The read data leaves 218 ps after the SRAM clock and crosses the
slice, so it gains the same time. The critical path at global route in the
stock tree runs from the tag macro to the tag compare registers (``s2``).

"Before" is the stock tree of the current build (``build/l2_slice``). Figures are from the tree stage's database,
timed one corner a session with placement estimates and the functional
constraints, except the last two rows, which come from the flow's own
figures.

=================================== ============= =============
Slice                               Before        After
=================================== ============= =============
Register insertion, SS (min/max)    279 / 355 ps  285 / 369 ps
Register insertion, FF (min/max)    185 / 232 ps  185 / 239 ps
Register spread, SS / FF            29.6 / 19.4   37.0 / 24.4
Port registers spread, SS / FF      29.6 / 19.3   37.0 / 23.4
Registers, mean arrival SS          317           322
SRAM clock pins, SS (mean arrival)  304 to 321    229 to 276
Clock cells, channel                920           1,092
Clock cells in macro-edge strips    91            1
Clock cells in the south band       3             4
Hold buffers after the tree         1,309         1,063
of them into SRAM pins directly     149           1
Setup / hold WNS after the tree     +31.8 / +10.0 +27.8 / +10.0
Setup / hold WNS at global route    +2.4 / +10.2  +19.6 / +10.3
=================================== ============= =============

Spread is of the mean arrival at each pin, midway between early and late.
"Macro-edge strips" are the 6 um beside each macro edge (4 cells beside the
state macro, 79 beside the SRAM columns and 8 beside the tag macro before).
The worst path at global route is now again tag macro to ``s2[0]``, with 19.6
ps to spare::

    Startpoint: u_tag.u_macro (rising edge-triggered flip-flop clocked by clk)
    Endpoint: s2[0]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                                     19.58   slack (MET)

How we got there
~~~~~~~~~~~~~~~~

The first version of the script hung each SRAM clock pin on its own BUFx8,
whose input joined whichever tree net, leaves included, came nearest by
arrival. Seven of the thirteen landed on ``clknet_5_0_0_clk``, a net that also
clocks registers. Its edge slowed to 89 ps and its registers were clocked
about 20 ps late::

     9   55.46   88.61   66.18  305.81 ^ clkbuf_5_0_0_clk/Y (BUFx8_ASAP7_75t_SL)

Global route then missed setup by 14.8 ps (TNS -140.8 ps). A limit of two
SRAM buffers a net moved some macros onto leaf nets 20 to 40 ps behind the
registers and took 1,550 hold buffers. Leaving the SRAM pins to the builder,
with the keep-outs, was no better: the SRAM pins came 7 ps behind the
registers and global route missed by 16.4 ps on a register path.

Each run below went through global route. All but the stock tree started from one placement.

================================================== ============== ============
Slice tree stage, SRAM clocking                    Setup WNS at   Hold buffers
                                                   global route   after tree
================================================== ============== ============
Stock tree, no keep-outs                           +2.4           1,309
Keep-outs, SRAM pins on the builder's tree         -16.4          1,685
One buffer a pin on the nearest tree net, lead 30  -14.8          1,259
One trunk, one buffer a macro row, lead 30         +5.2           1,377
Two trunks, one buffer a macro row, lead 30        +1.4           1,311
Two trunks, one buffer a pin or pair, lead 30      -4.7           1,224
Two trunks, one buffer a pin or pair, lead 45      +19.6          1,063
================================================== ============== ============

A row buffer that drove both check macros and the tag macro across the
channel carried 87 fF at global route, and its slew of 133 ps made the tag
macro 28 ps later than placement had estimated, which cost the tag path. One
buffer beside each pin (or pair of pins) fixed that. At a lead of 30 ps the
taps landed one tree level too late (SRAMs 10 to 30 ps ahead), and 45 ps put
them one level earlier. Tightening ``-max_skew`` to 15 ps raised the
insertion by 45 ps and was dropped.

The registers' spread grew from 29.6 to 37.0 ps at SS, partly because the
two trunks load ``clknet_2_0__f_clk`` with their wire. The port registers lie
between 12 ps before and 25 ps after their mean, inside the 30 ps that the
ports allow, but the port skew at sign-off has not been measured on the new
tree.

The top
-------

The slices' timing views carry the clock pin's insertion as clock-tree path
arcs, and the builder already clocks each slice pin that much ahead of the
top's registers. Leaves of 24 registers within 20 um, as in the slice, were
tried on the current top's placement and dropped.

=================================== ============= ============= =============
Top (clk)                           Before        Clusters 24,  After
                                                  20 um
=================================== ============= ============= =============
Register insertion, SS (min/max)    611 / 743 ps  618 / 746 ps  611 / 743 ps
Register insertion, FF (min/max)    388 / 479 ps                388 / 479 ps
Port registers spread, SS / FF      23.1 / 28.9   12.3          23.2 / 29.2
Slice clock pins, SS                308 to 334    322 to 358    308 to 334
Clock cells, north / south band     473 / 416     543 / 597     473 / 416
Clock cells between slices          12            14            12
Hold buffers after the tree         3,001         4,215         3,209
Setup / hold WNS after the tree     +4.4 / +10.0  +6.4 / +9.9   +4.0 / +10.0
=================================== ============= ============= =============

The top's tree is still the builder's own, with no setting of the top's. A
slice pin at 322 ps on average plus the slice's own insertion (337 to 368 ps
late at SS, by its view) meets the top's registers at 678 ps within about
20 ps.

The top's clock gates
---------------------

The top rebuilt on the third slice (runs/signoff_third.rst) failed the
project's clock-tree check at SS: its registers spread over 68.7 ps (568.5 to
637.2 ps) against 60 ps. The builder balances gated branches against the free
tree only coarsely. At the tree's estimate the registers behind the memory
spine's read-queue gates came 35 ps before the mean, and those of the snoop
response skid 31 ps after it.

``flow/l2_top/clock.tcl`` now evens out each clock gate after the builder's
tree. It finds the registers of each gate through the buffers of its branch
and compares their mean arrival with that of every register of the top. A gate
more than 6 ps early gets a BUFx4 (SLVT) ahead of its clock input, one at a
time and at most four, and a buffer is kept only if it brings the registers
nearer to the mean. A gate more than 6 ps late tries the faster ICG cells and
keeps the best. Two passes run, since the mean moves with the first. On this
build the script delayed 8 gates and resized 21 (``build/l2_top/cts.log``)::

    clock gate u_mem_spine.g_queue\[0\].u_rd_queue.g_slot\[0\].u_slot_gate.u_icg: 34 registers at 654.9 ps, 676.7 ps behind 1 delay buffers (target 676.1)
    clock gate u_rsp_spine.g_half\[0\].u_stage.u_skid_gate.u_icg: 266 registers at 684.0 ps, 668.9 ps as ICGx1_ASAP7_75t_SL (target 676.1)
    clock gates delayed 8, resized 21, registers at 672.3 ps

Three other ways were tried on the third build's placement and dropped. The
builder's own skew setting at 0 and at 15 ps, and its tree-evening command,
gave wider spreads than its default of 25 ps. Moving a gate's clock input to
another net of the tree, nearer in arrival, loaded that net and moved up to
50 ps on the registers below it.

"Before" is the third build and "after" this build, both from synthesis with
the same RTL and slice. The routed rows come from ``make clock-tree`` on the
ECO database with the top's extracted parasitics (``build/l2_top/l2_top.spef``),
one corner a session, the other rows from the flow's logs.

=================================== ================= =================
Top (clk)                           Third build       Gates evened out
=================================== ================= =================
Register spread at the tree, SS     54.4 ps           31.7 ps
(placement estimate)
Registers routed, SS (min/max)      568.5 / 637.2 ps  572.4 / 627.4 ps
Register spread routed, SS / FF     68.7 / 39.7 ps    55.0 / 30.6 ps
Slice clock pins routed, SS         277.7 to 293.7    280.3 to 293.9
Clock cells, north / south band     not recorded      571 / 452
Clock cells between the bands       not recorded      15
Clock gates, north / south band     not recorded      50 / 45
Delay buffers ahead of gates        0                 8 (4 north, 4 south)
Hold buffers at the tree            4,675             3,740
Setup / hold WNS after the tree     -7.5 / +9.9 ps    -5.1 / +9.5 ps
Setup / hold WNS at global route    +3.0 / +10.1 ps   -0.7 / +10.2 ps
Setup / hold WNS routed             -28.1 / +5.8 ps   -23.2 / +3.3 ps
Setup / hold WNS after the ECO      +5.0 / +10.2 ps   +5.1 / +10.0 ps
(same ECO settings)
=================================== ================= =================

The routed rows are from the final build, whose ECO aims at more setup
margin (commit 1675f2f, runs/signoff_fourth.rst); the tree is the same, and
the first ECO of this tree gave a routed spread of 55.1 ps. The check now
passes at both corners, with 5.0 ps to spare at SS. Routing
widens the spread more than before, by 23.4 ps over the estimate at the tree
against 14.3 ps on the third build, and the cause of that was not looked into.
The slice clock pins
stay about 315 ps ahead of the registers' mean (286.5 against 600.4 ps at SS),
which the slice's own insertion takes up.

Gates of the AHB domain
-----------------------

The fifth build (runs/signoff_fifth.rst) failed the project's check at SS with
the core clock's registers over 103.8 ps and the ``hclk`` registers over 167.4 ps.
Synthesis had put two clock gates on the AHB slave's new address registers, and
the script evened every gate out against the mean of all the top's registers,
which the core clock sets, so it hung four delay buffers on each::

    clock gate clockgate$_26: 6 registers at 136.3 ps, 225.2 ps behind 4 delay buffers (target 652.0)

Each gate is now evened out against the registers of its own clock
(``flow/l2_top/clock_gates.tcl``, commit 4bd6d11). Rebuilt from the tree, the
routed core-clock registers spread over 55.5 ps at SS (557.6 to 613.1 ps) and
38.7 ps at FF, and the ``hclk`` registers over 1.5 ps at both. Evening the gates
again on the routed and extracted tree in each ECO round was tried and dropped:
the spread stayed near 90 ps by that session's own extraction, and the second
round left 40 nets open.

Not done
--------

The slices were routed and signed off with their script (runs/signoff_third.rst).
The top's tree below and between its clock gates is still the builder's own,
with no designed trunk along the north band. Nothing in the top's script looks
at the routed arrivals, so the 5.0 ps left at SS rests on the estimate at the
tree and on routing that widens the spread by about 23 ps.
