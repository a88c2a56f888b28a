Static drop on the power virus
==============================

The power virus is production test with all eight slices running March at once, every
macro accessed in every cycle with checkerboard data, and the response spine toggling
at full rate. Sign-off's ``power`` check takes the activity of that window from the
bench's ``test=workload`` run, in functional mode at TT, and its ``ir`` check solves the
static drop of each rail with ideal supplies at the level's own supply pins: the 220 M6
pin shapes a rail at the slice, the supply bumps at the top. Drop is linear in current,
so 3% at 1.25 times the power-virus power is 2.4% at that power. The slice takes 1.0%
of it and the top 1.4%, and a cell inside a slice sees the sum of the two.

Both levels were rebuilt after the build folder was lost, and every figure below was
read from sign-off's reports and tables of the two whole runs on the rebuilt layouts:
the slice's, ``make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on commit
d4933f2, which ended ``SIGNOFF PASS`` (28 checks passed) after 115 minutes, and the
top's, ``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit 1675f2f.
The top's run ended ``SIGNOFF PASS`` (29 checks passed), after this record's figures
were read from its finished ``power`` and ``ir`` checks. The slice's stream file has the same sha256 as the
third build's (26989b61...), and its routed DEF, written again from the ECO database in
a session of our own, is the same file as the flow's. The top carries the evened-out
clock gates of runs/clock_trees.rst. The section on the channel's tracks adds one
rebuild of the slice with its channel straps at 5.4 um, with sign-off's timing and drop
checks on it, for the before column of that grid change.

Window and power
----------------

The window is set in each level's ``[power]`` table: the slice counts from
``prodtest_start_ns`` to ``prodtest_end_ns`` of its bench, the top from
``virus_start_ns`` to ``virus_end_ns`` of its own. The slice adds 2.0 mW to each data
macro and 1.0 mW to the tag macro over what Liberty gives (``macro_mw``). The top
counts each slice as one macro of 81.5 mW, the slice's own figure from its third build
(it counted 80.1 mW in the third build's top run).

========== ======================== =========== ==================================== ===============
Level      Window (bench figures)   Power (TT)  Of it                                Pins annotated
========== ======================== =========== ==================================== ===============
l2_slice   28,368 to 30,837 ns      81.49 mW    57.49 mW macros, 5.76 mW clock       100% of 194,533
l2_top     160 to 2,668 ns          669.4 mW    652.0 mW slices, 17.4 mW top cells   100% of 291,477
========== ======================== =========== ==================================== ===============

The macros' power rests on the estimates of the specification and on typical-only
Liberty views, so every drop here is an estimate in that sense.

Drop at each slice instance
---------------------------

The top's tables give one node for each slice instance, its worst supply pin
(``make ir-by-instance``). The slice's own drop is its worst node, at the state macro on
both rails, so the sum below is an upper bound for every cell of that instance. The last
two columns scale the sum to 1.25 times the power, against 3%.

========== ========= ========= ========= ========= ============ ============
Instance   Top, VDD  Top, VSS  Sum, VDD  Sum, VSS  VDD x 1.25   VSS x 1.25
========== ========= ========= ========= ========= ============ ============
u_slice0   0.670%    0.714%    1.135%    1.194%    1.42%        1.49%
u_slice1   0.679%    0.745%    1.144%    1.225%    1.43%        1.53%
u_slice2   0.731%    0.863%    1.196%    1.343%    1.49%        1.68%
u_slice3   0.864%    1.003%    1.329%    1.483%    1.66%        1.85%
u_slice4   0.990%    1.093%    1.455%    1.573%    1.82%        1.97%
u_slice5   1.068%    1.140%    1.533%    1.620%    1.92%        2.03%
u_slice6   1.102%    1.133%    1.567%    1.613%    1.96%        2.02%
u_slice7   1.113%    1.109%    1.578%    1.589%    1.97%        1.99%
========== ========= ========= ========= ========= ============ ============

The slice's own part is 0.465% on VDD and 0.480% on VSS in every instance.

Every instance stays under the 2.4% that the two levels share. The worst sums are
1.578% on VDD at ``u_slice7`` and 1.620% on VSS at ``u_slice5``, which is 1.97% and
2.03% at 1.25 times the power, against 3%. The top's own cells reach 1.164% on VDD and
0.914% on VSS, against the top's 1.4%. The drop at the slices' pins rises from west to
east, 0.67% to 1.11% on VDD, as it did in the third build (0.66% to 1.09%). Both ends
of that range are up by about 2%, as is the power that the top counts for a slice (81.5
against 80.1 mW).

Maps and hot spots
------------------

Each picture shows the worst drop in every pixel of the level, VDD on one panel and VSS
on the other, on one scale. A macro is filled with the drop at its own node, and the
ten worst spots of each rail are numbered and named with the nearest cell or macro
(fill, decap and tap cells are never named). Both pictures are generated, by the
commands at the end of this record.

.. image:: l2_slice_ir.png
   :alt: static drop of l2_slice on the power virus, both rails

The slice's run gives the third build's drop again. Both rails' worst nodes, the ten
named spots of each rail with their figures and places, and the picture itself, pixel
for pixel, are those that the run on commit 301eaf5 gave before the build folder was
lost (the pictures were compared with ImageMagick's ``compare -metric AE``, 0 pixels
apart). The worst spot is the state macro on both rails, 3.25 mV (0.465%) on VDD and
3.36 mV (0.480%) on VSS, where the data and check macros of the two columns drop only
0.53 to 0.64 mV at their own nodes and the tag macro 0.79 mV. The state macro is the
small register file under the tag macro in the channel, and it draws its 5.88 mW of
Liberty power in a far smaller area than a data macro draws its 5.15 mW (3.15 mW from
Liberty and the 2.0 mW added). The next spots sit at about 1.5 mV:

========================== ===================== =============================================
Spot                       VDD / VSS             Where
========================== ===================== =============================================
u_state.u_macro            3.25 / 3.36 mV        state macro, (49.4, 318.2)
sram_clock_415918          1.47 / 1.54 mV        SRAM clock buffer 7 um east of the state macro
sram_clock_trunk_015913    1.47 / 1.45 mV        SRAM clock trunk buffer in the 4 um gap between
                                                 the tag and state macros
output10118, output10143   1.59 / 1.54 mV        port buffers in the top core row, above the
                                                 last M6 strap (y = 390.8 um)
clkbuf_leaf_32_clk,        1.25 / 1.32 mV,       register tree leaf buffers in the east half of
clkbuf_leaf_48_clk         1.24 / 1.28 mV        the channel, at y = 79 and 151 um
========================== ===================== =============================================

So the hot spots are where the plan expected them, in part. The worst is an SRAM, but
the state macro in the channel rather than the data columns, which the M5 straps over
every macro (2.16 um) keep cool. Clock buffers beside the macros come next: the SRAM
clock branch is placed beside the macro pins on purpose, and its buffers next to the tag
and state macros are spots 3 and 4 on VDD. The register tree's leaf buffers no longer
cluster at the macro edges (the keep-outs of the clock script), and they appear only
from the seventh spot on, in the channel.

.. image:: l2_top_ir.png
   :alt: static drop of l2_top on the power virus, both rails

At the top the slices are the main load, 652 of the 669 mW, and each is one node a
rail at its pins, so the slices themselves fill most of both spot lists. Three groups
of the top's own cells come next:

=================================== =============== ==================================================
Spot                                VDD / VSS       Where
=================================== =============== ==================================================
``u_slice7``, ``u_slice6``,         7.79, 7.71,     the slices' own nodes, highest in the east half
``u_slice5``, ``u_slice4``          7.48, 6.93 mV   of the row (VSS: 7.76, 7.93, 7.98, 7.65 mV)
``rebuffer95778``                   8.15 / 6.29 mV  the VDD worst: two clock tree buffers
                                                    (``clkbuf_6_5_0_clk``, ``clkbuf_3_3_0_clk``), three
                                                    repeaters and a max-length buffer within 2.2 um, at
                                                    the west end of the rows on the rail at y = 474.9
                                                    um, at the north end of the channel between
                                                    ``u_slice4`` and ``u_slice5``
``clkbuf_3_2_0_clk``,               6.40, 6.28,     clock tree buffers at x = 417 um in the channel
``clkbuf_4_2_0_clk``,               6.25 mV (VSS)   between ``u_slice3`` and ``u_slice4``, where
``clkbuf_8_1_0_clk``                                the tree runs down to the south band
east edge, x = 834.5 um             6.34 to 6.41 /  the 5 um strip between ``u_slice7`` and the die's
                                    6.15 mV         east edge, which holds only fill and row-end cells
=================================== =============== ==================================================

So the top's hot spots are where the plan expected them: its clock buffers cluster in
the channels beside the slices, which are the top's macros. The VDD worst spot drops
from 8.15 to 7.07 mV along 2.1 um of rail, so those six cells hang on the end of a row
that starts at the channel, which is the same pattern as the slice's leaf buffer at a
row end in the second run. That spot is new: the top's own cells reached 0.90% in the
third build. The third build's top layout is gone, so it was not found whether the
evened-out clock gates or the top's new ECO (25 ps of port margin in three rounds,
commit 1675f2f) placed these cells there. It is 0.24% below the top's limit.

The top's grid, read from its routed DEF, shows why the spot sits there. Rows of the
north band, from y = 475.47 um up, reach the M5 straps through via stacks every 5.4 um
(x = 508.1, 513.5, 518.9, 524.3 and 529.7 um). The rows in the 10 um channel between
the two slices, which end at y = 474.93 um, are only 7.8 um long (x = 519.75 to
527.53 um) and have a single column of stacks, at the channel's M5 strap at x =
524.29 um. The rebuffer (at x = 519.86 um) and both clock buffers (BUFx8 at 521.26 um
and BUFx4 at 520.24 um, SLVT) stand at the west end of the channel's last rows, 3 to
4.4 um of M1 and M2 rail from that column, and the rail there carries their current
alone. The 1.1 mV along the rail comes on top of the grid's drop at that place, which
the slices' own pins there show (7.48 and 6.93 mV on VDD at ``u_slice5`` and
``u_slice4``). A second stack column at the channel's west end, or a keep-out for
clock buffers at the ends of the channel's rows, should bring the spot down to about the
slices' level. Neither was made, since the drop meets its limit and either change
needs the top built and signed off again.

Tracks in the SRAM channel
--------------------------

The channel runs between the two macro columns, 61.276 um wide, and the stretch below
counts from the south end of the columns (y = 13.152 um) to the south edge of the state
and tag macros (y = 304.272 um), 291.1 um long. This is where the 512-bit read bus and
the write bus run north. A vertical layer's tracks are counted across the channel's
width, and a horizontal layer's across its length. A track is taken by the supply when
supply metal on that layer comes within the layer's spacing of it anywhere in the
stretch, so it cannot carry a wire the whole way. Signal tracks are those with a signal
wire at the busiest cut across the stretch, and at the average cut. M7 holds only the
top's straps over the slice, read from the top's DEF at ``u_slice5``. Over ``u_slice0``
and ``u_slice3`` the same straps take 267 M7 tracks, one fewer, because the slices sit
at different offsets from the top's track grid.

Each count is given for the channel straps at 5.4 um and at 2.7 um, on the two layouts
that the next section compares. The top's M7 straps are the same over both.

====== =========== ======= ============== ================ ================ ==============
Layer  Direction   Tracks  Supply         Signal, busiest  Signal, average  Free, busiest
                           5.4 / 2.7 um   5.4 / 2.7 um     5.4 / 2.7 um     5.4 / 2.7 um
====== =========== ======= ============== ================ ================ ==============
M2     horizontal  7,547   1,078 / 1,078  1,332 / 1,332    896 / 937        5,137 / 5,137
M3     vertical    1,702   110 / 220      1,153 / 1,189    598 / 636        439 / 293
M4     horizontal  6,065   0 / 0          1,942 / 1,887    1,498 / 1,489    4,123 / 4,178
M5     vertical    1,276   101 / 202      1,012 / 925      772 / 743        163 / 149
M6     horizontal  4,549   697 / 697      945 / 972        692 / 738        2,907 / 2,880
M7     vertical    958     268 / 268      0 / 0            0 / 0            690 / 690
====== =========== ======= ============== ================ ================ ==============

M2's supply tracks are the followpin rails, one a row. On M3 they are the via stacks
from the rails up to the M5 straps, which sit under every strap, so halving the pitch
took 110 more M3 tracks as well as 101 more M5 tracks. M4 shows none because the script
counts only supply wires, not the landing pads of vias. At 2.7 um the 22 strap pairs
take 202 M5 tracks (16%). The router made room for them by moving signal wire off M5:
at the busiest cut signals use 925 M5 tracks instead of 1,012, and 1,189 M3 tracks
instead of 1,153, so the free M5 tracks fell only from 163 to 149. M3 and M5 together
keep 442 free vertical tracks at their busiest cuts, against 602 at 5.4 um. Another
halving of the pitch would take about 200 more M5 tracks and 220 more M3 tracks. M5
cannot give them, so it fits only if the read bus gives up M5 tracks to M3, and then
with some 20 vertical tracks to spare.

The read path is every path that starts at a read data pin (``rd_out``) of the eight
data macros, 1,024 pins in all, and so runs over the read bus through the channel.
``make read-path`` (``scripts/read_path.tcl``) times it on sign-off's netlist and parasitics of
each layout, with the slice's functional constraints, and prints the worst setup slack:

======== ============================================= =============================================
Corner   5.4 um                                        2.7 um
======== ============================================= =============================================
func SS  +120.7 ps, ``u_data_b0_h0`` ``rd_out[121]``   +133.7 ps, ``u_data_b0_h1`` ``rd_out[32]``
         into ``beat0_syndrome[10]``                   into ``beat0_syndrome[0]``
func FF  +359.5 ps, ``u_data_b1_h0`` ``rd_out[54]``    +366.9 ps, ``u_data_b1_h0`` ``rd_out[58]``
         into ``beat0_syndrome[19]``                   into ``beat0_syndrome[21]``
======== ============================================= =============================================

Every worst path ends at a syndrome register of beat 0 in ``u_datapath``. The denser
straps did not cost the read bus its slack: it has 13.0 ps more at 2.7 um. Both layouts
were placed and routed anew, and the slice's worst setup path, at a scan input, moved
by 12.6 ps the other way, so we take neither change as the straps' own. Sign-off's
slack report of the 2.7 um run gives the registers of the read bus +102.2 ps at func
SS, on a path from the half select ``return_half[0]`` into
``u_datapath.beat0_syndrome[2]`` rather than from a macro. Sign-off marks every path
that touches a macro as an estimate, since the macros' timing views are typical only,
and the script reads those same typical views at both corners. Sign-off extracts the
parasitics once, with one set of RC rules for both corners.

The figures above come from these runs, on each layout and at SS and FF::

  make read-path CORNER=SS
  make read-path CORNER=SS READ_PATH_RUN=OUT

where ``OUT`` is the output folder of the 5.4 um layout's sign-off run, and the same at
FF. Each run took about 6 seconds, and parasitics annotated 98.6% of the nets in each.
The same script in OpenSTA itself gave figures within 0.5 ps of these (+121.4 and
+133.9 ps at SS). The script stops with exit 2 and a ``FAIL`` line when an input is
missing, when parasitics annotate under 95% of the nets, or when no path passes a read
pin. It was seen to fail on a SPEF that does not exist (``FAIL missing input
build/signoff/l2_slice/parasitics/absent.spef``) and on a macro that the netlist lacks
(``READ_MACRO=fakeram_256x96``, ``FAIL no instance of fakeram_256x96 in
build/signoff/l2_slice/layout/final.v``). The 5.4 um track counts are
``scripts/channel_tracks.py``, as given in the last section, on that layout's
``build/l2_slice/eco.def``, with the same top DEF.

Grid changes
------------

runs/grid_changes.csv keeps one row per change to the supply grid or to the clock
cells that load it, with the drop on each rail, setup and hold in both modes at SS and
FF before and after, and the runs that gave them. Every figure comes from the run
records, from runs/signoff.csv as each run recorded it, or from the sign-off reports
read for this record, of the slice's whole run and of the 5.4 um rebuild below. Where a
record never gave a figure, the table says "not recorded". The table below is its
summary, with the worst setup and hold of each level.

=============================================== ======== ================ ================ ================ ================
Change                                          Level    VDD drop (%)     VSS drop (%)     Setup, func SS   Hold, func FF
                                                         before, after    before, after    before, after    before, after
=============================================== ======== ================ ================ ================ ================
Top M8 and M9 straps 2.0 um every 25 um, and    l2_top   2.212, 1.093     not recorded,    -339.8, +13.1    -18.0, +1.3
the slice's M7 straps at 5.4 um (one rebuild)                             1.120            (flat timing)    (flat timing)
Slice channel M5 straps every 2.7 um            l2_slice 0.517, 0.465     0.486, 0.480     +20.3, +7.7      +12.0, +12.0
Slice clock buffers kept 6.48 um from macros    l2_slice 0.465, 0.465     0.480, 0.480     +23.8, +7.7      +12.0, +12.0
Top clock gates evened out                      l2_top   1.09, 1.164      1.12, 1.140      +0.3, +18.1      +9.9, +8.6
=============================================== ======== ================ ================ ================ ================

The two changes of the top's grid were made in one rebuild together with the slice
views with wires, repair in both modes and decap fill, so their drop is of both together
and their timing belongs mostly to the other changes. Their timing columns in the CSV
are from flat timing of both levels, because the top's first whole run recorded setup
only as passing. The first run's VSS table had not finished when its record was written.

The channel strap change was first measured on the second build, and both of its
layouts are gone. Its row now compares two layouts of the current design. Before is the
slice built again from commit ef0a37a with only ``channel_strap_pitch`` set to 5.4 in
``flow/l2_slice/setup.tcl``, in a checkout and build folder of its own, at four threads
as the fourth build was made, and checked by sign-off in an output folder of its own::

  make THREADS=4 build/l2_slice/final.gds build/l2_slice/eco.odb slice-views
  signoff run signoff/l2_slice.toml --only timing,ir --out OUT -j 4

The build took 8.5 minutes and the sign-off run 51, most of it in the workload
simulation and power analysis that ``ir`` needs. The run passed its 9 checks (``slack``
36 of 36 items, ``ir`` 2 of 2) and ended ``SIGNOFF PARTIAL``, since the others were not
run. After is the slice whole run of the fourth build on commit d4933f2
(runs/signoff_fourth.rst), whose slice inputs are those of ef0a37a.

Both builds have the same synthesized netlist and floorplan, file for file. From the
power grid on, placement, clock tree and routes were made anew around the other straps,
so the 5.4 um layout differs throughout and is not the 2.7 um one with half its straps
taken out. It has 52,286 cells against 52,010, and 781,196 um of wire against 795,288.

================================== ============================== ==============================
Figure                             5.4 um                         2.7 um
================================== ============================== ==============================
Drop, VDD                          0.517% (3.62 mV, port buffer   0.465% (3.25 mV, state macro)
                                   ``output10092``)
Drop, VSS                          0.486% (3.40 mV, port buffer   0.480% (3.36 mV, state macro)
                                   ``output10085``)
Drop beside the data banks, VDD    2.86 mV                        1.26 mV
Drop of the top core row, VDD      3.62 mV                        1.59 mV
Setup, func SS and FF              +20.3 ps, +158.1 ps            +7.7 ps, +162.3 ps
Setup, shift SS and FF             +4,410.5 ps, +4,548.3 ps       +4,397.9 ps, +4,552.5 ps
Hold, SS and FF (both modes)       +29.3 ps, +12.0 ps             +31.1 ps, +12.0 ps
Read path, func SS and FF          +120.7 ps, +359.5 ps           +133.7 ps, +366.9 ps
================================== ============================== ==============================

With the straps at 5.4 um the slice still meets its 1.0% share on the current design.
Its worst nodes are then port buffers in the top core row, above the last M6 strap
(``output10092`` at (68.2, 392.9) um on VDD), and that row is fed through the M5 straps
whose pitch ``channel_strap_pitch`` sets. Beside the data banks the denser straps more
than halve the drop. The state macro's own node is 3.25 mV on VDD and 3.36 mV on VSS in
both layouts, so the straps do not change its drop. The second build's 1.13% spot, a
leaf buffer at the end of a row beside the state macro, has no counterpart in the
rebuild, whose clock buffers are kept 6.48 um from every macro. The worst hold is on a
path into a scan input in both layouts, which both modes time alike, so one figure
stands for both modes at each corner. The worst setup at func SS is from a scan input
port in both layouts, and at func FF on 5.4 um it is an output path (``scan_out[9]``).
Timing moves by 12.6 ps at most between the two layouts, in both directions. The
figures that the row held before, from the second build on an older RTL, stay in its
note.

The third build changed the RTL, the SRAM clock branch and the ECO stage together with
the keep-outs, so the fall of setup to +7.7 ps is not the keep-outs'. On one placement
through global route the keep-outs took the clock cells in the 6 um strips beside the
macros from 91 to 1, and setup from +2.4 to +19.6 ps (runs/clock_trees.rst).

The top's clock gates were evened out against the tree's mean (runs/clock_trees.rst).
Its row compares the third build's top whole run with the run above, which also counts
each slice as 81.5 mW (was 80.1) and carries the top's new ECO, so it gives the two
runs and not the gates' own effect. Setup at func SS went from +0.3 to +18.1 ps
(``cl_req_wdata[72]`` into the request spine's port register) and hold at func FF from
+9.9 to +8.6 ps (a scan input in the memory spine). The drop at the slices' pins rose
with the slice power, and the top's own cells rose to 1.164% on VDD at the new spot
described above. The third build's top reports were lost with the build folder, so its
drop stands at the two decimals of its record, its setup and hold are those of the
``--only slack,electrical`` run on the same layout, and its other modes and corners
were not recorded.

How the figures were made
-------------------------

The pictures are generated files, made from sign-off's voltage tables and the levels'
DEFs with::

  L=$FLOW_HOME/platforms/asap7/lef
  python3 scripts/ir_map.py --def build/l2_slice/eco.def \
    --lef $L/fakeram_256x128.lef --lef $L/fakeram_256x64.lef \
    --lef $L/fakeram7_64x256.lef --lef $L/fakeregfile_64x64.lef \
    --table VDD=build/signoff/l2_slice/ir/VDD.voltage.csv \
    --table VSS=build/signoff/l2_slice/ir/VSS.voltage.csv \
    --limit 1.0 --title "l2_slice static drop on the power virus" --out runs/l2_slice_ir.png
  python3 scripts/ir_map.py --def build/l2_top/eco.def --lef build/l2_slice/l2_slice.lef \
    --table VDD=build/signoff/l2_top/ir/VDD.voltage.csv \
    --table VSS=build/signoff/l2_top/ir/VSS.voltage.csv \
    --limit 1.4 --title "l2_top static drop on the power virus" --out runs/l2_top_ir.png

The script needs NumPy and ImageMagick's ``convert``, and it stops on a table without
one of its columns, on an unreadable row, on rows outside the DEF's die and on a
picture over 300 kB. It leaves the PNG's time chunks out, so the same tables always
give the same file. The track table comes from::

  python3 scripts/channel_tracks.py --def build/l2_slice/eco.def \
    --tech-lef $L/asap7_tech_1x_201209.lef \
    --lef $L/fakeram_256x128.lef --lef $L/fakeram_256x64.lef \
    --lef $L/fakeram7_64x256.lef --lef $L/fakeregfile_64x64.lef \
    --top-def build/l2_top/eco.def --top-lef build/l2_slice/l2_slice.lef --instance u_slice5

It finds the channel between the macro column on the west edge and the one on the east
edge, and stops when the DEF has no such pair of columns. Each script was seen to fail
once on a bad input:

======================= ============================================ =========================================================
Script                  Bad input                                    Seen (exit 1)
======================= ============================================ =========================================================
``ir_map.py``           ``tests/scripts/ir_no_voltage.csv`` as the   ``FAIL: tests/scripts/ir_no_voltage.csv: no column
                        VDD table, with the slice's DEF              Voltage``, and no picture written
``channel_tracks.py``   the slice's DEF with the five macros of the  ``FAIL: no channel: the DEF has no macro column on both
                        east column taken out of its COMPONENTS      long edges (5 macros on the west edge, 0 on the east
                                                                     edge)``
======================= ============================================ =========================================================

The drop at each slice instance is ``make ir-by-instance`` on the top's two tables
(``make -n`` showed that it runs only ``scripts/ir_by_instance.py``), and the sums are
the slice's ``ir`` items added to it.

What this record does not cover
-------------------------------

* The drop is static. Dynamic drop under the virus's switching was not analysed.
* The top's analysis sees a slice as one macro with one node a rail, fed at its pins,
  and the slice's analysis assumes ideal supplies at those pins. The sum of the two is
  therefore an upper bound, not a solved drop through both grids.
* The channel table counts supply wires but not via landing pads, and it counts the
  stretch beside the data banks, not the narrower gaps beside the tag and state macros.
* The slice's figures come from a run on a layout identical to the third build's. That
  build's own tables were lost, so they were compared only through their picture and
  the figures recorded from them.
* The new VDD spot at the top was traced to the channel rows' single via column, but
  not to the clock-gate change or to the ECO that placed the cells there.
* The slice with 5.4 um channel straps was checked only for timing and drop. Its DRC,
  LVS, routing and the other checks were not run, and no top was built on it.
* The read path at FF uses the same extraction as at SS, and the macros' typical-only
  timing views at both corners, so its figures are estimates.
* The comment in the slice's grid settings still gives the second build's 1.13% as the
  reason for 2.7 um. On the current design 5.4 um gives 0.517%, also within the 1.0%
  share. The comment was left, since any edit of that file rebuilds the slice.
