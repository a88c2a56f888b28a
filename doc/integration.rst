Monchiquite-L2 integration notes
================================

Monchiquite-L2 goes into the chip as one hard block, ``l2_top``, 837.756 um wide and
554.580 um tall. It holds eight placed copies of the hardened slice ``l2_slice`` in a row,
with a spine band above and below them. The cluster connects to the north edge and the
LPDDR4X controller to the south edge, and the supply comes in through bumps on the
block's M9 straps. This note gives what is needed to place and connect the block. Ports,
registers and the outcome of requests are specified in *Monchiquite-L2 interfaces*, and
the reasons behind the floorplan and the budgets in *Monchiquite-L2 design plan* and
*Monchiquite-L2 timing budgets*.

Every figure names the run it comes from. "Third build" is the layout of both levels
described in the third sign-off record (*Third whole sign-off: the milestone's RTL,
designed slice tree and ECO stage*), and outlines, pin positions and placements below
were read from that build's slice abstract and routed top. Timing figures that involve
an SRAM rest on the macros' typical-only Liberty with a 10% derate, and power and drop
figures rest on the specification's estimated macro power, so both are estimates.

Release 1.0 is commit ef0a37a. Its clean rebuild gave both layouts file for file as the
fourth build's, and sign-off passed both levels with its release bars (*Release 1.0*,
in the run records), so every figure here named for the fourth build holds for the
release.

The fifth build (*Fifth whole sign-off: RTL repairs and one new layout of both levels*,
in the run records) laid both levels out again after five repairs of the RTL. Its
outlines, pins and power grid are those of the release, and its timing, drop and clock
figures are in that record and the README. The figures below are the release's.

Outlines and placement
----------------------

========================= ============================ ============================
Figure                    ``l2_slice``                 ``l2_top``
========================= ============================ ============================
Outline                   94.716 x 394.200 um          837.756 x 554.580 um
Area                      37,337 um2                   464,603 um2
Core rows                 y 1.080 to 393.120 um        y 1.080 to 553.500 um
Site                      ``asap7sc7p5t``              ``asap7sc7p5t``
Signal routing            M1 to M6                     M1 to M7
Supply pins               M6                           M9
Contents                  12 SRAM macros               8 slices, spines, scheduler,
                                                       error log, AHB port
========================= ============================ ============================

The slices stand in R0 at y = 80.016 um, so every slice has its north pins toward the
north band and its south pins toward the south band. The north band is 80.364 um tall
and the south band 80.016 um, both including the 1.08 um strip at the die edge.

============ ================ ======================
Instance     Origin x (um)    Channel to the east
============ ================ ======================
u_slice0     5.040            9.972 um
u_slice1     109.728          9.972 um
u_slice2     214.416          10.116 um
u_slice3     319.248          9.972 um
u_slice4     423.936          9.972 um
u_slice5     528.624          9.972 um
u_slice6     633.312          9.972 um
u_slice7     738.000          5.040 um to the die edge
============ ================ ======================

The floorplan asks for a step of the slice width plus 10 um, and the macro placement
moves each origin onto its grid by up to 0.1 um. The channel between ``u_slice2`` and
``u_slice3`` came out at 10.116 um, which is 0.116 um over the specification's 10 um.
The floorplan check does not measure channels, so this stands as an open item (below).

The channels hold rows, but global placement keeps them empty and only legalized
repeaters and the clock trunk end up there. The request and response spine stages sit
in the bands above the channels between ``u_slice1`` and ``u_slice2`` (x 189 to 230 um)
and between ``u_slice5`` and ``u_slice6`` (x 608 to 648 um), and the port stages with the
scheduler and the AHB port at the middle (x 409 to 429 um).

Inside the slice the data and check macros form two columns along the long edges, with
the logic channel between them. The slice abstract obstructs M1 to M6 over the whole
outline, so the top crosses a slice only on M7.

=================================== ================= ===================
Macro (instance)                    Origin (um)       Orientation
=================================== ================= ===================
check, half 0 (``u_check_h0``)      0, 351.120        MY
check, half 1 (``u_check_h1``)      77.996, 351.120   R0
data bank 0, halves 0 and 1         x as above,       MY west, R0 east
                                    y 266.640
data bank 1                         y 182.112         MY west, R0 east
data bank 2                         y 97.632          MY west, R0 east
data bank 3                         y 13.152          MY west, R0 east
tag (``u_tag``)                     32.746, 336.288   R0
state (``u_state``)                 45.191, 304.272   MY
=================================== ================= ===================

Signal pins
-----------

Every signal pin of both levels lies on a short edge: cluster side north, memory side
south. Pins alternate between two layers along the edge, and each bus keeps its bits
together in the order of the spine's buses.

=========== ======== ======= ======= ============== ======================
Level       Edge     Pins    Layers  Span (um)      Pin shape (um)
=========== ======== ======= ======= ============== ======================
l2_slice    north    727     M3, M5  17.82 to 76.88 M3 0.018 x 0.038,
                                                    M5 0.024 x 0.084
l2_slice    south    598     M3, M5  2.05 to 92.66
l2_top      north    1,129   M5, M7  293.34 to      M5 0.024 x 0.084,
                                     544.43         M7 0.032 x 0.070
l2_top      south    616     M5, M7  293.44 to
                                     544.34
=========== ======== ======= ======= ============== ======================

The slice's north pins fill the width of its logic channel, and its south pins the whole
edge. The top's pins take the middle 30% of each edge, so that the spines' port logic
at the middle reaches them with short wires. The groups below run west to east.

============================== ========= =========================
Top, north edge                Pins      x (um)
============================== ========= =========================
``cl_req_*``                   337       293.34 to 368.12
``cl_snp_req_*``               41        368.34 to 377.23
``ahb_*``                      86        377.48 to 396.37
``hclk``, ``hresetn``,         6         396.64 to 397.71
``clk``, ``rst_n``,
``scan_en``, ``test_mode``
``scan_in[191:0]``             192       397.93 to 440.46
``scan_out[191:0]``            192       440.70 to 483.22
``cl_snp_rsp_*``               8         483.42 to 485.01
``cl_rsp_*``                   267       485.20 to 544.43
============================== ========= =========================

============================== ========= =========================
Top, south edge                Pins      x (um)
============================== ========= =========================
``mem_rd_*``                   42        293.44 to 310.16
``mem_wb_*``                   310       310.57 to 436.62
``mem_fill_*``                 264       437.05 to 544.34
============================== ========= =========================

On the slice the north edge runs ``cl_req_*`` (17.82 to 44.51 um), ``cl_snp_req_*``,
``ctl_*``, the scan pins (51.01 to 54.36 um), ``rst_n`` and ``clk`` (54.43 and 54.48 um),
``cl_snp_rsp_*`` and ``cl_rsp_*`` (55.22 to 76.88 um). The south edge runs ``mem_rd_*``,
``mem_wb_*`` (7.52 to 53.05 um) and ``mem_fill_*``. The exact shapes are in the slice's
LEF from ``make views``.

Power
-----

Both levels have one supply pair, VDD and VSS, at 0.70 V nominal. The slice's supply
pins are its M6 straps, and the top feeds them from M7 straps of its own over each
slice.

=========== ====== =========================================================================
Level       Layer  Straps
=========== ====== =========================================================================
l2_slice    M1/M2  rails on every row
l2_slice    M5     0.12 um every 2.7 um in the channel, every 2.16 um over the macros, which
                   meet the macros' M4 supply pins
l2_slice    M6     0.288 um, 5.4 um pitch, across the whole width; these are the supply pins
                   (73 a net)
l2_top      M1/M2  rails on every row of the bands and channels
l2_top      M5/M6  0.12 um and 0.288 um, 5.4 um pitch, outside the slices
l2_top      M7     0.544 um, 10.8 um pitch outside the slices, 5.4 um pitch over each slice
                   in step with its edges
l2_top      M8/M9  2.0 um, 25 um pitch for each net, full length; the M9 straps are the
                   supply pins (34 a net)
=========== ====== =========================================================================

The top's grid for the slices is a separate grid on the slice instances, so its M7
straps land all their vias on the slice's M6 straps (cut pitch 0.34 by 0.08 um) and
connect up to the M8 mesh. A core strap crossing a slice edge would land only part of its
vias, which is why the slices get their own. The chip connects to the block's supply
only through the bumps on M9.

Bumps
~~~~~

Supply bumps sit on the M9 straps. Each net has a bump every 50 um along every second
of its straps, so its bumps are at a 50 um pitch in both directions. VSS bumps are
offset half a pitch (25 um) north of VDD's and 4 um to the west.

======= ======= ======================== ======================== ==================
Net     Bumps   x (um)                   y (um)                   Array
======= ======= ======================== ======================== ==================
VDD     187     6 to 806, every 50       12 to 512, every 50      17 x 11
VSS     187     2 to 802, every 50       37 to 537, every 50      17 x 11
======= ======= ======================== ======================== ==================

``flow/l2_top/bumps.tcl`` writes these positions from the top's grid, with five feed
points over the 16 um of strap under each pad, and sign-off reads them from
``signoff/l2_top.bumps.toml``. ``make check-bumps`` fails when the committed file no
longer matches the grid. Note that the two nets together stand 25 um apart along a
column (for example VDD at 6, 12 and VSS at 2, 37, 25.3 um apart). A chip bump map with
50 um between any two bumps holds only half of these sites, and the drop has not been
analysed on such a map.

Drop budget
~~~~~~~~~~~

The specification allows 3% static drop per rail at 1.25 times the power-virus power.
Drop is linear in current, so that is 2.4% at the power-virus power itself. The drops of
the two levels add, so the slice takes 1.0% and the top 1.4%, and sign-off holds each
level to its share on the power-virus window. Each figure is a percentage of 0.70 V,
from the feed points of its level (the bumps for the top, the M6 pins for the slice) to
the cells. The package and the chip's own grid above the bumps are not included.

================================= ========= ============================== ===============
Part                              Budget    Measured                       Run
================================= ========= ============================== ===============
slice, M6 pins to its cells       1.0%      0.480% (worst rail), 81.5 mW   fourth build,
                                                                           slice whole run
top, bumps to the slice pins      1.4%      VDD 0.67% to 1.11%,            fourth build,
                                            VSS 0.71% to 1.14%             ``make
                                                                           ir-by-instance``
top, bumps to its own cells       1.4%      VDD 1.164%, VSS 0.914%         same
worst slice, both levels          2.4%      1.62% (1.14% at ``u_slice5``
                                            VSS, plus 0.48%)
same at 1.25 times the power      3.0%      2.03%
================================= ========= ============================== ===============

The east slices see the most drop (``u_slice5`` to ``u_slice7``). The top's worst VDD
node is in its own cells, at a cluster of repeaters and clock buffers at the north mouth
of the channel between ``u_slice4`` and ``u_slice5`` (*Static drop on the power virus*).
The whole block drew 669.4 mW on the virus window at TT, 652.0 mW of it in the slices,
each counted at the 81.5 mW of the slice's own whole run.

Clocks
------

=========== ========= ============ ============ ============================================
Clock       Port      Functional   Shift        Clocks
=========== ========= ============ ============ ============================================
``clk``     top and   0.938 ns     10 ns        the slices, spines, scheduler, error log,
            slice     (1.066 GHz)               quarantine table and register file
``hclk``    top       2.5 ns       10 ns        the AHB slave only
                      (400 MHz)
=========== ========= ============ ============ ============================================

``clk`` and ``hclk`` are asynchronous. The only paths between them are the AHB port's
request and acknowledge handshake, the data it qualifies and the core reset that the AHB
side watches. Each is synchronized by two flops and bounded to one core period (938 ps)
with ``set_max_delay -ignore_clock_latency`` and no hold check. Both modes use 3% of
the period as setup uncertainty (28.2 ps and 75 ps in functional mode, 300 ps in shift)
and 8 ps for hold.

Port budgets count from the mean clock arrival at the block's registers, not from the
clock pin. The chip's tree must therefore clock the ``clk`` pin of ``l2_top`` early by
the block's insertion delay, which its Liberty view carries as clock arcs. The slice's
view does the same at the top, where the tree clocks each slice pin about 315 ps ahead
of the top's registers.

========================= =================== ================== ==========================
Insertion from the pin    SS                  FF                 Run
========================= =================== ================== ==========================
slice registers           296.0 to 340.8 ps   194.0 to 233.9 ps  fourth build,
                                                                 ``make clock-tree``
slice SRAM clock pins     257.8 to 281.5 ps   180.5 to 203.0 ps  same
top registers             572.4 to 627.4 ps   364.1 to 394.7 ps  same
slice clock pins in top   280.3 to 293.9 ps   176.6 to 184.8 ps  same
========================= =================== ================== ==========================

The top's registers spread over 55.0 ps at SS, against the project's 60 ps. The top's
tree is the builder's, with each clock gate's registers then brought to the mean
arrival of the registers of its own clock by delay buffers ahead of the gate or a
faster gate
(*Clock trees of the slice and the top*, section The top's clock gates).

Resets
------

Each reset is active low. At the top, ``rst_n`` and ``hresetn`` are asynchronous pins
that assert at once and release through a two-flop synchronizer in their own domain.
Inside the top the slices take the synchronized core reset as a synchronous input.

======================= ================================== ==================================
Reset and synchronizer  Resets                             Released
======================= ================================== ==================================
``rst_n`` at the top,   the top's core domain (spines,     on the second ``clk`` edge after
``u_core_reset`` on     scheduler, error log, quarantine   the pin rises, and in the slices
``clk``                 table, register file) and the      one edge later
                        slices
``rst_n`` at the        every slice register; the arrays   synchronous, timed as a north
slice, none             are rewritten by the init walk     input (295 ps)
the core reset on the   the AHB side's view of the core,   once the AHB side has seen the
AHB side, ``u_core_up`` so that AHB transfers end with     reset and withdrawn its request,
on ``hclk``             ERROR while the core is in reset   at most 20 ns after ``rst_n``
                                                           rises
``hresetn``,            the AHB slave only                 on the second ``hclk`` edge after
``u_ahb_reset`` on                                         the pin rises
``hclk``
======================= ================================== ==================================

**rst_n.** The pin only needs to reach its synchronizer within one core period (938 ps
of maximum delay, no hold check). The top passes the synchronized reset to the slices
through one register for each pair of slices (``g_slice_reset``), so that it is timed
like any other north input of a slice and never crosses the whole row as one net. The
slices' registers reset synchronously, so ``clk`` must run while the core reset is
released. After release each slice walks its 64 sets in at most 80 cycles, and
``cl_req_ready`` and ``cl_snp_req_ready`` stay low until the walk has ended (STATUS
bit 9 reads 1). Core reset loses every line, Dirty ones included, and clears the
quarantine table and the March results. What else it clears, and how transfers in
flight end, is given in *Monchiquite-L2 interfaces*, section Clocks and resets.

**hresetn.** The pin needs to reach its synchronizer within one ``hclk`` period
(2.5 ns). It resets only the AHB slave, so the cache keeps running and the core-domain
registers keep their values. The AHB master must start no transfer before the second
rising edge of ``hclk`` after ``hresetn`` rises.

**test_mode.** With ``test_mode`` high each of the two reset synchronizers passes its pin
straight to its output, so the tester controls both resets directly. The select is made
of kit cells (an inverter and an AO22) so that synthesis cannot fold the raw pin into
the functional reset path. The slice has no synchronizer and does not use its
``test_mode`` pin, which is kept so that both levels have the same test ports.

Port budgets
------------

Every input is timed as driven by ``BUFx4_ASAP7_75t_R`` and every output with a 5 fF
load, with the kit's 320 ps transition limit. The top's functional budgets are the
specification's. The slice's budgets are the share of the cycle that the top's spine
register and wire leave, derived in *Monchiquite-L2 timing budgets*. Flat timing of
both levels together meets on the fourth build (below).

=============================== ======== ============== ============== ===================
Ports                           Clock    Input max/min  Output max/min Sign-off floor
=============================== ======== ============== ============== ===================
top ``cl_*``                    clk      420 / 0 ps     420 / 0 ps     420 ps
top ``mem_*``                   clk      375 / 0 ps     375 / 0 ps     375 ps
top ``ahb_*``                   hclk     1.25 ns / 0    1.25 ns / 0    1.25 ns
top ``scan_*[190:0]``           clk      300 / 0 ps     300 / 0 ps     300 ps
top ``scan_*[191]``             hclk     300 / 0 ps     300 / 0 ps     300 ps
top ``rst_n``                   clk      938 ps maximum delay, no hold
top ``hresetn``                 hclk     2.5 ns maximum delay, no hold
slice functional ports          clk      295 / 0 ps     230 / -30 ps   220 / 140 ps
and ``rst_n``
slice ``scan_in``, ``scan_out`` clk      600 / 0 ps     600 / 0 ps     220 / 140 ps
=============================== ======== ============== ============== ===================

The floor is the least maximum delay that sign-off accepts in the constraints
(``[[timing.port]]`` in the sign-off configuration of each level). Scan data pass the
top without a register, so the slice's scan budget covers the top's 300 ps and up to
300 ps of its wire. The slice's -30 ps minimum output delay means every slice output
holds 30 ps past the slice's mean clock arrival, because the top's capturing register
may be clocked that much later.

============================= ========================== ===============================
Result                        Value                      Run
============================= ========================== ===============================
top setup, worst              +18.1 ps (func SS,         fourth build, sign-off's slack
                              ``cl_req_wdata[72]``)      check, 48 of 48 items
top hold, worst               +8.6 ps (func FF)          same
slice setup, hold             +7.7 ps, +12.0 ps          fourth build, slice whole run
slice port skew               28.1 ps (limit 30 ps)      same
flat, func SS setup and hold  +21.2 ps, +22.9 ps         fourth build,
                                                         ``make flat-timing-all``
flat, func FF hold            +8.6 ps                    same
flat, shift SS setup          +87.7 ps                   same
============================= ========================== ===============================

Scan and test mode
------------------

Every scannable flop is a scan flop with a synchronous reset. The chains are stitched by
location after the first global placement, hold flops of one clock domain each and are
at most 500 flops long. The slices' chains pass straight through the top (slice ``s``
on ``scan_in`` and ``scan_out`` bits ``20s+19`` to ``20s``), and the top's own chains
take bits 160 to 191.

====================== ======== ========== ============= ================================
Chains                 Count    Flops      Length        Ports
====================== ======== ========== ============= ================================
one slice              20       7,595      375 to 380    slice ``scan_*[19:0]``
the slices in the top  160      60,760     375 to 380    top ``scan_*[159:0]``
top, ``clk``           31       14,439     459 to 466    top ``scan_*[190:160]``
top, ``hclk``          1        79         79            top ``scan_*[191]``
====================== ======== ========== ============= ================================

The figures are those of ``make check-chains`` on the fourth build's routed netlists. The
project's scan shift test passed through every chain of both levels on the same
netlists (20 chains with 2,565 bits compared, and 192 chains with 38,770 bits).

================= ============= ============= ============================================
Mode              ``scan_en``   ``test_mode`` Clocks
================= ============= ============= ============================================
functional        0             0             ``clk`` 0.938 ns, ``hclk`` 2.5 ns
shift             1             1             10 ns on both clock ports
================= ============= ============= ============================================

In shift mode the tester drives both clock ports with the 10 ns scan clock. The two trees
are not balanced to each other, so they stay two clocks and the AHB crossing keeps its
938 ps bound. ``scan_in`` and ``scan_out`` get 4.0 ns each way at the top (5.0 ns at the
slice, the 1.0 ns between covering the top's wire), and ``rst_n`` and ``hresetn`` get
4.0 ns of input delay, since the tester changes them in step with the scan clock.
Functional ports keep their functional budgets. ``scan_en`` opens every clock gate
(it is the gates' test enable) and holds every SRAM enable off, so shifting never
writes the arrays.

Only these two modes are constrained. A capture cycle (``scan_en`` low with
``test_mode`` high) has no mode of its own, and no test patterns have been generated.

Production test and the scheduler
---------------------------------

In normal operation the test scheduler (CTRL bit 0) tests every 8-set range of every
slice in turn, one range in the whole cache at a time: LOCK, DRAIN, MARCH and RELEASE,
then ``SCHED_GAP`` idle cycles (256 after reset). The rest of the cache stays in service.
Requests to a range under test are served through a line buffer without allocation, so
they go to memory, and a read hit may take 8 cycles instead of 7 behind a March slot.
One range is tested within at most 671 cycles after its drain in the slice bench and 901
in the top bench (the CI time record's run), against 1,000. A way that fails March, or
whose error count reaches ``ERR_THRESHOLD``, is quarantined and evacuated, and stays
quarantined until the next core reset. The block has no interrupt output, so software
polls STATUS, MARCH_FAIL and ERR_EVENT.

Production test is started by CTRL bit 1. All eight slices run March C- over their whole
arrays at once and then reinitialize them, which is the power-virus load. While it runs:

* ``cl_req_ready`` stays low until every slice has finished, and every line in the cache
  is lost, Dirty ones included, so the cluster must not hold data in the cache.
* the top's response port carries the slices' March read data with ``cl_rsp_test``
  high, up to one beat a cycle. These beats answer no request, and the cluster must
  discard them. A slice sends them without waiting for ready, and a test beat that finds
  the response spine busy is dropped inside the top, so ``cl_rsp_ready`` does not hold
  up the test.
* STATUS bit 7 reads 1, and bit 8 is set at the end. The failing ways are then set in
  MARCH_FAIL and QUARANTINE.

In the slice's whole run of the fourth build, production test took 2,469 ns (28,368 to
30,837 ns of the bench's workload, about 2,630 cycles). Commands, register fields and
the events are specified in *Monchiquite-L2 interfaces*, sections Scheduler commands and
AHB registers.

Sizes
-----

========================================= ================= ================= ==============
Figure                                    ``l2_slice``      ``l2_top``        Run
========================================= ================= ================= ==============
cells at synthesis                        37,370            41,259 (own)      design plan,
                                                                              commit 494a4dd
cells routed, taps and fill aside         52,010            84,582 (own)      fourth build
tap cells                                 4,736             37,183            fourth build
standard-cell area with taps              7,322 um2         13,550 um2        fourth build
macro or slice area                       14,431 um2        298,696 um2       fourth build
utilization, cells and macros over core   58.58%            67.47%            fourth build
SLVT share (limit 35%)                    20.89%            20.08%            fourth build
power, virus window (TT)                  81.5 mW           669.4 mW          fourth build
========================================= ================= ================= ==============

The routed cache holds 8 x 52,010 + 84,582 = 500,662 cells with taps and fill aside,
about 2.2 times the specification's estimate of 224,000. The top's own count is 4,021
cells above the third build's, which was not broken down by stage. The design plan, section
Budgets, gives where the cells go.

Hand-off views
--------------

``make views`` gathers the views of both levels in ``build/views``: the GDS, the LEF
abstract, Liberty at SS, TT and FF, the netlist, the SPEF, standalone constraints of each
mode and corner, sign-off's timing and drop reports, and the power-virus activity as VCD
and SAIF. The slice's abstract and models are read back in a fresh session and each
constraint file against its netlist (*Monchiquite-L2 hand-off views*).

Open items
----------

Both levels end ``SIGNOFF PASS`` on the fourth build (slice on commit d4933f2, top on
commit 1675f2f). These items are open.

=========================================== ==================================================
Item                                        State
=========================================== ==================================================
top hold margin                             +8.6 ps at FF at sign-off, on a register path of
                                            the memory spine, under the flow's own 10 ps
top port reference                          the flow picks its port reference register before
                                            the routed wires are extracted, 24 ps ahead of
                                            sign-off's at SS; a 25 ps port margin in the top's
                                            ECO stands in for a fix at the cause
top drop hot spot                           VDD 1.164% in the top's own cells at the north
                                            mouth of the channel between ``u_slice4`` and
                                            ``u_slice5``, not traced to its cause
channel between ``u_slice2`` and            10.116 um against the specification's 10 um
``u_slice3``
bump spacing                                VDD and VSS bumps 25 um apart along a column
                                            (above)
DRC                                         run on a sample of windows (slice 80 of 400, top
                                            941 of 4,704)
capture mode and test patterns              not constrained, not generated
=========================================== ==================================================

The README's status lists the open items of the whole project, and signoff/pending any
miss that sign-off reports.
