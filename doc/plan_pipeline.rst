Slice pipeline
==============

Every access to a slice's macros goes through one pipeline that issues at most one
operation a cycle. An operation reads the tag and state rows of its set on the edge
that issues it, compares on the next edge, and touches the data and check macros on
the edge after that. Everything that changes a line buffer's identity or state is
decided at compare, registered on the compare edge and written into the buffer one
edge later, and the operations in between see the change through a bypass, so
operations see each other's effects in issue order. This document is the
specification of that pipeline, and the stalls and bypasses it lists are the only ones
in the RTL.

The slice has ``LINE_BUFFERS`` line buffers, 2 by default and 2 to 6 allowed. The last
one is reserved for write-backs, so the default leaves a single buffer for fills and
posted writes. A read never waits for that buffer at issue: a hit needs none, and a miss
that finds no free buffer waits in the wait queue until one is free, so hits go on under
a miss. Two buffers give 37,313 cells after synthesis against 45,544 for four, which is
why two are the default.

Placement
---------

============================== ======= ==============================================
Unit                           Place   Contents
============================== ======= ==============================================
request pipeline               north   accept registers, arbiter, compare, wait queue
tag and state macros           north   ``u_tag``, ``u_state``
response and correction        north   read registers, syndromes and correction of
                                       8 words, response queue, snoop response
                                       queue, error events
data and check macros          column  ``u_check_h0/h1`` north, banks 0 and 1, then 2
                                       and 3 toward the south
line buffers                   south   line data, byte masks, poison, check encoders
memory interface               south   read and write-back credits, fill, write-back
============================== ======= ==============================================

The 512-bit read bus runs from the banks to the north end as registered wires. Corrected
beats return south to the line buffers on a second registered bus, one beat a cycle in
each half of the line.

Stages
------

Edges are counted from the issue edge E. For a cluster read, the accept edge is E-1, so
E is edge 1 of the read-hit table in the design plan (section *The slice*).

====== ========= ======= =================================================================
Edge   Stage     Place   Work
====== ========= ======= =================================================================
E-1    accept    north   request into its accept register
E      issue     north   arbiter picks the operation, tag and state macros read (or
                         written, for March and the init walk)
E+1    compare   north   request tag encoded while the macros deliver, tag compare and
                         ECC, state parity, victim, line-buffer match, check bits of an
                         installed line, decisions and buffer changes registered
E+2    data      column  buffer changes written, data and check macros read or written,
                         new state row and tag row built, state row written
E+3    return    north   beat 0 (banks 0 and 1) and its syndromes registered at the north
                         end, beat 1 (banks 2 and 3) registered in the middle of the
                         column, tag row written
E+4    correct 0 north   beat 0 corrected into the response queue or the return
                         register, beat 1 and its syndromes registered at the north end
E+5    correct 1 north   beat 1 corrected, beat 0 transferred at the port
E+6              port    beat 1 transferred
====== ========= ======= =================================================================

A line from a data read reaches its line buffer at E+5 (beat 0) and E+6 (beat 1).

The syndromes of a beat are computed one edge before its correction, beat 0 from the
macro outputs and beat 1 from its register in the middle of the column, and a beat
taken raw from a line buffer gets zero syndromes. The correction stage then only
decodes the syndromes and flips the data bits, so a corrected word passes one flip and
one XOR before the response queue entry.

Every input of the slice except the cluster request and snoop channels, which go
straight into their accept registers, is registered at the pin before any logic uses
it: ``mem_fill_*``, ``mem_wb_ack``, ``mem_wb_ack_id``, ``mem_rd_credit``,
``mem_wb_credit``, ``ctl_qmask`` and ``ctl_cmd_*``. Fills, acknowledgements and
credits therefore act one edge after they arrive, and a quarantine mask one edge after
it changes. Every output is driven from a register. ``cl_rsp_ready`` and
``cl_snp_rsp_ready`` are the exception on the input side: each pops the head of its
queue on the edge it is sampled, because a registered copy would either repeat the
head or cost a cycle per beat.

Operations
----------

================== ====================== ========================= ======================
Operation          E+1 compare            E+2 data                  Later
================== ====================== ========================= ======================
read, hit          hit way, LRU update    data read, state written  beats at E+5, E+6
read, miss         claimed buffer to      none                      read request, fill,
                   FETCH with the read,                             then install
                   or into the wait queue
                   without one
posted write       merge into the line's  bytes and mask into the   commit
                   buffer or take the     buffer
                   claimed one (GATHER),
                   no macro read
commit, full       hit way, pinned way    line and check written,   buffer free at E+1,
                   or clean victim        state written             tag at E+3
commit, partial,   hit way pinned         data read                 merged into the buffer
read slot                                                           at E+5 and E+6
commit, partial,   pinned way             as commit, full
write slot
install, clean     victim, Clean or       as commit, full, and the  owner read's beats at
victim             Dirty by byte mask     buffer onto the read bus  E+5, E+6
install, dirty     victim pinned, WB      victim read, victim       victim line in the
victim             buffer loading         state Invalid             WB buffer at E+6, then
                                                                    the install again
victim write-back  (no slot)                                        credit, two beats,
                                                                    acknowledgement
snoop              hit and state          Dirty: data read, state   response at E+2 or
                                          Clean or Invalid          after the ack
drain step         way's line, state      Dirty: data read, state   as a victim
                                          Invalid
evacuation step    as a drain step        as a drain step           as a victim
March step         tag and state checked  data and check read or    result at E+3
                   (reads)                written
init walk, reinit  none                   none                      written at E
corrected tag      corrected row          none                      tag row at E+3
================== ====================== ========================= ======================

A posted write uses a slot although it reads no macro, so that its buffer change is
ordered against every other operation on the compare edge. Its bytes and byte mask are
registered with the compare and land one edge later, together with the claim of its
buffer, which is still before any operation issued after it reads the buffer, and they
win over fill and array bytes arriving on the same edge. A snoop answered at compare
enters the snoop response queue one edge later.

An operation whose set is under test reads nothing at E. It is a forced miss with no
check, no event, no tag write and no allocation.

Arbitration
-----------

Slots go to the first operation in this list that can issue:

1. the init walk, which alone runs until it has written all 64 sets, one a cycle
2. the March step, in a March slot (below)
3. the request in the accept register
4. a line buffer that asks for its commit or install, lowest index first
5. the oldest eligible entry of the wait queue
6. the request in the snoop accept register
7. the drain or evacuation step
8. the corrected-tag write-back

While a MARCH command runs, the slots alternate between March slots and other slots. In
a March slot only the March step may issue, and the slot stays empty when the engine
offers nothing. The first busy cycle of MARCH is a March slot when a read issues on the
edge that starts the command, and an open slot otherwise. A stream of read hits issues
a read every second slot, so the March slots then fall between its reads. With the
other phase every March slot would hold the next read back, and the stream would lose a
cycle. During PRODTEST every slot is a March slot. A March step that uses the
tag and state macros, and a reinit write, wait while another operation writes the tag row
or the state row on their issue edge.

An operation issues only when it has the resources it might use.

read, new or from the queue
  * No read, and no install with an owner read, issued in the slot before.
  * Room in the response queue for two beats beyond those already reserved.
  * Room in the wait queue, for a new read.

posted write
  * A free buffer other than the reserved one, a buffer of its line in GATHER, FETCH,
    READY or MERGE with no install of it at compare, or a posted write to the same line
    in one of the two slots before that holds a buffer, which it then merges into. A
    posted write holds a buffer when it has a strobe set, or when it issued on one of
    the last two rules itself. A write with no strobe set in a burst to one line thus
    hands the buffer on to the next write, and once a write of a burst holds its line's
    buffer the burst goes on at one write a cycle, with no free buffer needed. Both
    beats of a whole line land in one buffer, so the line is not fetched.
  * No older read or snoop of its line in the wait queue, at the compare stage, as a
    buffer's owner read, or in the snoop accept register. All but the compare stage
    are checked one edge ahead for the request held after that edge, and a read or
    snoop at compare on that edge counts as waiting, so a write can wait one slot
    longer than it must.

snoop
  * Room in the wait queue for a new snoop, counting the fifth entry, which reads never
    take.
  * Room in the snoop response queue.
  * No older request to its line in the request accept register.

install or full commit
  * A free buffer of any kind, for the victim.
  * No install or corrected-tag write-back issued in the slot before.
  * With an owner read, the response rules of a read.

every commit or install
  * No commit or install of the same buffer at compare in the slot before, nor its
    buffer change still waiting to be written.
  * No posted write to the buffer's line in the slot before. The check bits of the line
    are computed at compare from the buffer, so the bytes of that write, which land one
    edge after its compare, would be missed.

corrected-tag write-back
  * No install or corrected-tag write-back issued in the slot before.

drain or evacuation step
  * A free buffer of any kind.
  * The previous step has passed its compare.

every operation that reads the tag macro
  * No tag row is written on its issue edge.

The read slot of a partial commit needs nothing beyond the tag port.

The free buffer is claimed at issue and released at the compare edge unless the operation
uses it. A read claims a free buffer other than the reserved one when there is one, and a
snoop claims any free buffer. A read that misses, or a snoop that hits a Dirty line,
without a claimed buffer goes into the wait queue until one is free.
Write-back operations claim the reserved buffer first. A posted write with no strobe set is
dropped at compare. The response queue holds seven beats, the most that can be in flight
when ``cl_rsp_ready`` falls. Two beats are reserved at issue, and a reservation that the
compare stage gives back (a miss, or an install that became a victim read) returns one
edge after the compare. The wait queue holds five entries, of which reads use at most
four, so that a snoop can always enter and the reads behind it cannot lock it out. The
snoop response queue holds four.

The tag macro has one port, and a tag row is written at E+3. That edge is the issue edge of
a later slot, which then only takes a posted write or stays empty. Because two installs
never issue back to back, a read waits at most one slot for this. While a range is under
test the write falls on a March slot, so the other slots are never blocked, and a March
step that needs the tag macro waits instead.

The request accept register holds one request. ``cl_req_ready`` is a register, and
it is raised for the next cycle when all of these hold after the edge:

* the accept register is empty, or it holds a posted write that is sure to issue on
  the next edge,
* the wait queue, with the pushes and reservations already under way, keeps room for
  two more reads,
* no install or corrected-tag write-back issues on this edge, so that the slot in
  which a new read would issue carries no tag write behind a slot with a response,
* no PRODTEST command is active or taken on this edge, so a request can still be
  accepted on the edge after the command's transfer, and it is served before the test
  starts.

That a held request will issue on the next edge is predicted from the state before the
edge, with every condition of *Arbitration* taken at least as strictly as the arbiter
takes it one edge later (an assertion in the RTL checks that it does). A read is never
predicted to issue right after another response, so after a read is accepted
``cl_req_ready`` is low for one cycle and reads are accepted at most every second cycle,
which still fills both response cycles. Posted writes to one line, or to lines with
free buffers, are accepted back to back. A write with no strobe set that opens a burst
holds no buffer, so with no other free buffer the write after it waits a cycle. A read
accepted while ``cl_req_ready`` is high issues on the edge after its acceptance, or one edge later behind a March slot, a tag
write or the response of the slot before, so while ``cl_rsp_ready`` stays high a hit's
first beat leaves at most eight edges after its acceptance. ``cl_req_ready``, ``cl_snp_req_ready`` and
``ctl_cmd_ready`` are low during reset and the init walk.

A command is taken one edge after its transfer, from the registered pins. For that
reason ``ctl_cmd_ready`` is high at most every second cycle and low from the edge after
a transfer until the command ends.

Bypasses
--------

The state macro is read at E and written at E+2, and a read and a write of one row on
the same edge return the old row. The tag macro is read at E and written at E+3. An
operation at the compare stage therefore takes the rows of the two operations ahead of it
instead of the macro output:

========= ================================== =========================================
Row       Source                             Used when
========= ================================== =========================================
state     new row of the op one slot ahead   it writes the state and has the same set
state     new row of the op two slots ahead  as above, and the nearer op does not
tag       new row of the op one slot ahead   it writes the tag and has the same set
tag       new row of the op two slots ahead  as above, and the nearer op does not
========= ================================== =========================================

The selects of these bypasses are registered on the issue edge, from the decisions of
the two operations ahead and the sets they compare.

March and the init walk write their own rows at E and need no bypass, because no other
operation reads a set under test or runs during the walk.

A line buffer change decided at compare on edge E+1 is written on edge E+2. Between
these edges the next operation is at compare and the arbiter picks the one after it, and
both see every buffer with the waiting change applied:

============================= ==================================================
Field                         Seen as
============================= ==================================================
state (claim or commit)       the new state
line (claim)                  the new line, which for a victim or a drain step
                              is read from the corrected tag row in the data stage
owner read (claim or answer)  set by a claim, cleared by an answered commit
pin (claim or commit)         cleared by a claim or by a commit to FREE, set by a
                              commit that pins
============================= ==================================================

The other fields (mask, Dirty flag, poison, snoop owner, read and fill progress, gather
timer) are only read by logic that cannot act on the buffer before the change is
written, because a claimed buffer still reads FREE in its registers and a committed
one is blocked for a slot.

Line buffers
------------

Each buffer holds a line number, 512 data bits, a 64-bit byte mask of cluster-written
bytes, a Dirty flag, eight poison bits, an owner read ID, a snoop ID and a pinned way.
The last buffer is reserved for write-backs and is never taken by a read, posted write
or fill.

========= ================================================================================
State     Meaning and exit
========= ================================================================================
FREE      Unused.
GATHER    Posted writes gather here. The buffer commits when its mask is full, 4 cycles
          after its last write, or when a read or snoop waits for it.
FETCH     The read request goes out once a read credit is there, and each fill beat merges
          under the byte mask. The buffer is READY when both beats are in.
READY     The complete line waits for its install, or for its write slot with a pin.
MERGE     The partial commit has had its read slot. The corrected line merges under the
          byte mask at E+5 and E+6, and the buffer is then READY with the way pinned.
WB_LOAD   A victim, snoop, drain or evacuation line arrives at E+5 and E+6.
WB_SEND   The buffer waits for a write-back credit and sends beats 0 and 1 on
          consecutive cycles.
WB_ACK    The buffer waits for ``mem_wb_ack`` with its ID and is then FREE.
========= ================================================================================

An install (commit, full line, or READY) picks its way at compare in this order: the hit
way, the pinned way while the set can still allocate and the way is not quarantined, a
victim. The victim is chosen by
pseudo-LRU among the allowed ways, Invalid ones first. A way is allowed unless it is quarantined, pinned by another buffer,
has a double tag error or a state parity error. A set that is locked or under test, or
has no allowed way, is not allocatable. Then the buffer answers its owner read from its
own data, goes to WB_SEND if it is Dirty, and is FREE otherwise. A Dirty victim turns the
install into the victim's read slot: the victim is pinned in the installing buffer,
its line goes to the claimed buffer, and the install issues again into the pinned way.

A partial commit's read slot pins the hit way. From the read slot to the write slot the
pinned way is no victim, and snoops, drain steps and evacuation steps to the line wait,
because the line still matches the buffer.

The compare stage matches the operation's line against every busy buffer. Because
every buffer change of an earlier operation is registered by then and seen through the
bypass, the match covers misses and victims still in the pipeline. A request joins a
queue only here, in issue order, never at acceptance. A read or snoop that matches goes
into the wait queue with the buffer's index, and a GATHER buffer it waits for commits at
once. A new snoop that matches no buffer but finds an older read or snoop of its line in
the wait queue goes in behind it. A new read that misses goes in behind as well when the
queue holds a read or snoop of its line, or when an older snoop of its line sits in the
snoop accept register, so that a later read never allocates a line ahead of an older
snoop. A read that hits goes ahead, since it changes nothing that the snoop sees. To tell
older from younger, every wait-queue entry and the operation at compare carry a bit that
says whether they were accepted ahead of the snoop in the snoop accept register, and the
bit is set for all of them when a snoop is accepted. The two accept registers keep one
more such bit between them, which says whether the snoop was loaded first (the request
wins when both are loaded on one edge), so that a request and a snoop to one line never
wait for each other. A read that misses with no claimed buffer waits for any free buffer.
A drain or evacuation step that matches is issued again. A posted write merges into a
matching buffer in GATHER, FETCH, READY or MERGE, and otherwise takes its claimed buffer,
so a line has at most one buffer that takes writes. A commit or install whose line
matches another buffer in a write-back state is issued again later, which keeps a
fetch behind the write-back of the same line.

A wait-queue entry becomes eligible when its buffer is FREE or holds another line (or,
for a read that waits for any buffer, when one is free), no older entry for the same
line waits, and it is not marked behind a snoop. Both conditions are registered, so an entry becomes eligible one cycle after
they hold. It then issues again as a new operation but keeps its place, so younger
entries of its line stay blocked. Its compare either gives it a new buffer to wait for or
marks it gone, and a gone entry leaves on the next edge. The rules above that send a new
read or snoop behind the queue's entries of its line do not apply to an entry issued
again, which is the oldest of its line in the queue, so it never goes back behind
younger requests to its line. A snoop that goes into the wait queue marks the entries of
its line that were accepted after it. A marked entry waits until a snoop of its line
further back leaves, and a marked read issued again that misses goes back into the
queue, so a read never allocates its line ahead of an older snoop.

A buffer in WB_ACK is freed by ``mem_wb_ack``. A snoop's response is queued on that
edge, with hit and dirty set.

Poison
------

The return bus carries a double-error flag for each 64-bit word. A word whose flag is set
and whose bytes the cluster has not all written is poisoned. Poisoned words leave on
``mem_wb_poison``, set ``cl_rsp_error`` on a response from the buffer, and are written to
the array with check bits ``enc(data) ^ POISON_FLIP``.

Set lock and test
-----------------

One range at a time is locked. LOCK sets it, DRAIN walks its 64 (set, way) pairs one step
at a time and marks a set under test after its eighth way, MARCH runs the engine, and
RELEASE clears the lock and the under-test bits. The step for the eighth way of a set is
issued again while a buffer holds a line of the set in GATHER, FETCH, READY or MERGE, so
that no posted write or fill of the set is left in a buffer when the set comes under
test. Such a buffer finds the set locked at its install and writes its line back or
answers its read without allocating. EVACUATE walks the 64 sets of one way
and skips sets under test. PRODTEST starts once no response beat is reserved and the
pipeline is empty, and treats every set as under test until its reinit ends. Each
command ends with ``ctl_done``.

March steps issue with the engine's ``op_grant``. Tag and state reads are checked at E+1
and data and check reads at E+3. The tag and state result is delayed two cycles, so both
reach the engine in the same ``res_valid`` cycle. During PRODTEST each March read puts
beat 0 of data half 0 into the response queue at E+4 with ``cl_rsp_test`` set, and the
queue then ignores ``cl_rsp_ready``.

Error events
------------

At most four events are offered each cycle: one tag event from the compare stage (the
lowest way with a double error, else the lowest with a single error) and one state event
(the lowest way with a parity error, else the LRU parity), both at E+2, one data event at
E+6 for the line (uncorrectable over corrected), and one dropped fill. They enter a
queue of four in that order, and the queue presents one event a cycle on ``ctl_err_*``.
Events that find it full are counted in a 9-bit saturating register. The count enters
the queue as a kind 7 event behind the events of the first cycle that leaves room, so it
never takes the place of an event that counts toward quarantine.

A lookup with a single tag error that does not write its tag row records its set for the
corrected-tag write-back on the edge after its compare, unless one is already waiting.
A lookup that reports an LRU parity event sets its state write at compare, and the data
stage writes the tree as zeros with good parity unless the operation uses a way. This
needs no slot, because the state macro is written at E+2 through its own port, and the
bypass gives the repaired row to the two operations behind it.
