Monchiquite-L2 design plan
==========================

Monchiquite-L2 is the 256 KB second-level cache of a four-core automotive cluster,
built in ASAP7 for a 1.066 GHz core clock. It has eight identical slices, interleaved by
line address, and a top level that joins them to the cluster, to the LPDDR4X controller
and to a 32-bit AHB-Lite register port. Each slice can test its own SRAMs with March C-
while it stays in service, because the top lends one 8-set range at a time to the test
and keeps the rest of the cache running. Ways that fail March, or that log too many
errors, are quarantined.

The slice (``l2_slice``) is hardened once and placed eight times in the top
(``l2_top``). With 12 SRAM macros a slice, the design holds 96 macros. The ports, the
registers and the outcome of every request are specified in the interface document
(*Monchiquite-L2 interfaces*); this plan gives the structure behind them, and the
sizes and margins that the floorplan and the clocking rest on.

Function
--------

The cache is write-back and write-allocate, with 64-byte lines. A slice holds 64 sets of
8 ways, which is 32 KB, and eight slices make 256 KB. Line states are Invalid, Clean and
Dirty. The cluster is the only writer, and snoops from the system either clean or
invalidate a line. Dirty data leave only through the write-back channel.

================== ========================================================
Address bits       Use
================== ========================================================
[5:0]              byte within the line, bit 5 is the 32-byte beat
[8:6]              slice
[14:9]             set
[39:15]            tag, 25 bits
================== ========================================================

A request carries an ID, and each response beat returns it with its beat number, so
the cluster can match responses from different slices that come back out of order.

Memories
--------

Each slice has twelve macros. Every macro sits behind a wrapper (``l2_sram_data``,
``l2_sram_check``, ``l2_sram_tag``, ``l2_sram_state``) that also holds its enables off
during scan shift. The project has its own simulation models of all four macros,
because the kit's data and check models OR each write into the old word and read X
while the enable is low, and the other two ship none. The models take stuck-at faults
and bit flips from a package of the testbench.

============ ===================== ===== =============== =========================================
Array        Macro                 Count Row             Contents of a row
============ ===================== ===== =============== =========================================
Data         ``fakeram_256x128``   8     {set, way[1:0]} 16 bytes of one line; bank k holds bytes
                                                         16k to 16k+15, half way[2] picks the macro
Check        ``fakeram_256x64``    2     {set, way[1:0]} 8 SEC-DED bits for each of the line's
                                                         eight 64-bit words, half way[2]
Tag          ``fakeram7_64x256``   1     set             eight 32-bit codewords, way w on bits
                                                         [32w+31:32w]
State        ``fakeregfile_64x64`` 1     set             {parity, state} of way w on bits
                                                         [3w+2:3w], pseudo-LRU on [30:24], its
                                                         parity on bit 31
============ ===================== ===== =============== =========================================

One line access reads one data macro in each of the four banks and one check macro, so
512 data bits and 64 check bits arrive together. Only the state macro has a bit mask.
A tag row holds all eight ways and a data row two 64-bit words, so every tag, data and
check write replaces a whole row. Tag rows are therefore written from the row read
earlier in the same operation, merged with the new way, and back-to-back operations on
one set need bypasses of the tag and state rows.

Error protection
~~~~~~~~~~~~~~~~

Tags and data use Hsiao SEC-DED codes, whose columns have odd weight, so every
even-weight syndrome is a detected double error.

* A tag entry is the 25-bit tag with 7 check bits. The request tag is encoded in the
  accept cycle, and a way hits when its stored codeword differs from the request's in
  at most one bit. The code's distance of 4 means that a single error still hits the
  right way and never another. The decoder runs in parallel to find the error class.
  A corrected tag row is written back in a free slot and nothing is replayed. A double
  error makes the way a miss that is never allocated.
* Each 64-bit data word has 8 check bits. Reads are corrected in the response path.
  Every line that is read into a line buffer (for a partial-write merge, a write-back or
  a snoop) is checked too, and a word that is uncorrectable there is marked poisoned.
  A poisoned word is written to the array with its check bits inverted in bits 0 and 1,
  which decodes as a double error, so it stays detectable until the word is wholly
  overwritten. It leaves the slice with ``mem_wb_poison`` or ``cl_rsp_error`` set.
* Each way's state has a parity bit, and so have the pseudo-LRU bits.

The slice
---------

The slice has one request pipeline that accepts one operation a cycle. Cluster
requests, snoops, fill installs, victim reads, write commits, drain and evacuation
steps, March steps and the init walk compete for it. Its stages, bypasses and stalls are
specified in the *Slice pipeline* document. A read hit runs as follows, with edge 0 the one
that accepts the request and ``cl_rsp_ready`` high.

===== ========== ======= ===============================================================
Edge  Stage      Place   Work
===== ========== ======= ===============================================================
0     accept     north   request registered, line matched against the line buffers
1     tag read   north   tag and state macros read
2     compare    north   tag compare, hit and way select from the macro output, tag ECC
                         checked in parallel, pseudo-LRU and victim computed, line-buffer
                         match repeated
3     data read  banks   address flies south, state written, data and check macros read
4     return     north   beat 0 (banks 0 and 1) registered at the north end
5     correct    north   SEC-DED correction, beat 0 into the response register
6, 7  transfer   port    beat 0 and beat 1 transferred
===== ========== ======= ===============================================================

A hit therefore takes 7 edges to its last beat, against a bound of 8. The spare edge
covers one cycle of waiting behind a March slot. A read is accepted only when both of
its response cycles are free, so a stream of read hits is accepted every second cycle
and returns one beat every cycle, and the cycles between carry other work.

Line buffers (``LINE_BUFFERS``, 4 planned, 2 in the RTL: two is the allowed value
nearest the planned slice size, 37,313 cells against 45,544 at four) hold a whole line
with its line number, state, byte mask and poison bits, and serve fills, write-backs and
posted writes. One is kept for write-backs of victims, snoops, drains and evacuations,
so that a fill can always evict its victim. A request whose line matches a busy buffer
waits in that buffer's queue and never in the pipeline.

Allocation uses pseudo-LRU over the ways that neither the quarantine mask nor a set lock
removes. A request to a locked set, a set under test, or a set with no way left is
served through a line buffer without allocation, so the request channel never waits
behind a test range.

March C- drives the tag, state, data and check macros through the same ports as the
pipeline. A range of 8 sets is 8 rows of the tag and state macros and 32 rows of each
data and check macro, and all data and check macros are tested in parallel. With 10
operations a row, March C- needs 320 steps and reinitialization 8 more. March owns every
second slot while a range is under test, so a range without installs in other sets
takes

.. math::

   2 \times (320 + 8) = 656 \text{ cycles}

plus 6 cycles of pipeline. The tag and state macros take part in the 88 steps whose
data row has way bits 00, so each of their rows sees every March element exactly once.
An install in another set writes its tag row on a March slot, and a tag and state step
that meets it waits one March slot more. With two line buffers installs can take at
most 51 of those slots, so a range takes at most 764 cycles, against the bound of 1,000
cycles after the drain. With four buffers the bound is 966 cycles and with six 1,192,
which is over the requirement (runs/march_bound.rst).

Units of the slice
~~~~~~~~~~~~~~~~~~

``l2_slice`` keeps the ports, the twelve macro wrappers and the wiring, and each unit
named above is a module of its own below it. The placement and floorplan scripts find
the units by their instance names.

================================= ======================= =============================================
Module                            Instance                Contents
================================= ======================= =============================================
``l2_slice_pipeline``             ``u_pipeline``          accept registers, arbiter, row bypasses,
                                                          compare stage (tag match, tag ECC, state
                                                          parity, victim), wait queue
``l2_slice_set_control``          ``u_set_control``       set lock and test ranges, drain and
                                                          evacuation walk, allocation masks, new tag
                                                          and state rows with pseudo-LRU, March engine
                                                          and its checker, init walk
``l2_slice_line_buffers``         ``u_line_buffers``      line data, byte masks, poison bits and states
                                                          of the buffers, check bits of a line to install
``l2_slice_datapath``             ``u_datapath``          data and check macro access, read return,
                                                          syndromes and correction, response queue,
                                                          snoop response queue, error event queue
``l2_slice_memory_interface``     ``u_memory_interface``  registered controller inputs, credits, read
                                                          requests, fill and acknowledgement matching,
                                                          write-back beats
``l2_slice_pkg``                  none                    operation kinds, arbiter sources and buffer
                                                          states shared by the units
================================= ======================= =============================================

The units were cut from a single module with their code unchanged, and the equivalence
checker proved the two equal (runs/l2_slice_split.rst).

The top
-------

============================ ===============================================================
Unit                         Job
============================ ===============================================================
Request spine                requests and snoops from the north ports to the slice chosen by
                             address bits [8:6], one bus a half from the middle of the north
                             band to a four-entry delivery stage at the quarter point
Response spine               responses and snoop responses of eight slices, round robin by
                             line, through a skid stage a half and one at the port, one beat
                             a cycle
Fill and write-back spine    read requests and write-backs toward the controller, fills and
                             acknowledgements back by ID, the controller's credits
Test scheduler               one 8-set range at a time: lock, drain, March, reinitialize,
                             release; production test in all slices at once
Error log                    events per slice and way, recent events, threshold compare
Quarantine table             64 bits, one per slice and way
AHB-Lite port                registers in the core domain behind a request and
                             acknowledge handshake from ``hclk``
============================ ===============================================================

Eight separate buses cannot cross the middle of the bands, so each spine is one bus a
direction in each half of the row. Every path between a port and a slice passes a
register in the top: the request and response stages sit at the quarter points (the
channels between slices 1 and 2 and between 5 and 6), so no stage drives more than
about 220 um of band, and commands, the quarantine mask and error events are
registered on their way. Each stage holds four entries, and each entry offers its item
to its own slice, so a slice that does not take a request holds up the others only once
every entry of its half is full. The fill and write-back spine keeps two read slots
and one write-back line for each slice, and lends each slice credits for those slots.

Request spine depth
~~~~~~~~~~~~~~~~~~~

The port cannot tell which half an item is for before it arrives, so it keeps a count
of free entries for each half and raises ``cl_req_ready`` only when both halves have
room. An entry is taken when the port accepts an item, and it comes back through four
registers: the port register beside the pins, the entry at the quarter point (which
offers the item to its slice), the release register beside the entry, and the count
beside the port. A credit used on the edge of cycle t can be used again on the edge of
cycle t + 4, so a half needs four entries to take one item a cycle. With two entries a
half, a stream of posted writes into one half was accepted at one item every two
cycles. Both the request and the snoop spine therefore have four entries a stage
(``ENTRIES`` = 4).

An entry offers its item to its slice once no older entry holds an item for the same
slice and the other spine has delivered every item accepted before it. Each pair of
entries keeps one age bit. The order tag counts the other spine's items modulo 8, which
is enough because at most five items of one slice (the port register and four entries)
are on a spine at once.

Cluster inputs go into the port register and nowhere else. Every cluster input has a
minimum delay of 0 ps, and the hold buffers that this needs leave no room at SS for
logic between the pin and a register. The free-entry counts, the counts of accepted
items and the order tag are therefore worked out a cycle later from the port register.
``cl_req_ready`` is selected from three registered cases (port register empty, or
holding an item for the west or the east half), so it is one multiplexer after flops.
An item still reaches its slice's port two cycles after its acceptance.

Floorplan
---------

The slice is long and narrow, with every signal pin on its short edges: cluster side
north and memory side south. The macro areas set its size.

=========================== ======== ================ ============
Macro                       Count    Size (um)        Area (um2)
=========================== ======== ================ ============
``fakeram_256x128``         8        16.72 x 84.0     11,236
``fakeram_256x64``          2        16.72 x 42.0     1,404
``fakeram7_64x256``         1        33.25 x 46.8     1,556
``fakeregfile_64x64``       1        8.36 x 28.0      234
Total                                                 14,430
=========================== ======== ================ ============

With about 5,400 um2 of standard cells, the 53% starting utilization gives a core of
about 37,400 um2, which at the 1:4 aspect is 96 um by 390 um. The macros then set the
outline: the width is the two macro columns and the SRAM channel between them, and the
height is one check macro and four data macros with the edge strips. As built, the
synthesized cells with scan flops take 6,010 um2, so the cells and macros take 20,440
um2 of the 37,132 um2 core at the floorplan, a starting utilization of 55.0% against
the planned 53%. The routed slice is at 58.6% (cells with taps and macros, fill aside).
A wider channel would bring the starting figure to 53% but lengthen every wire across
it, and the outline (37,337 um2) is already inside the 38,740 um2 that 53% allows. The data and check macros
form two columns on the west and east edges, each one check macro and four data macros
tall (42 + 4 x 84 = 378 um), and the logic channel between them is
96 - 2 x 16.72 = 62.6 um wide before keep-outs. West-column macros are mirrored (MY)
so that the pins of both columns face the channel. From north to south each column
holds its check macro, banks 0 and 1 of halves 0 and 1, then banks 2 and 3. The tag and
state macros sit at the north end of the channel beside the request pipeline. The
response logic and SEC-DED correction are at the north end, and the line buffers, the
memory interface and the fill and write-back logic at the south end, near their pins.
The slice has 1,325 signal pins: 727 on the north edge (the request with its 6-bit ID,
the response with ID, beat number and error flags, snoops with 4-bit IDs, the ``ctl_``
channel and 20 scan chains) and 598 on the south edge (read requests, fills and
write-backs with their buffer IDs). They lie on M5 and M3 in the order of the spine's
buses. The IDs and the beat number that the second review asked for cost 21 pins of
the north edge (6 on the request, 7 on the response and 4 on each snoop channel). The farthest data banks lie most of the outline's length from the north pins,
so the read path and the latency bound fight the outline, which is why beat 0 comes from
the nearer banks 0 and 1 and beat 1 from banks 2 and 3 one cycle later.

The top is a row of eight slices in R0 with channels of at most 10 um, so it is
8 x 96 + 7 x 10 = 838 um wide. A 50 um north band holds the request, response and snoop
spines with the scheduler, error log, quarantine table and AHB port at its middle, and a
40 um south band holds the fill and write-back spine. About 800 wires cross the north
band and 650 the south band. With M4 and M6 at three quarters of their tracks that takes
about 30 um and 25 um, which leaves room for the logic in each band. The top is therefore
about 840 um by 480 um. Slices route on M1 to M6, the top on M1 to M7, and M8 and M9
carry power only.

Clocks
------

``clk`` (0.938 ns) clocks both levels and ``hclk`` (2.5 ns) only the AHB side of the top.
They are asynchronous, and the only paths between them are the request and acknowledge
synchronizers of the register port and the data they qualify. In ``shift`` mode both
clock ports carry the 10 ns scan clock.

The top's tree feeds the eight slice clock pins and its own flops, and reaches the south
band by a trunk in a channel. Slice and band latencies are balanced at the ports. The
SRAM inputs need about 70 ps of hold at every corner: 50 ps from the macro's Liberty, 5 ps
of derate for its typical-only view, 8 ps of uncertainty and a few picoseconds that flat
timing adds. With some 1,000 SRAM input pins a slice, that is planned with the floorplan,
by keep-outs that leave room for delay cells beside the macro pins, rather than left to
repair.

Each level has a clock script of its own. In the slice the root enters over the north
end of the channel and the tree runs down the channel to the south band. Clock gates
are moved next to their registers, and no clock cell may sit within 6.48 um of a macro
edge while the tree is built, because a leaf buffer beside the state macro had failed
the drop. The SRAM clock pins are taken off the register tree and hang on a branch of
their own (a buffer beside each pin or pair of pins, on two trunks), tapped so that the
SRAMs are clocked about 45 ps ahead of the registers. That saves hold buffers on the
SRAM inputs, and the read data gains the same time on its way across the slice. The top
keeps the tree builder's own tree, because the slice's timing views carry the slice's
insertion delay as clock arcs, so the builder already clocks each slice pin that much
ahead of the top's registers. A designed trunk along the top's north band is still to
be written. Insertion, skew and hold buffers before and after are recorded in
runs/clock_trees.rst.

Every flop that can be scanned has a synchronous reset, since the ASAP7 scan flop has no
reset pin. Only the reset and crossing synchronizers and the flops that hold the AHB
crossing's handshake (the AHB slave's state, request and settle count, the register
file's acknowledge and ready) use asynchronous flops, and they stay out of the chains.
The handshake flops take their own domain's reset asynchronously, so that none of them
samples a reset edge as data. Chains hold at most 500 flops, one clock domain each, and are
stitched by location after the first global placement.

Power
-----

The slice grid uses M1 and M2 rails and M5 and M6 straps, with its supply pins on M6,
and the M5 straps cross the macros' M4 supply pins. The top adds M7 straps over the
slices and an M8 and M9 mesh fed by bumps at a 50 um pitch, VDD and VSS alternating.

Static drop is linear in current, so 3% at 1.25 times the power-virus power is
3 / 1.25 = 2.4% at the power-virus power itself. The drops of the two levels add, so the
slice takes 1.0% and the top 1.4%, measured on the power-virus workload. Macro power in
that analysis is at least 5.0, 3.0, 4.0 and 1.5 mW for the data, check, tag and state
macros at one access per cycle. Sign-off adds ``[power] macro_mw`` to what a macro's
Liberty gives, so the added part is the estimate less the Liberty part, and zero where
the Liberty part is larger.

The power virus is production test, with all eight slices running March at once, every
macro enabled in every cycle with checkerboard data, and the response spine toggling at
full rate. Hot spots are expected in the SRAM columns and where clock buffers cluster
beside the macros. The straps that clear them use the M5 and M6 tracks that the 512-bit
read bus needs, so the read bus is planned around the straps.

Budgets
-------

================================= ============================== ==================
Figure                            Plan                           Bound
================================= ============================== ==================
Slice cells                       37,400 (26,000 first planned)  52,000 (limits)
Top cells, own logic              41,300 (16,000 first planned)  32,000 (limits)
Hit latency at the slice ports    7 edges, 8 behind a March slot 8
Streaming read hits of one slice  one beat per cycle             1,000 per 1,000
Test of one range after its drain at most 770 cycles, 2 buffers   1,000
SLVT cells                        only where repair needs them   35%
Static drop, slice and top        1.0% and 1.4% at virus power   same
================================= ============================== ==================

The first plan put the slice at about 26,000 cells and the top's own logic at about
16,000, which with eight slices came to about 224,000 placed cells. The RTL as built is
larger, so the planned sizes above are now the synthesized ones (the limits keep twice
the first plan, and sign-off's size check allows 1.5 times that). The table gives where
the cells go, from a synthesis that optimises each level as one and then groups its
cells into the modules they come from (``make cells-by-unit``, commit 494a4dd). Cells
that synthesis could not give to one unit stay with the level itself.

=============================== ========= =========== =====================================
Unit                            Cells     Area (um2)  Holds
=============================== ========= =========== =====================================
``l2_slice_datapath``           11,833    1,950       data stage, correction, response queue
``l2_slice_pipeline``           6,674     1,104       accept, issue, compare, wait queue
``l2_slice_line_buffers``       5,554     874         two line buffers with their data
``l2_slice_set_control``        2,449     230         set lock, masks, LRU rows, March
``l2_slice_memory_interface``   1,519     277         pin registers, fills, write-backs
macro wrappers (12)             364       14,161      tag and state row logic, macros
``l2_slice`` itself             8,977     853         wiring logic shared by units
Slice total                     37,370    19,448      ``LINE_BUFFERS`` at 2
``l2_mem_spine``                12,194    2,720       fill and write-back spine
response and snoop-response     5,071     844         merge spines
spines
``l2_err_log``                  4,449     656         error counts and event log
request and snoop spines        5,541     1,228       four entries a half each
``l2_sched``, ``l2_reg_file``,  2,758     413         test scheduler, registers, AHB port,
``l2_ahb_slave``, resets                              reset synchronizers
``l2_top`` itself               11,246    -           wiring logic shared by units
Top total, own logic            41,259    -           the eight slices aside
=============================== ========= =========== =====================================

Routed, the slice has 52,010 cells (4,736 taps and the fill aside) and the top's own
logic 84,582, so the whole cache holds 8 x 52,010 + 84,582 = 500,662 cells, about 2.2
times the first estimate of 224,000 (fourth build, runs/signoff_fourth.rst). Most of the difference is in the RTL. The
response queue alone (in the data path) has 5,616 cells, the March checker 2,014 and the
wait queue 1,675, and the top's spines carry the request and response IDs that the
second review added. Placement, the clock tree and repair add 39% to the slice's
synthesized count and almost double the top's own (hold buffers for the 0 ps minimum
delays of the cluster and memory inputs, scan flops, port buffers).
