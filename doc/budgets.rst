Monchiquite-L2 timing budgets
=============================

Every slice port is registered on both sides. A request bit leaves a spine register in
the top's north band, crosses the band and the channel to the slice's north edge, and is
captured by the slice's input register. A response bit takes the same way back. So each
port path holds one register, one buffered wire and the skew between the two levels,
and the slice's input and output delays are that outside share of the 0.938 ns cycle.
This document derives them from the top's floorplan. The top's own budgets (cluster
side 420 ps, memory side 375 ps, AHB 1.25 ns) are the specification's and are not
derived here.

All figures are for the slow corner (SS, 0.63 V, 100 C) unless stated. Port delays count
from the mean clock arrival at the block's registers, as sign-off measures them.

Wire lengths
------------

The top is a row of eight slices with 10 um channels. Each spine has one stage for
each half of the row, and that stage stands over the channel a quarter of the row out
from the middle (between slices 1 and 2, and between 5 and 6), so it serves two slices
on either side. The spines' port stages and the memory spine's queues for the four
inner slices stand at the middle. A slice is W wide and its north pins spread over
the central P = 64.6 um of its edge, while the south pins use the whole edge.

The farthest north pin from a quarter stage is the outer end of the pin span of the
outer slice (slice 0 for the west stage), 1.5 W + 1.5 x 10 + P / 2 across. On the south
edge the farthest pin is the outer corner of slice 0 from the quarter stage, or of
slice 2 from the middle, both about 2 W across. The stage's registers stand in a
region of the band above the channel, and the placer draws each toward the pins it
serves, so about 20 um more covers the run down the band and the region's own width.

============ ============= ============= ==========
Edge         W = 94.7 um   W = 100.8 um  Budgeted
============ ============= ============= ==========
North        190 + 20 um   199 + 20 um   225 um
South        204 + 20 um   217 + 20 um   225 um
============ ============= ============= ==========

The slice is 94.7 um wide with two line buffers, where the channel between the SRAM
columns sets the width, and 100.8 um with four. We budget 225 um on both edges, which
covers the narrower slice with some room and the wider one on the north edge.

Wire delay
----------

The spine's buses run on M4 to M6. The platform's layer figures give 20.3, 19.3 and
11.9 ohm/um and 0.189, 0.172 and 0.176 fF/um, so we take 17 ohm/um and 0.18 fF/um
for a mixed route. A chain of repeaters over such a wire, timed in OpenSTA at SS with
distributed RC between the stages, gives these delays per millimetre:

====================== ========= ========= =========
Repeater               100 um    150 um    200 um
====================== ========= ========= =========
BUFx4 (RVT)            1.01 ns   0.94 ns   0.92 ns
BUFx12f (RVT)          0.61 ns   0.60 ns   0.62 ns
BUFx12f (LVT)          0.49 ns   0.50 ns   0.54 ns
====================== ========= ========= =========

We budget 0.6 ns/mm, the RVT figure with a strong repeater every 100 to 150 um. That is
135 ps for a 225 um wire. With weak BUFx4 repeaters the same wire takes about 210 ps,
so the top must use large repeaters on the spine.

Registers and skew
------------------

A DFFHQNx2 gives its output about 90 ps after the clock at SS with a short wire load,
and needs about 11 ps of setup, which we round up to 15 ps for a clock edge of finite
slew. The 5% derate that sign-off applies is added to the outside part of each path.

The top balances the latency of the slice clock pins against its bands, and sign-off
holds every register on a port path to within 30 ps of the mean arrival on ASAP7. We
give 30 ps of skew to each boundary. A spine register may therefore be clocked up to
30 ps before or after the slice's mean.

Stage logic
-----------

A stage drives its slices through a select and takes their outputs through one. On the
request side each slice's data come from one of the stage's two entries, a 2:1 select
whose control is a flop (about 25 ps at SS). On the response side a stage merges four
slices with an AND-OR under a registered grant (about 40 ps). The memory spine's fills
leave a register with only the slice decode of the valid bit behind it, which the
request figure covers.

Slice port delays
-----------------

============================ ========== ==========
Part                         Input      Output
============================ ========== ==========
Spine register, clock to Q   90 ps
Stage select                 25 ps      40 ps
Wire, 225 um                 135 ps     135 ps
Spine register, setup                   15 ps
Derate, 5%                   13 ps      10 ps
Skew share                   30 ps      30 ps
Total                        293 ps     230 ps
Budget                       295 ps     230 ps
============================ ========== ==========

Every functional slice port therefore has an input delay of 295 ps and an output delay
of 230 ps. The slice keeps 938 - 28 - 295 = 615 ps from an input pin to its first
register, less that register's setup, and 938 - 28 - 230 = 680 ps from its clock edge to
an output pin. That is enough as long as the slice registers each port near its pin,
with room for the spread of some 650 pins along the edge, for input buffers and for the
delay cells of hold repair. An input that feeds logic before its first register, or
that crosses the slice to reach it, uses up that room quickly.

With stages at every second channel, as in the first top, the wire was 150 um and the
budgets 220 ps and 140 ps, without the stage selects. Moving the stages to the quarter
points halves the number of stages and adds about 75 ps to the wire and 65 ps of select
logic to the two budgets.

The minimum delays cover hold. At FF a spine register's output comes at least 40 ps
after its clock, and its clock is at most 30 ps early, so an input never changes before
the slice's mean arrival and its minimum input delay is 0. On the output side the
capturing register may be clocked 30 ps late, so the minimum output delay is -30 ps and
the slice must hold each output for 30 ps past its mean clock arrival, plus the hold
uncertainty.

The reset ``rst_n`` reaches the slice from the top's reset synchronizer and is timed like
any other north input. The top must therefore carry it through the north spine's
register stages, as it does the requests, and not as one net across the whole row.

Scan ports
----------

Scan data take no spine register. A top scan pin is wired straight to its slice's pin,
so the functional budgets above don't fit them. In functional mode the chains idle,
but the timer still sees every path through a scan input, and we time these paths
rather than except them. The top gives its scan pins 300 ps. The top's wire from a pin
at the middle of the north band to the farthest slice is about 420 um plus the band,
which is under 300 ps at 0.6 ns/mm, so a slice scan port gets 300 + 300 = 600 ps each
way. That leaves the slice 938 - 28 - 600 = 310 ps between a scan pin and the first or
last flop of its chain, so every chain must start and end near the slice's north edge.

In shift mode both clock ports carry a 10 ns scan clock, with 300 ps of setup
uncertainty. The top gives its scan pins 4.0 ns each way to the tester. A slice gets
5.0 ns on ``scan_in`` and on ``scan_out``, and the 1.0 ns between the two budgets covers
the top's wire in both directions. Functional ports keep their functional delays in
shift mode, and the 10 ns period meets them with room to spare.

Each chain holds flops of one clock domain. The slices' chains take bits 0 to 159 of the
top's scan ports and the top's own chains bits 160 to 191. Bit 191 is the top's chain of
``hclk`` flops, so its two ports are timed against ``hclk`` and every other scan port
against ``clk``, in both modes.

Crossings and resets at the top
-------------------------------

``clk`` and ``hclk`` are asynchronous. Every path between them belongs to the request
and acknowledge handshake of the AHB port or to the core reset that the AHB side watches.
The request, the acknowledge and that reset are levels, each synchronized by two flops,
and the data they qualify are held until the level has crossed. Both directions are
bounded with ``set_max_delay -ignore_clock_latency`` to one core period (938 ps), the
shorter of the two, which keeps the data settled before the synchronized toggle can use
it. Hold is not checked on these paths. In shift mode the same bound stands, since the
same synchronizers lie between the two clocks and no chain crosses them.

``rst_n`` and ``hresetn`` are asynchronous in functional mode. They assert at once and
are released through two-flop synchronizers, so the raw pin needs only to reach its
synchronizer within one period of its clock: 938 ps for ``rst_n`` and 2.5 ns for
``hresetn``. In shift mode ``test_mode`` takes the synchronizers out of the way and the
tester drives both resets in step with the scan clock, with 4.0 ns of input delay like
the scan pins.

No other exception is set. In particular there is no multicycle or false path inside a
clock.

Modes
-----

================= ============= ============= ==========================================
Mode              ``scan_en``   ``test_mode`` Clocks
================= ============= ============= ==========================================
``func``          0             0             ``clk`` 0.938 ns, ``hclk`` 2.5 ns (top)
``shift``         1             1             both ports 10 ns
================= ============= ============= ==========================================

Both modes set 3% of the period as setup uncertainty and 8 ps for hold, a 5% derate
early and late on cells and wires, and 10% on the SRAM macros, whose Liberty is typical
only. The 10% applies to the macros' setup and hold checks too, which raises their
50 ps hold to 55 ps. Inputs are driven by BUFx4_ASAP7_75t_R, outputs carry 5 fF, and
the transition limit is the kit's 320 ps. The SRAMs' own Liberty limits their input
pins to 227 ps, and the timer applies that by itself.
