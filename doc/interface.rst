Monchiquite-L2 interfaces
=========================

Monchiquite-L2 is the 256 KB second-level cache of a four-core cluster. Eight identical
slices (``l2_slice``) hold the lines and are joined by the top (``l2_top``) to the
cluster, to the LPDDR4X controller and to an AHB-Lite register port. This document
gives what is seen at every port and register of both levels. Where two requests can
meet on one line or one resource, it gives the outcome, or says that the order is free.

All signals are active high unless their name ends in ``_n`` or is ``hresetn``.
Every valid/ready channel transfers on a rising edge of its clock where both are high.
A valid, once raised, is held with its payload until the transfer. Every width in the
tables is in bits.

Addresses and lines
-------------------

A cluster address is 40 bits. A line is 64 bytes and is moved as two 32-byte beats.

========= ============ ================================================
Bits      Name         Use
========= ============ ================================================
[4:0]     byte         byte within a beat (selected by the strobes)
[5]       beat         beat of the line, 0 is the lower address
[8:6]     slice        slice that holds the line
[14:9]    set          set within the slice, 64 sets
[39:15]   tag          25-bit tag
========= ============ ================================================

Inside the top the slice number is removed, so a slice sees a 31-bit line number
``{tag, set}`` (address bits [39:15] and [14:9]). The top puts the slice number back
on every address that leaves toward the controller.

Clocks and resets
-----------------

=========== ========== =====================================================================
Port        Level      Description
=========== ========== =====================================================================
clk         both       core clock, 1.066 GHz (0.938 ns); every slice port is on ``clk``
rst_n       both       core reset, active low. At the top it is asynchronous and is
                       synchronized to ``clk`` (asserted at once, released two edges later).
                       Each slice receives the synchronized reset as a synchronous input.
hclk        top        AHB clock, 400 MHz, asynchronous to ``clk``
hresetn     top        AHB reset, active low, asynchronous, synchronized to ``hclk``
                       (asserted at once, released two edges later)
=========== ========== =====================================================================

The cache's function is the same in both resets' absence. A reset of one domain alone
behaves as follows.

* Core reset alone (``rst_n`` low, ``hresetn`` high). Every core-domain register
  returns to its reset value: line buffers are emptied, credits return to zero, the
  error log, quarantine table, March results and scheduler are cleared. The arrays keep
  their contents but are rewritten by the init walk, so every line is lost, including
  Dirty ones. ``cl_req_ready``, ``cl_snp_req_ready`` and (inside the top)
  ``ctl_cmd_ready`` are low from the first edge of reset until the init walk has ended.
  A transfer on the edge that first samples reset is lost, since the cluster is reset
  with the cache.
  Fills and write-back acknowledgements that arrive during reset are ignored. An AHB
  transfer to a register while the core domain is in reset, or one that is pending in
  the crossing when the core reset arrives, ends with an ERROR response; a write has no
  effect and a read returns zero. This holds for a core reset of any width. Transfers
  end with ERROR until the AHB side has seen the reset and the register file serves
  again, at most 20 ns (eight ``hclk`` cycles) after ``rst_n`` rises.
* AHB reset alone (``hresetn`` low, ``rst_n`` high). The AHB port returns to idle with
  ``ahb_hreadyout`` high and ``ahb_hresp`` OKAY. The reset ends inside the top on the
  second rising edge of ``hclk`` after ``hresetn`` rises, and the master must start no
  transfer before that edge, as for any slave behind a reset synchronizer. The first
  transfer can start in the cycle that follows it. Core-domain registers keep their values
  and the cache keeps running. A write that had already crossed into the core domain
  takes effect whole, with its own address and data; one that had not is dropped. A read that had already crossed takes
  effect too, so an ``ERR_EVENT`` entry that it removed is lost.

After every core reset each slice walks its 64 sets and writes each state row as
Invalid with good parity and each tag row as eight valid codewords of tag 0. The walk
takes 64 cycles plus the pipeline's depth, and ends within 80 cycles after ``rst_n``
is released at the slice. In the first cycle after ``cl_req_ready`` rises a request is
accepted.

Modes
-----

``func`` is normal operation. In ``shift`` mode, ``scan_en`` and ``test_mode`` are 1
and ``clk`` and ``hclk`` carry the 10 ns scan clock. Every SRAM enable is held off
while ``scan_en`` is 1, so shifting never writes the arrays. ``test_mode`` makes the
reset synchronizers' outputs follow ``rst_n`` and ``hresetn`` directly, so that reset is
controllable from the pins in test.

Slice ports (l2_slice)
----------------------

Cluster request
~~~~~~~~~~~~~~~

================ ===== ======= ======================================================
Port             Dir   Width   Description
================ ===== ======= ======================================================
cl_req_valid     in    1       request valid
cl_req_ready     out   1       request accepted on this edge if valid
cl_req_id        in    6       request ID, returned with each response beat. An ID is
                               not reused while a read with it is outstanding
cl_req_write     in    1       1 write of one beat, 0 read of a whole line
cl_req_line      in    31      line number ``{tag, set}``
cl_req_beat      in    1       beat written (writes only; ignored for reads)
cl_req_wdata     in    256     write data of the beat, byte i on bits [8i+7:8i]
cl_req_wstrb     in    32      byte strobes of the beat (writes only)
================ ===== ======= ======================================================

Cluster response
~~~~~~~~~~~~~~~~

================ ===== ======= ======================================================
Port             Dir   Width   Description
================ ===== ======= ======================================================
cl_rsp_valid     out   1       response beat valid
cl_rsp_ready     in    1       response beat taken
cl_rsp_id        out   6       ID of the read that the beat answers
cl_rsp_beat      out   1       beat number, 0 then 1
cl_rsp_data      out   256     read data of the beat
cl_rsp_error     out   1       the beat holds a word with an uncorrectable error
cl_rsp_test      out   1       March read data in production test, not a response
================ ===== ======= ======================================================

Snoop
~~~~~

==================== ===== ======= ===================================================
Port                 Dir   Width   Description
==================== ===== ======= ===================================================
cl_snp_req_valid     in    1       snoop valid
cl_snp_req_ready     out   1       snoop accepted
cl_snp_req_id        in    4       snoop ID, returned with the response. A snoop ID is
                                     not reused until its response
cl_snp_req_line      in    31      line number ``{tag, set}``
cl_snp_req_inv       in    1       1 invalidate, 0 clean
cl_snp_rsp_valid     out   1       snoop response valid
cl_snp_rsp_ready     in    1       snoop response taken
cl_snp_rsp_id        out   4       ID of the snoop
cl_snp_rsp_hit       out   1       the line was present (Clean or Dirty)
cl_snp_rsp_dirty     out   1       the line was Dirty and has been written back
==================== ===== ======= ===================================================

Memory side
~~~~~~~~~~~

==================== ===== ======= ===================================================
Port                 Dir   Width   Description
==================== ===== ======= ===================================================
mem_rd_valid         out   1       line read request, uses one read credit
mem_rd_id            out   3       line buffer that waits for the fill
mem_rd_line          out   31      line number ``{tag, set}``
mem_rd_credit        in    1       one more read credit
mem_fill_valid       in    1       fill beat valid (always taken)
mem_fill_id          in    3       line buffer that the fill is for
mem_fill_beat        in    1       beat number
mem_fill_data        in    256     fill data
mem_wb_valid         out   1       write-back beat valid
mem_wb_id            out   3       line buffer that holds the line
mem_wb_beat          out   1       beat number
mem_wb_line          out   31      line number ``{tag, set}``
mem_wb_data          out   256     write-back data
mem_wb_poison        out   4       one bit for each 64-bit word of the beat: uncorrectable
mem_wb_credit        in    1       one more write-back credit (a whole line)
mem_wb_ack           in    1       a write-back is complete in memory
mem_wb_ack_id        in    3       the buffer whose write-back is complete
==================== ===== ======= ===================================================

Test scheduler and error events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ======= ======================================================
Port               Dir   Width   Description
================== ===== ======= ======================================================
ctl_cmd_valid      in    1       command valid
ctl_cmd_ready      out   1       command accepted
ctl_cmd_op         in    3       command, see below
ctl_cmd_range      in    3       8-set range: sets 8r to 8r+7
ctl_cmd_way        in    3       way (EVACUATE)
ctl_done           out   1       one-cycle pulse: the accepted command has finished
ctl_march_fail     out   8       with ``ctl_done`` of MARCH or PRODTEST: failing ways
ctl_qmask          in    8       quarantined ways of this slice, never allocated
ctl_err_valid      out   1       one error event
ctl_err_kind       out   3       kind of event, see below
ctl_err_way        out   3       way of the event
ctl_err_set        out   6       set of the event
================== ===== ======= ======================================================

Scan
~~~~

============ ===== ======= ==================================================
Port         Dir   Width   Description
============ ===== ======= ==================================================
scan_en      in    1       shift enable
test_mode    in    1       test mode (reset and clock-gate control from pins)
scan_in      in    20      chain inputs
scan_out     out   20      chain outputs
============ ===== ======= ==================================================

Top ports (l2_top)
------------------

The top's cluster and memory ports carry the same signals as the slice's, with these
differences.

================== ===== ======= ======================================================
Port               Dir   Width   Description
================== ===== ======= ======================================================
cl_req_addr        in    40      replaces ``cl_req_line`` and ``cl_req_beat``; bits [4:0]
                                 are not used, since the strobes select bytes
cl_snp_req_addr    in    34      line address [39:6], replaces ``cl_snp_req_line``
mem_rd_addr        out   34      line address [39:6], replaces ``mem_rd_line``
mem_wb_addr        out   34      line address [39:6], replaces ``mem_wb_line``
mem_rd_id          out   6       ``{slice, buffer}``
mem_fill_id        in    6       ``{slice, buffer}``
mem_wb_id          out   6       ``{slice, buffer}``
mem_wb_ack_id      in    6       ``{slice, buffer}``
scan_in, scan_out  both  192     20 chains of each slice (slice s on bits
                                 [20s+19:20s]) and 32 chains of the top on [191:160]
================== ===== ======= ======================================================

The top accepts one request a cycle on the cluster request channel, and one snoop a
cycle on the snoop channel, for any mix of slices while each slice takes its items as
they arrive. A slice takes at most one snoop every second cycle. A stream of posted
writes with a strobe set, to one line of a slice or to lines with free buffers, is
accepted at 1,000 per 1,000 cycles, in one slice or in the four slices of one half;
writes with no strobe set can cost a few cycles. A slice that stops taking
items fills the four entries of its half, and the channel then accepts nothing, for
either half, until one of those entries empties. An accepted item is offered at its slice's port two cycles
after the edge that accepted it.

The top has no ``ctl_`` ports. It has the AHB-Lite slave port on ``hclk``.

================== ===== ======= ======================================================
Port               Dir   Width   Description
================== ===== ======= ======================================================
ahb_hsel           in    1       slave select
ahb_haddr          in    12      byte address within the 4 KB register window
ahb_htrans         in    2       IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite         in    1       write
ahb_hsize          in    3       only 2 (32 bits) is supported
ahb_hwdata         in    32      write data
ahb_hready         in    1       the previous transfer has ended on the bus
ahb_hreadyout      out   1       this slave's transfer has ended
ahb_hrdata         out   32      read data
ahb_hresp          out   1       0 OKAY, 1 ERROR (two-cycle response)
================== ===== ======= ======================================================

Read requests
-------------

A read asks for a whole line. The slice returns beat 0 and then beat 1, each with the
request's ID. In normal operation the two beats of one read are on consecutive cycles
when ``cl_rsp_ready`` is high. Responses to different IDs may come in any order, and
the two beats of a line are never interleaved with another line's at the slice or at
the top. The cluster must take response beats within a bounded time; a slice holds
back new reads while its response slots are taken.

A read is accepted only when both of its response cycles are free. A stream of read
hits is therefore accepted at one read every two cycles and returns one beat every
cycle. The hit latency at the slice ports is counted from the edge that accepts the
read to the edge that transfers its last beat, with ``cl_rsp_ready`` high. It is 7
edges, or 8 when the read waits one cycle behind a March slot, a tag write or the
response of the slot before.

A hit returns the line corrected by SEC-DED. A 64-bit word with a single-bit error is
returned corrected and the slice reports a corrected data error. A word with two or
more flipped bits, or one that was marked poisoned, sets ``cl_rsp_error`` on its beat,
and the slice reports an uncorrectable data error. Corrected data are not written back
into the array.

A miss allocates a line buffer, sends ``mem_rd`` once a read credit is there, and
returns the data after the fill has arrived. If the line can be allocated, it is
installed in the way chosen by pseudo-LRU and the read then completes. If the set is
locked, under test, or has no way left that is not quarantined, the line is returned
from the buffer and is not installed.

Writes
------

A write carries one beat with byte strobes and has no response. Writes are posted into
a line buffer that gathers the bytes of one line. A buffer is committed into the array
when all 64 bytes are written, or four cycles after its last write, or when a read or
snoop to the same line waits for it. A full line is written in one pipeline slot.
A partial line is read, merged and written back in two slots. A write that misses
fetches the line from memory unless all 64 bytes were written, merges the written bytes
over the fill, and installs the line as Dirty. A write with no strobe set is accepted
and has no effect.

A write to a set that cannot be allocated (locked, under test, or with every way
quarantined) is merged over the line fetched from memory (not fetched when all 64 bytes
were written) and written back whole; it is not installed.

Replacement
-----------

Each set keeps a pseudo-LRU tree of seven bits in its state row, at bits [30:24], with
even parity over bits [31:24] in bit 31. Bit 0 is the root. Each bit points at the side
of its ways that was used less recently, 0 for the lower side and 1 for the upper.

===== ============= ============= =====================
Bit   0 points at   1 points at   Written by a use of
===== ============= ============= =====================
0     ways 0 to 3   ways 4 to 7   any way
1     ways 0 and 1  ways 2 and 3  ways 0 to 3
2     ways 4 and 5  ways 6 and 7  ways 4 to 7
3     way 0         way 1         ways 0 and 1
4     way 2         way 3         ways 2 and 3
5     way 4         way 5         ways 4 and 5
6     way 6         way 7         ways 6 and 7
===== ============= ============= =====================

A use of a way sets the three bits on its path to point away from it and leaves the
other four as they were. A use of way 5, for example, sets bit 0 to 0, bit 2 to 1 and
bit 5 to 0. A way is used by a read hit and by every install that writes it, whether
the install hits or takes a victim: a filled miss, a full line of posted writes or a
merged partial line. Snoops, the read slot of a partial-line commit, the eviction of a
Dirty victim, drain and evacuation steps, corrected-tag write-backs, March and every
operation on a set under test leave the tree alone. The one exception is a lookup that
finds the tree's parity wrong, which writes the tree back as zeros (below). Each
operation sees the tree left by the operations issued before it. The init walk and the
reinitialization after MARCH and PRODTEST write the tree as zeros.

A victim is chosen only when a line is installed, at the compare of its install. For a
miss this is after its fill has arrived, not when the miss is accepted. A way is a
candidate unless it is quarantined by ``ctl_qmask``, pinned by a line buffer (see
below), has an uncorrectable tag, or fails state parity. No way is a candidate while
the set is locked or under test. When one or more candidates are Invalid, only the
Invalid candidates are considered. The walk starts at bit 0 and goes to the side that
the bit points at if that side holds a candidate, otherwise to the other side, and does
the same at bit 1 or 2 and then at one of bits 3 to 6. Invalid ways are therefore
taken in the tree's order, not by number. After the init walk, eight misses to one set
with no other use of it between them go to ways 0, 4, 2, 6, 1, 5, 3 and 7, and leave
the tree at zero again.

A Dirty victim is first written back through another buffer, and the line is installed
in that way by a later slot of its own buffer, which is when the way counts as used. A
way is pinned from the slot that evicts its Dirty line, or that reads it for a
partial-line commit, until its buffer is free again. The later install takes
``ctl_qmask`` again at its own compare. It uses the pinned way only while that way is
not quarantined and the set can still allocate. Otherwise it chooses as any install
does, either a new victim among the allowed ways (written back first in the same way if
it is Dirty) or no way at all, and then the line is not installed. A line is therefore
never installed into a way that is quarantined at its install.

For example, let ways 0 to 7 of a set hold Dirty lines with the tree at zero. A miss
evicts way 0, and the write-back of way 0 waits 60 cycles for ``mem_wb_ack``. If way 0
is quarantined meanwhile, the install finds it quarantined and evicts way 1 instead, and
the line goes into way 1 after the second write-back. Way 0 stays Invalid, and memory
sees two write-backs.

Quarantine and locking only decide where a new line may go. A valid line in a
quarantined way still hits, and reads and writes to it are served in that way until it
is evacuated. ``ctl_qmask`` is registered in the slice and applies to every install
compared after the edge that samples it.

When a lookup finds the tree's parity wrong, the tree is taken as all zeros for that
operation, for its victim choice and as the base of its use, and the slice reports an
LRU parity event with way 0 and the set. The same operation repairs the tree in its
own state write. A read hit or an install writes the tree built from zeros with its own
way made the most recent, as usual. Every other lookup (a read miss, snoop, commit,
drain or evacuation step) writes the tree as zeros with good parity and leaves the
ways' state fields as they were. The event is therefore reported once, and the next
operation on the set sees a good tree. A lookup that also finds a way's state field
failing parity reports only the state parity event and leaves the tree alone, so the
LRU parity event comes from the first lookup after that way's state has been
rewritten.

Ordering on one line
--------------------

Requests to different lines are independent and their order is free. On one line, the
order in which the slice accepts requests is the order in which they take effect: a
read sees every write accepted before it, and a snoop sees every write accepted before
it. The cluster request and snoop channels are accepted independently; for a request
and a snoop to one line accepted on the same edge, the request takes effect first.

A request whose line matches a busy line buffer waits in that buffer's queue, not in
the pipeline. The match is made at the compare stage, in issue order, against the
buffers and against the misses and victims of operations still in the pipeline, so a
line that is being filled, evicted or committed is always found, and a request never
joins a queue ahead of an older request to its line. Two misses to one line therefore
share one buffer and one fill. A request that leaves a queue is issued again as a new
operation, and it is never sent back behind younger requests to its own line.

Line buffers
------------

A slice has ``LINE_BUFFERS`` line buffers (2 in the RTL, 4 planned, 2 to 6 allowed;
the design plan, section The slice, gives the reason). Each holds one line,
its line number, its state, a byte mask and one poison bit for each 64-bit word. They
serve fills, victim write-backs, snoop write-backs, drain and evacuation write-backs
and posted writes alike. One buffer is reserved for write-backs of victims, snoops,
drains and evacuations. Cluster requests and fills never take it, so a write-back
always finds a buffer that needs only a write-back credit and an acknowledgement to
become free.

From the read slot of a partial-line commit to its write slot, the commit's way is not
a victim candidate, and snoops, drain steps and evacuation steps to that line wait in
its buffer's queue.

A line that is written back stays in its buffer, and requests to it keep waiting in
the buffer's queue, until ``mem_wb_ack`` names the buffer. Only then is the buffer
free. A read that needs the line afterwards is sent to memory, which returns the
written data.

Memory channels
---------------

The slice starts with no credits after reset. Each ``mem_rd_credit`` pulse gives one
read credit, and each ``mem_rd_valid`` uses one. Each ``mem_wb_credit`` pulse gives
one write-back credit, and each line written back uses one. At most 31 read and 31
write-back credits may be unused at a slice at once, and at most 255 of each at the
top. The two beats of a write-back are sent on consecutive cycles, beat 0 first. Fill beats for one buffer may
come in either order and interleaved with beats for other buffers, each beat exactly
once. A fill is always taken. A fill beat whose ID names no buffer that waits for a
fill is dropped and reported as a dropped fill.

At the top, the fill and write-back spine holds the controller's credits and gives
each slice credits for its own queue slots. The controller grants credits only after
its traffic from before a core reset has finished, so fills and acknowledgements of
that traffic arrive while no buffer waits for them and are dropped.

``mem_wb_poison`` marks each 64-bit word of the beat that is known to be bad: a word
that was uncorrectable when the line was read into the buffer and was not wholly
overwritten since. Fills carry no such mark. The controller keeps the mark of a
poisoned word in its own store, and a fill is taken as good data.

Whether a miss is installed is decided when its fill is installed, so a miss to a set
that was under test when it was accepted is installed if the set has been released by
then.

Snoops
------

A snoop looks up its line. If the line is Dirty it is written back, and the response
is sent after ``mem_wb_ack`` for that write-back. An invalidating snoop then leaves
the line Invalid, a cleaning one leaves it Clean. A snoop to a line in a busy buffer
waits in that buffer's queue and takes effect after the buffer's work, so a posted
write is committed and then written back by the snoop. A snoop to a set under test
finds the line Invalid, because the drain has written it back and invalidated it. A
snoop of a line that a buffer holds for a set under test waits for the buffer's
write-back, and its hit and dirty bits are then free.
Snoop responses may come in any order between IDs.

=================== ============== ============== =================
Line before         ``inv``        hit, dirty     Line after
=================== ============== ============== =================
Invalid             any            0, 0           Invalid
Clean               0              1, 0           Clean
Clean               1              1, 0           Invalid
Dirty               0              1, 1           Clean
Dirty               1              1, 1           Invalid
=================== ============== ============== =================

Scheduler commands
------------------

``ctl_cmd_op`` takes these values. The top sends one command to a slice at a time and
waits for its ``ctl_done``.

====== ============ ==================================================================
Code   Command      Action
====== ============ ==================================================================
0      LOCK         the range's sets are no longer allocated
1      DRAIN        each way of each set in the range is read, written back if Dirty
                    and invalidated in one operation; a set is under test once the
                    drain has passed it. DRAIN has no time bound: posted writes to
                    the range that never pause hold it
2      MARCH        March C- over the range (8 tag and state rows, 32 rows of every data
                    and check macro), then reinitialization of its 8 sets;
                    ``ctl_march_fail`` gives the failing ways with ``ctl_done``
3      RELEASE      the range is no longer under test or locked
4      EVACUATE     way ``ctl_cmd_way`` of every set not under test is written back if
                    Dirty and invalidated
5      PRODTEST     production test: March C- over the whole arrays with March owning
                    every slot, then reinitialization of all 64 sets
6, 7   none         finished at once, with ``ctl_done`` as for LOCK. The lock, the
                    range under test and ``ctl_march_fail`` are unchanged. The top
                    never sends these codes.
====== ============ ==================================================================

An operation on a set under test is a forced miss: no array read, no ECC or parity
check, no error event and no tag write, and it is served without allocation. While a
range is under test, March owns every second pipeline slot. A March step that uses the
tag and state macros (88 of the 328) waits one more March slot for each install in
another set whose tag write falls on its slot, and installs can take at most 51 such
slots with two line buffers, 152 with four and 265 with six. MARCH therefore takes 662
cycles from its transfer to ``ctl_done`` without installs, and at most 764 with two line
buffers (966 with four, 1,192 with six) whatever the traffic. March slots take the cycles
that a stream of read hits leaves between its reads, also when MARCH starts in the
middle of the stream, so the stream keeps its rate of one beat a cycle.

March C- runs the elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0),
up(r0) over the row addresses. The backgrounds are checkerboards: in element value 0
bit b of row r is ``(r + b) mod 2``, and value 1 is its complement. The tag and state
macros take part in the steps whose data row has way bits 00. A read that differs from
its expected value marks a way as failing: a bit of the tag row marks the way whose
entry holds it, a bit of the state row marks the way whose state it holds (bits of the
pseudo-LRU field mark no way), a bit of a data or check macro marks the way whose row
it is. PRODTEST is only for production test: every line is lost, and cluster requests
must be held off. During PRODTEST each slice presents March read data on its response
port with ``cl_rsp_test`` high, one beat a cycle, and does not wait for
``cl_rsp_ready``. At the top, test beats that the cluster has not taken wait in the
response spine, so up to six can still leave the port with ``cl_rsp_test`` high after
``cl_req_ready`` rises, one a cycle once ``cl_rsp_ready`` is high. With ``cl_rsp_ready``
high through the reinitialization that ends the test, none follows.

Error events
------------

A slice reports at most one event a cycle on ``ctl_err_*``. Events found together are
reported in later cycles from a queue of four, which they enter in the order tag, state,
data, dropped fill. One event leaves the queue in every cycle in which it holds one, so
a tag event always finds room. An event that finds the queue full is lost and counted.
The count enters the queue as an event of kind 7 in the first cycle that leaves room
after that cycle's own events, and counting then starts again from zero. While no room
is left, the count saturates at 511.

====== =========================== =========================================================
Kind   Event                       Cause
====== =========================== =========================================================
0      tag corrected               a stored tag within one bit of its codeword; the corrected
                                   tag row is written back in a free slot
1      tag uncorrectable           a double error in a way's tag; the way is a miss and is
                                   not allocated
2      data corrected              a line read with a single-bit error in some word
3      data uncorrectable          a line read with a word that is uncorrectable or poisoned
4      state parity                a way's state fails parity; the way is a miss and is not
                                   allocated
5      dropped fill                a fill beat for no waiting buffer (way and set are 0)
6      LRU parity                  the pseudo-LRU bits fail parity; the lookup takes the tree
                                   as zeros and writes it back so (see Replacement)
7      events lost                 events that found the queue full; ``{ctl_err_way,
                                   ctl_err_set}`` holds their number, 1 to 511
====== =========================== =========================================================

AHB registers
-------------

Every register is 32 bits and is read and written in the core domain through the
crossing. A transfer takes a few ``hclk`` cycles of wait states. An address not in the
table, or an ``ahb_hsize`` other than 2, ends with an ERROR response. A write to a
read-only register has no effect.

========== ================== ====== ================================================================
Offset     Register           Access Fields
========== ================== ====== ================================================================
0x000      ID                 RO     0x4C320001
0x004      CTRL               RW     [0] scheduler enable, [1] start production test (reads 0),
                                     [2] clear the error log (reads 0), reset 0
0x008      STATUS             RO     [0] scheduler busy, from the LOCK of a range to its RELEASE
                                     (0 during ``SCHED_GAP``), [3:1] slice, [6:4] range: the range
                                     under test, between ranges the next one, [7] production test
                                     busy, [8] production test done, [9] init walk done
0x00C      SCHED_GAP          RW     [31:0] idle cycles between two ranges, reset 256
0x010      ERR_THRESHOLD      RW     [7:0] events per way that quarantine it, reset 16, 0 disables
0x014      QUARANTINE_LO      RW1S   slices 0 to 3, bit 8s+w; a written 1 quarantines that way
                                     and evacuates it with EVACUATE
0x018      QUARANTINE_HI      RW1S   slices 4 to 7
0x01C      MARCH_FAIL_LO      RO     slices 0 to 3, sticky March failures, bit 8s+w
0x020      MARCH_FAIL_HI      RO     slices 4 to 7
0x024      ERR_EVENT          RO     oldest logged event, removed by the read: [31] valid, [18:16]
                                     kind, [14:12] slice, [10:8] way, [5:0] set
0x028      DROPPED            RO     [15:0] dropped fills, [31:16] events lost in the slices'
                                     queues (the sum of the kind 7 counts), each saturating at
                                     0xFFFF
0x100+4i   ERR_COUNT[i]       RO     [7:0] events of way i mod 8 of slice i/8, saturating
========== ================== ====== ================================================================

The scheduler, when enabled, tests every range of every slice in turn: LOCK, DRAIN,
MARCH and RELEASE on one range, then ``SCHED_GAP`` idle cycles, then the next range
(slice 0 ranges 0 to 7, then slice 1, and so on to slice 7, then slice 0 again).
Only one range in the whole cache is under test at a time. A way whose March fails, or
whose error count reaches ``ERR_THRESHOLD``, is set in the quarantine table, taken out
of allocation through ``ctl_qmask`` at once, and evacuated with EVACUATE. A quarantine
bit is cleared only by a core reset. Production test starts PRODTEST in all eight
slices at once, holds ``cl_req_ready`` low until every slice has finished, and sets
the quarantine and March failure bits of the failing ways.

The error log counts events of kinds 0 to 4 for each way of each slice, and keeps the
last eight events, of all kinds together, in one queue that ``ERR_EVENT`` reads. The
order of events of different slices that arise within three cycles of each other is
free, since a slice's own queue can hold an event back three cycles. When the queue is
full, the oldest event is overwritten. An entry of kind 7 holds in its way and set
fields ([10:8] and [5:0]) the number of events that its slice lost. Writing CTRL bit 2
clears the counts per way, both halves of ``DROPPED`` and the ``ERR_EVENT`` queue.
