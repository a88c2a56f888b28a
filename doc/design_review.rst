Monchiquite-L2 design review
============================

Before design work, the plan was checked by working concrete cases through it:
back-to-back requests, mode changes, errors, resets, and the area, timing and power
budgets. Only faults that could be shown with a failing case were kept. A second check
of the plan against the port specification found six more, all of them on the line
buffers and the memory channels. The two Murphi models (``make model``) then checked
the fixed protocol and the slice pipeline. Probes of the frozen RTL found three more, and
a review of the built design after the second sign-off run found fifteen. This document
keeps the result: the failing case, its severity, the fix or the reason for none, and
the test or run that covers it.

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
     - March owns every second slot while a range is under test, and installs in other
       sets can hold a tag and state step for at most 51 March slots with two line
       buffers, so a range takes at most 764 cycles and a hit waits at most one slot
       (interfaces, *Scheduler commands*).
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
buffers. It runs in four configurations: two cluster requests with the snoop and the
test range, three requests with the snoop, three requests with the test range, and three
requests on three buffers, so that an install can run while a commit holds a pinned way.
Each sequence below is a counterexample that the checker printed with the rule in
question switched off, and each is a bench case. The checker runs several threads, and
the configurations have changed since, so another run can print a different
counterexample for the same fault.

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
     - pipeline model, three-request configurations (liveness); ``slice:races``: two
       reads of one absent
       line while every fill buffer is busy
   * - 20
     - The request and snoop accept registers each wait for an older operation to the
       line in the other. Without their relative age they wait for each other: a snoop
       to A is accepted, a write to A is accepted a cycle later, the write waits for the
       snoop and the snoop waits for the write.
     - high
     - The slice keeps one bit that says which accept register was loaded first (the
       request, when both are loaded on one edge).
     - pipeline model, configurations with the snoop (liveness, with the age bit left
       out); ``slice:races``: a snoop and then a write to one line on consecutive cycles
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

Both models must finish within five minutes, so they are kept small.

* The line model has one way a set, two snoops and three cluster requests, and no
  quarantine or evacuation. The fill data and the acknowledgement are taken with the
  memory read and write, and a credit is granted only while a buffer waits for it.
* The pipeline model grants memory credits at once, loads a line into a buffer at E+2
  instead of E+5 and E+6, and leaves out the response queue and its back-pressure,
  ECC, parity, quarantine, evacuation, the init walk and the corrected-tag write-back.
  March is two steps on one set, a background and the reinit. Requests go to three
  lines (A, C, D) and one snoop.
* Line B of the pipeline model is only a starting occupant.
* No configuration of the pipeline model has a third cluster request in flight while the
  snoop and the test range are both active. With all three the model took five minutes,
  almost all of it in the liveness proof, which the checker runs on one thread. Each
  pair of them is checked, the test range and the snoop with two requests, and the full
  model passed once before it was split (runs/model_pipeline.rst). The test range
  touches only set 1 and meets other traffic at the issue slots, the buffers and the tag
  and state ports, which two requests and the snoop already load.
* The three-buffer configuration runs three cluster requests with no snoop and no test
  range.
* The pipeline model leaves out the prediction behind ``cl_req_ready``, writes with no
  strobe set and the snoop response queue, and its write-hold checks read the state
  of the current edge rather than the registers one edge ahead.
* Neither model covers poison (finding 16), because data are kept as version numbers.

Findings after the freeze
-------------------------

These came from probes of the frozen RTL. All three are fixed in the RTL after the
freeze, each with a bench case that fails on the RTL before it, and both levels need a
new layout with them.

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
     - Fixed (commit 6845948). The install uses its pinned way only while the way is
       not quarantined and the set can allocate, and otherwise chooses again among the
       allowed ways (interfaces, *Replacement*). In the case above the line goes into
       way 1 after a second write-back, and way 0 stays Invalid.
     - ``slice:ways``: ways 0 to 7 Dirty, a read miss and a write miss evict way 0,
       which is quarantined while ``mem_wb_ack`` is held 60 cycles. Way 0 must stay
       Invalid and the line must hit. Fails on the RTL before.
   * - 26
     - A stream of read hits that meets the start of a MARCH command loses one cycle
       (in ``slice:march``, between its third and fourth read): 999.5 beats per 1,000
       cycles against 1,000.
     - low
     - Fixed (commit 2b33c46). ``march_turn`` made the first busy cycle an open slot.
       When MARCH started on the edge where a read issued, that slot was lost to the
       response spacing, and the next one, a March slot, held the following read back
       a cycle. A MARCH that starts while a read issues now begins with a March slot,
       which falls between the stream's reads (*Slice pipeline*, *Arbitration*).
     - ``slice:march``: 2,000 beats in 2,000 cycles. ``top:stream``: seven streams to
       slice 0 that meet a MARCH start one cycle apart, 1,000 per 1,000 cycles in each.
       Both runs fail below 1,000 beats per 1,000 cycles, and both fail on the RTL
       before.
   * - 27
     - An LRU parity error was reported at every lookup of its set until a read hit or
       an install rewrote the tree, and the slice's queue of four dropped events
       without a trace. 100 snoops that miss in a set with a bad tree gave 100 kind 6
       events. With a double tag error and a state parity error in one set looked up
       once a cycle, the queue lost 105 of 255 events, among them state parity events
       that count toward quarantine, and nothing showed it.
     - medium
     - Fixed (commit 6845948). The lookup that reports the LRU parity event writes the
       tree back as zeros with good parity in its own state write. Lost events are
       counted in the slice and reported as a kind 7 event, and the top adds them up in
       bits [31:16] of ``DROPPED`` (interfaces, *Error events*, *AHB registers*).
       Events can still be lost in such a flood, and a tag event always gets in, but
       the loss is now seen.
     - ``slice:errors``: a bad tree looked up by 100 snoops gives one kind 6 event and
       leaves a good tree. In the flood above every event offered leaves the queue or
       is counted in a kind 7 event, and a double tag error in another set reaches the
       event port. Fails on the RTL before. The top bench does not check the sum in
       ``DROPPED`` [31:16].

Review of the built design
--------------------------

After the second sign-off run the RTL, the benches, the flow and the documents as built
were reviewed against the specification. Fifteen items came out. Three of them are
findings 25 to 27 above, and the others concern the structure of the RTL, the benches,
the flow scripts and the budgets. Rows 39, 40 and 42 give their figures from the plan and
the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 28
     - The slice RTL is one module of 2,721 lines with the request pipeline, the line
       buffers, set locking and allocation with pseudo-LRU, and the data and check
       path. No unit that the specification names can be found by hierarchy in
       placement or floorplan scripts.
     - low
     - Fixed (commit 0e81baf). Five unit modules and a package, with the code moved
       unchanged and the register names kept (plan, *Units of the slice*). The split
       landed before any other RTL change.
     - The equivalence checker proved the split equal to the single module
       (EQUIVALENT, exit 0), and a copy with one output changed gave NOT-EQUIVALENT
       (runs/l2_slice_split.rst). Both benches pass on the split.
   * - 29
     - Finding 26: 999.5 beats per 1,000 cycles while a range is under test, and no
       bench run failed on it.
     - low
     - Fixed (commit 2b33c46), see finding 26. The goal of 1,000 beats per 1,000
       cycles applies at both levels.
     - ``slice:march`` (2,000 beats in 2,000 cycles), ``top:stream`` (1,000 in all
       seven phases); both fail below 1,000.
   * - 30
     - Finding 25: a line installed into a way quarantined after its victim was chosen.
     - medium
     - Fixed at install (commit 6845948), see finding 25.
     - ``slice:ways``, with ``mem_wb_ack`` held 60 cycles. Fails on the RTL before.
   * - 31
     - A set with a bad pseudo-LRU tree can keep the slice's event queue full, so that
       tag, data and state events of other ways never reach the counts that quarantine
       a way (finding 27).
     - medium
     - Fixed (commit 6845948), see finding 27: the tree is repaired by the lookup that
       reports it, and lost events are counted and visible in ``DROPPED``.
     - ``slice:errors``: one kind 6 event for 100 lookups, and a double tag error in
       another set during the flood reaches the event port.
   * - 32
     - A credit of the request spine goes round four registers, and a stage holds two
       entries a half. A stream of posted writes to slices 0 to 3 is accepted at one
       every two cycles, while a slice takes one a cycle.
     - medium
     - Fixed (commit 2485c45). Four entries a half on the request and snoop spines
       (plan, *Request spine depth*), and the top's acceptance rate is stated
       (interfaces, *Top ports*).
     - ``top:stream``: ``posted_writes_per_kcycle`` (one slice) and
       ``half_writes_per_kcycle`` (four slices of one half) are 1,000, against 62 and
       93 before, and the run fails below 1,000.
   * - 33
     - Both benches exit 0 after ``BENCH FAIL``, so a failing run passes any check
       that reads only the exit status.
     - medium
     - Fixed (commits a6662f4, 3da5619). A failing run ends with ``$fatal``, and the
       simulator and Verilator exit 1.
     - every run of both benches; ``slice:ways``, ``slice:march`` and
       ``slice:errors`` fail on the RTL before findings 25 to 27 were fixed
   * - 34
     - The pinned way of findings 13 and 23 needs two buffers that take fills, so the
       runs at the default ``LINE_BUFFERS`` of 2 never reach it, and no run uses
       another value. The allowed range of 2 to 6 is not verified.
     - medium
     - Fixed (commit b1e464c). The slice's sign-off runs ``races`` and ``writes``
       again at 4 and 6 buffers as extra benches, counted in coverage and mutants. The
       default comes from a define that only those benches set, so the netlist is
       unchanged.
     - the slice's bench check in sign-off; the same runs passed in the simulator at
       2, 4 and 6
   * - 35
     - The general port budget of the slice comes first and has no modes, so it binds
       ``scan_in`` and ``scan_out`` in shift mode and the scan budgets never apply. The
       top has the same order.
     - medium
     - Fixed (commit 4305301). The scan entries come first at both levels, each with
       its modes, since the first entry that matches a port binds it.
     - the sign-off constraint check of the slice (``--only sdc``)
   * - 36
     - Both levels build their clock tree from one shared script with stock settings.
       Leaf buffers sit in the strips beside the macro edges, where the drop failed
       (``clkbuf_leaf_200_clk`` beside the state macro), and nothing sets the SRAM
       clock pins' latency against the registers that face them.
     - medium
     - Fixed for the slice (commit 282ef5c): clock gates beside their registers, no
       clock cells within 6.48 um of a macro while the tree is built, and the SRAM
       clock pins on a branch of their own about 45 ps ahead of the registers (plan,
       *Clocks*). At the top (commit 6f90ef7) the builder's tree stays, because the
       slice views' clock arcs already clock each slice pin ahead by the slice's
       insertion, and each clock gate is then evened out against the mean arrival
       of the top's registers: delay buffers ahead of an early gate, a faster ICG
       for a late one. The top has no designed trunk along its north band.
     - runs/clock_trees.rst, with insertion, skew and clock cells by region before and
       after. On the slice rebuilt with the script the project's clock-tree check
       passes (registers 296.0 to 340.8 ps at SS, SRAM pins about 40 ps ahead of
       their mean) and sign-off's port skew is 28.1 ps (runs/signoff_third.rst).
       At the top the routed register spread fell from 68.7 to 55.1 ps at SS and
       from 39.7 to 30.6 ps at FF, so its check passes (runs/clock_trees.rst).
   * - 37
     - The routed top misses setup by 1.3 ps at ``cl_req_addr[8]`` into
       ``u_req_spine.g_half[0].free_count[1]``, and neither level has a scripted stage
       that repairs the routed database. The path had 412 ps from pin to register at
       SS (the cycle less the 420 ps budget, uncertainty, setup, and a capture clock
       58 ps early). Six hold buffers for the 0 ps minimum input delay took 190 ps of
       it and the count's decrement 185 ps.
     - high
     - Cause fixed in the RTL (commit 2485c45): cluster inputs go into the port
       register only, and the counts are worked out a cycle later (plan, *Request
       spine depth*). Each level has an ECO stage on its routed database that sizes,
       buffers and repairs hold, then extracts and checks again before GDS
       (runs/eco_stage.rst). The flow also times ports with 10 ps of its own, since
       sign-off read port paths about 6 ps worse than the router, and the top's ECO
       splits nets longer than 120 um.
     - sign-off ``--only slack,electrical`` of the top on the new RTL: 48 of 48 and
       13 of 13; the slice's whole run on commit 494a4dd: slack 36 of 36
       (runs/signoff_third.rst)
   * - 38
     - The route step calls a routed-repair command that only the project's layout
       tool has and OpenROAD lacks, so the flow does not keep to OpenROAD's commands.
     - low
     - The route step now only routes, fills and mends the router's markers, and the
       repair after routing is made in the ECO stage with OpenROAD's commands. See the
       ECO stage record (runs/eco_stage.rst).
     - runs/eco_stage.rst: the top's ECO took -19.4/+2.6 ps to +8.1/+10.0 ps where
       the routed repair had left sign-off 1.3 ps short
   * - 39
     - The README compares the routed utilization with the 53% starting figure, which
       the specification sets for the floorplan.
     - low
     - The starting utilization (synthesized cells and macros over the core, at
       floorplan) is given against 53%, with the routed figure beside it and the
       reason that the width of the SRAM channel sets the slice's outline.
     - plan, *Floorplan*, and the README: 55.0% at the floorplan (20,440 of 37,132
       um2), 58.6% routed
   * - 40
     - The plan gives about 26,000 cells a slice and 16,000 at the top, while
       synthesis gives 37,201 (``LINE_BUFFERS`` at 2) and 33,190.
     - low
     - The planned sizes are corrected from a table by unit from synthesis (commits
       b1160ce and 573ac1d group the cells by module), with the total placed cells
       against the estimate of about 224,000.
     - plan, *Budgets* (``make cells-by-unit``, runs/cells_by_unit.txt): slice
       37,370 cells, top 41,259 of its own; 496,447 placed in all
   * - 41
     - The pipeline model runs 273 to 287 s against its five-minute bound, and a run
       on a loaded machine took 303 s.
     - low
     - Fixed (commit 9db7179). The model runs as configurations of two of its three
       features each (*What the models leave out*).
     - ``make model``; runs/model_pipeline.rst (52 s for the three two-buffer
       configurations against 303 s)
   * - 42
     - CI takes 42 to 55 minutes against its aim of 20.
     - low
     - The checks of the two levels run side by side in one make, and the mutant
       check, which every whole sign-off run makes, is left out of CI. Open: the
       slice bench's Verilator builds still take most of an hour on a loaded machine.
     - runs/ci_time.rst: 54 min 55 s on a loaded machine, all but the slice bench's
       builds within 11 minutes

Model runs
----------

``make -C model`` (``make model`` at the top) runs the line model and the four pipeline
configurations, and ``make -C model faults`` turns each fault switch off in turn and
expects a counterexample. All thirteen switches gave one: five in the line model, six
in the pipeline model with two requests, ``WRITE_LANDS`` with three requests and the
snoop (it needs both), and ``PIN_COMMIT_WAY`` with three buffers. ``SKIP_TEST_SETS`` is
also checked with three requests and the test range. A run fails past 300 s.

=============================== ============ ================== =================
Configuration                   States       Time               Result
=============================== ============ ================== =================
line model                      7,201,819    203 s (4 threads)  no error
pipeline, two requests          574,058      26 s (2 threads)   no error
pipeline, requests and snoop    411,565      16 s (2 threads)   no error
pipeline, requests and range    253,553      10 s (2 threads)   no error
pipeline, 3 buffers             74,779       2 s (2 threads)    no error
=============================== ============ ================== =================

Most of each run is the liveness proof, which the checker runs on one thread after the
search, so the time follows the state count. The pipeline configurations took 52 s
together on a loaded machine (load average about 28 on 15 cores), where the single
configuration with all three features took 303 s. The line model's time was taken on a
shared, loaded machine, and earlier runs of it took 189 s and 211 s.

The second-round model showed three places where the RTL is stricter than the
slice pipeline document says: a read issued again from the wait queue still waits
behind an older snoop of its line, the read slot of a partial commit also waits for
``write_lands`` and ``in_flight``, and a queue entry's age condition takes effect on
the edge, with only the release registered. The model follows the RTL.
