Monchiquite-L2 design review
============================

Before design work, the plan was checked by working concrete cases through it:
back-to-back requests, mode changes, errors, resets, and the area, timing and power
budgets. Only faults that could be shown with a failing case were kept. A second check
of the plan against the port specification found six more, all of them on the line
buffers and the memory channels. The two Murphi models (``make model``) then checked
the fixed protocol and the slice pipeline. This document keeps the result: the failing
case, its severity, the fix or the reason for none, and the test or run that covers it.

The fixes are written into *Monchiquite-L2 interfaces* and *Slice pipeline*, and the
table names the section. Bench runs are named as ``slice:NAME`` for the slice bench and
``top:NAME`` for the top bench (the ``+test=`` argument).

First check of the plan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Read hits accepted on edges 0 and 1 both put a beat into the response register
       at edge 6. One beat is lost, or with a queue the third read of a stream ends
       past 8 edges.
     - high
     - A read is accepted only when both of its response cycles are free, so
       ``cl_req_ready`` falls otherwise (interfaces, *Read requests*).
     - ``slice:hits`` (3 and 1,000 back-to-back hits, ``hit_latency_cycles`` at most
       8), ``top:stream`` (two slices streaming)
   * - 2
     - The data, check and tag macros have no write mask. Fills to ways 2 and 5 of set
       9 on edges 0 and 1 each write the whole tag row, and the second restores way
       2's old tag. A one-beat write rewrites the other beat's check bits.
     - high
     - Tag rows are written whole from the row read at issue, with state and tag
       bypasses. Cluster writes are posted into a line buffer and committed as whole
       rows (*Slice pipeline*, *Bypasses*).
     - pipeline model (faults ``STATE_BYPASS`` and ``TAG_BYPASS`` found), ``slice:ways``
       (fill pairs in both orders, reads of both lines and of the victim)
   * - 3
     - The kit's data and check models OR each write into the old word, so March C-
       fails every row after its first w1 element, and they read X with the enable
       low.
     - high
     - The project has its own models of all four macros, with fault hooks, read data
       registered and held (plan, *Memories*).
     - ``slice:march`` (fault-free March over every range, no failing way)
   * - 4
     - With March above cluster requests a request to the slice under test waits about
       328 cycles and the in-order request spine stalls the other seven slices. With
       snoops above March, one snoop a cycle keeps March from ending.
     - high
     - March owns every second slot while a range is under test, so a range takes at
       most 656 cycles and a hit waits at most one slot (interfaces, *Scheduler
       commands*).
     - ``slice:march`` (a range under test during 1,000 hits, and with a snoop in every
       free slot), ``top:schedule``, ``top:stream`` (``march_range_cycles``)
   * - 5
     - A snoop to set 3 during element (r1,w0) reads a checkerboard tag row, "corrects"
       it into the row under test, fails March and quarantines a good way. A pattern
       that decodes as Dirty would be written to memory.
     - high
     - Once the drain has passed a set, an operation on it is a forced miss with no
       array read, check, event or tag write, and no allocation (interfaces,
       *Scheduler commands*).
     - pipeline model (fault ``SKIP_TEST_SETS`` found), ``slice:march`` (reads, writes
       and snoops to every set of the range during every element)
   * - 6
     - A tag bit stuck at 1 in row 5 makes every lookup of set 5 correct and replay
       forever, so a snoop to set 5 is never answered.
     - high
     - A way hits when its stored codeword is within one bit of the encoded request tag,
       so nothing is replayed. A double error is a miss, never allocated, logged and
       counted toward quarantine (interfaces, *Error events*).
     - ``slice:faults`` (a stuck bit and a stuck pair in two ways under traffic, both
       ways quarantined), ``slice:errors`` (single-bit tag error within the bound)
   * - 7
     - A core reset alone during a read of line A: a miss to line B in the first cycle
       after reset gets the same buffer ID, and A's late fill is installed as B.
       Write-back credits return to full while the controller still holds old
       write-backs.
     - high
     - The slice starts with no credits, the controller grants them only after its
       traffic from before the reset has finished, and a fill for no waiting buffer is
       dropped and reported (interfaces, *Memory channels*).
     - ``top:core_reset``, ``slice:reset``, ``slice:errors`` (a fill for no waiting
       buffer)
   * - 8
     - Tag and state arrays are never initialized. The four-state simulation reads X on
       the first request, and rows left by scan shift can decode as Dirty.
     - high
     - After every core reset each slice writes all 64 sets Invalid with valid
       codewords, with its ready outputs low until the walk ends. Macro enables are off
       during shift (interfaces, *Clocks and resets*, *Modes*).
     - ``slice:reset`` (a request in the first cycle after ready rises); the four-state
       reset simulation of both levels (``make check-reset``, on the RTL and on the
       netlist); a sequence of scan shift, reset and traffic is not built (listed as
       open)
   * - 9
     - Eight separate spine buses put about 1,570 wires across the north band and 1,650
       across the south band, some 120 um of M4 and M6 against 80 um of band.
     - medium
     - Each spine is one bus a direction in each half of the row, with its stages at the
       quarter points, in bands of 50 um and 40 um (plan, *The top*, *Floorplan*).
     - global route of the top with the routed slice's abstract: at 50 and 40 um it
       overflowed (8% of the die), since the RTL still fed every write-back slot to one
       mux at the port; with the write-backs chained through a register for each pair
       of slices and bands of 80 um each, it routed with no overflow and no router
       violation. The request and response spines are not chained yet, so the bands
       stay at 80 um (runs/l2_top_first_route.rst)
   * - 10
     - SRAM hold is about 70 ps (50 ps Liberty, 5 ps for the typical-only view, 8 ps
       uncertainty, a few from flat timing) on some 1,000 pins a slice, against 55 ps
       planned.
     - low
     - The plan uses 70 ps and leaves room for hold buffers beside the macro pins.
     - FF hold report on the SRAM input pins in flat timing
   * - 11
     - One M4 supply stripe per macro would give each M5 strap one via, and a data macro
       would drop 1.5% in its vias.
     - rejected
     - Each data macro has 110 VDD and 111 VSS stripes on M4 across its width, so M5
       straps at a 2.16 um pitch land about 870 cuts a rail, well under 0.1 mV.
     - ``signoff run --only ir`` on the first placed slice, drop at the macro pins

Second check of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 12
     - Line buffers are matched only when a request is accepted. A read of a Dirty line
       accepted just before a fill evicts it misses at compare and fetches the old data
       from memory. Two misses to one line accepted on consecutive slots both allocate,
       and the line is filled into two ways.
     - high
     - The line is matched again at compare against every busy buffer, which by then
       holds the misses and victims of all earlier operations (interfaces, *Ordering on
       one line*).
     - line model and pipeline model (faults ``MATCH_AT_COMPARE`` found),
       ``slice:races`` (a read of a line that a fill is evicting, two close misses to
       one line)
   * - 13
     - A partial-write commit reads its way in one slot and writes it in a later one. A
       fill in between can evict that way and install another line, which the write
       slot then overwrites.
     - high
     - From the read slot to the write slot the way is pinned: no install may take it,
       and snoops, drain and evacuation steps to the line wait (interfaces, *Line
       buffers*).
     - pipeline model with three buffers (fault ``PIN_COMMIT_WAY`` found),
       ``slice:races`` (a partial-write commit racing a fill to the same set)
   * - 14
     - A buffer is freed when its write-back is sent. A read of the same line then goes
       to memory ahead of the write-back and returns old data, and a snoop response can
       leave before the write-back has arrived.
     - high
     - A written-back line stays in its buffer, with requests to it waiting, until
       ``mem_wb_ack`` names the buffer, and a snoop is answered only then (interfaces,
       *Line buffers*, *Snoops*).
     - line model (fault ``HOLD_UNTIL_ACK`` found), ``slice:races`` (reads of a line
       whose write-back is not acknowledged)
   * - 15
     - Fills can hold every line buffer while each waits for a buffer for its Dirty
       victim, and the slice stops.
     - high
     - One buffer is reserved for write-backs of victims, snoops, drains and
       evacuations. Cluster requests and fills never take it (interfaces, *Line
       buffers*).
     - line model (fault ``RESERVE_WB_BUFFER`` deadlocks), ``slice:races`` (four misses
       to four sets full of Dirty ways)
   * - 16
     - A partial write merged over a word with an uncorrectable error, or an eviction of
       such a line, recomputes the check bits, so the bad word reads back as good data.
     - high
     - Each buffer keeps a poison bit per 64-bit word. Poison leaves on
       ``mem_wb_poison``, sets ``cl_rsp_error``, and is written to the array as check
       bits ``enc(data) ^ POISON_FLIP``. A word wholly rewritten is good again
       (interfaces, *Memory channels*).
     - ``slice:errors`` (a double error kept poisoned through partial writes and
       eviction, a poisoned word wholly overwritten). The models do not cover it.
   * - 17
     - Responses from different slices and from hits and misses return out of order,
       and nothing in a response says which request it answers.
     - high
     - Each request and snoop carries an ID that its response returns
       (``cl_rsp_id``, ``cl_snp_rsp_id``), and the beats of one line are never
       interleaved with another's (interfaces, *Read requests*).
     - line model (fault ``RESPONSE_IDS`` found), ``slice:races`` (responses and IDs
       under back-pressure), ``top:order``

Findings of the protocol models
-------------------------------

The line model follows one slice's messages for line A in set 0 and lines B and Y in
set 1, with two line buffers (one reserved), one read and one write-back credit, three
cluster requests, two snoops and one drain of set 0. The pipeline model runs the slice
pipeline edge by edge with the tag row, state row with pseudo-LRU, line buffers, wait
queue, bypasses, March slots and sets under test, on two sets of two ways and two
buffers. Its second configuration has three buffers, so that an install can run while
a commit holds a pinned way. Each sequence below is a counterexample that the checker
printed with the rule in question switched off, and each is a bench case. The checker
runs four threads, so another run can print a different counterexample for the same
fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - A request that matches a busy buffer at acceptance joins its queue at once, and
       can overtake an older request to the same line that is still in the pipeline.
       A is Dirty (version 2) and set 0 is being drained. A partial write to A
       (version 3) is accepted and enters the pipeline. The drain step moves A into a
       write-back buffer. A read of A is accepted, matches that buffer and waits in its
       queue. The write reaches compare and waits behind the read. The acknowledgement
       frees the buffer, and the read returns version 2.
     - high
     - A request is placed in a buffer's queue only at compare, in issue order, as
       *Slice pipeline* specifies. The match at acceptance in the interfaces document
       must not let a request wait ahead of an older one to its line.
     - line model (fault ``FOLLOW_IN_PIPELINE`` found); ``slice:races``: a
       write and then a read of one line within two cycles while its write-back waits
       for the acknowledgement
   * - 19
     - A read taken from the wait queue that misses goes behind the younger entries of
       its own line, back to the front of the queue, and is taken again in the next
       free slot, forever. Reads of C (absent) wait in the queue while the fill buffer
       holds a posted write to A and the reserved buffer writes back D. When the posted
       write is committed, the first read is taken, misses, finds the second read of C
       and goes back. Neither read completes.
     - high
     - The rule that a missing read goes behind the reads and snoops of its line
       applies to new operations only. An entry taken from the queue is the oldest of
       its line there and takes its buffer (*Slice pipeline*, *Line buffers*).
     - pipeline model (liveness); ``slice:races``: two reads of one absent
       line while every fill buffer is busy
   * - 20
     - The request and snoop accept registers each wait for an older operation to the
       line in the other. Without their relative age they wait for each other: a snoop
       to A is accepted, a write to A is accepted a cycle later, the write waits for the
       snoop and the snoop waits for the write.
     - high
     - The slice keeps one bit that says which accept register was loaded first (the
       request, when both are loaded on one edge).
     - pipeline model (liveness, with the age bit left out); ``slice:races``: a snoop and then a write to one line on consecutive cycles
   * - 21
     - Without the state bypass, a write to D installed Dirty into way 0 of set 1 is
       not seen by a snoop of D issued in the next slot. The snoop takes the state row
       from the macro, which the install writes only at E+2, answers that D is absent,
       and memory still holds the older data.
     - high
     - State rows of the two operations ahead are bypassed (*Slice pipeline*,
       *Bypasses*). The model confirms that two are enough.
     - pipeline model (fault ``STATE_BYPASS`` found), ``slice:ways``
   * - 22
     - Without the tag bypass, a full-line write to C (absent) is installed into way 1,
       and a read of C issued two edges later reads the tag row before the install
       writes it at E+3. The read misses and returns the data in memory, from before
       the write.
     - high
     - Tag rows of the two operations ahead are bypassed, and the slot whose issue edge
       carries a tag write takes only a posted write or stays empty.
     - pipeline model (fault ``TAG_BYPASS`` found), ``slice:ways``
   * - 23
     - Pins of a Dirty victim's read slot and of a partial commit must both keep other
       installs out of the way. With them ignored: a fill of C evicts Dirty A, pinning
       way 0 for C's install. A's commit fetches A and installs it into way 0, which is
       Invalid. C's install then writes its pinned way over A, and A's partial write is
       lost.
     - high
     - A way pinned by another buffer is never chosen (*Slice pipeline*, *Line
       buffers*).
     - pipeline model with three buffers (fault ``PIN_COMMIT_WAY`` found); ``slice:races``: a partial write to a line whose set is being filled, with two
       fill buffers free
   * - 24
     - A posted write must not pass an older read of its line that waits in the queue.
       Without that rule: a partial write to A holds the fill buffer, a read of C misses
       and waits in the queue for a buffer, and a full-line write to C is accepted after
       it. The write takes the buffer first and is installed, and the read then hits and
       returns the write that was accepted after it.
     - high
     - A posted write issues only when no older read or snoop of its line waits in the
       queue, at compare, as a buffer's owner read or in the snoop accept register
       (*Slice pipeline*, *Arbitration*).
     - pipeline model (fault ``WRITE_WAITS`` found); ``slice:races``: a
       read and then a full-line write to one absent line while the fill buffer is busy

Decisions taken in the models
-----------------------------

The models had to settle some points that the specification leaves open. They were
checked as stated here, and the specification should say them.

* A cluster request is accepted only while a buffer that takes fills is free for
  every cluster request still between acceptance and compare, and a snoop or drain
  step only while any buffer is free for it. An install or a full-line commit claims
  its victim buffer at issue, even when it later hits.
* A full-line commit whose set cannot allocate, or that was issued without a victim
  buffer, writes the line back whole instead of installing it.
* In the line model a buffer whose work ends hands itself to the oldest request of its
  queue. A request handed the reserved buffer is served from it without allocation,
  so that the reserved buffer never waits for another buffer. The pipeline instead
  frees the buffer and issues the queue entries again, as *Slice pipeline* says.

What the models leave out
-------------------------

Both models must finish within five minutes at four threads, so they are kept small.

* The line model has one way a set, two snoops and three cluster requests, and no
  quarantine or evacuation. The fill data and the acknowledgement are taken with the
  memory read and write, and a credit is granted only while a buffer waits for it.
* The pipeline model grants memory credits at once, loads a line into a buffer at E+2
  instead of E+5 and E+6, and leaves out the response queue and its back-pressure,
  ECC, parity, quarantine, evacuation, the init walk and the corrected-tag write-back.
  March is two steps on one set, a background and the reinit. Requests go to three
  lines (A, C, D) and one snoop.
* Line B of the pipeline model is only a starting occupant, and the three-buffer
  configuration runs three cluster requests with no snoop and no test range.
* The pipeline model leaves out the prediction behind ``cl_req_ready``, writes with no
  strobe set and the snoop response queue, and its write-hold checks read the state
  of the current edge rather than the registers one edge ahead.
* Neither model covers poison (finding 16), because data are kept as version numbers.

Findings after the freeze
-------------------------

These came from probes of the frozen RTL. Neither is fixed, since each needs an RTL
change and a new layout of both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 25
     - A Dirty victim is written back through another buffer, and the line is
       installed in the pinned way later without a new look at ``ctl_qmask``. A way
       quarantined in between gets the line, and it stays there, hitting, until a drain
       or an invalidating snoop removes it, because the scheduler does not evacuate a
       way twice. With ``mem_wb_ack`` held 60 cycles the window is the whole write-back.
     - medium
     - Not fixed. The install could take the quarantine mask at its own compare and
       write the line back instead of installing it, as it does for a set that cannot
       allocate (interfaces, *Replacement*, states the current behaviour).
     - a simulation of the slice alone outside the project's benches; no bench case
   * - 26
     - A stream of read hits that meets the start of a MARCH command loses one cycle
       (in ``slice:march``, between its third and fourth read): 999.5 beats per 1,000
       cycles against 1,000.
     - low
     - Open, listed in signoff/pending since milestone 1. ``march_turn`` always makes
       the first busy cycle an open slot. When MARCH starts on the edge where a read
       issues, that slot is lost to the response spacing (``last_response``), and the
       next one, a March slot, holds the following read back a cycle. The fix starts
       the alternation with a March slot when a read issues on the start edge
       (``march_turn <= march_busy ? !march_turn : march_start && issue_kind ==
       OP_READ``). On a scratch copy every slice and top bench run passed with it, the
       march run read 1,000.0, and the top's ``schedule`` range fell from 861 to 842
       cycles. It is not landed, since both levels must be rebuilt and run whole with
       it, and the bench should then fail the march run when a stream loses a beat.
     - ``slice:march``, figure ``hit_beats_per_kcycle``

Model runs
----------

``make -C model`` (``make model`` at the top) runs the three configurations, and
``make -C model faults`` turns each fault switch off in turn and expects a
counterexample. All thirteen switches gave one (five of the line model, eight of the
pipeline model, with ``BUFFER_BYPASS`` and ``WRITE_LANDS`` added when the pipeline
model was brought in line with the second RTL round). A run fails past 300 s.

====================== ============ ================== =================
Configuration          States       Time               Result
====================== ============ ================== =================
line model             7,201,819    203 s (4 threads)  no error
pipeline model         5,428,652    273 to 287 s (2)   no error
pipeline, 3 buffers    74,779       3 s (2 threads)    no error
====================== ============ ================== =================

Most of each run is the liveness proof. The pipeline model explores its states in
about 57 s and then needs nearly four minutes, on one thread, to prove that every
request completes. At two threads it stays 13 to 27 s under the limit, so it can
time out on a loaded machine.

The second-round model showed three places where the RTL is stricter than the
slice pipeline document says: a read issued again from the wait queue still waits
behind an older snoop of its line, the read slot of a partial commit also waits for
``write_lands`` and ``in_flight``, and a queue entry's age condition takes effect on
the edge, with only the release registered. The model follows the RTL.
The times were taken on a shared, loaded machine, and earlier runs of the same models
took 189 s and 211 s, so the margin to the limit is about a minute.
