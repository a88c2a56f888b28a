Survivors of the top's fourth mutant draw
==========================================

The top's whole sign-off run of the fourth build (commit 1675f2f) caught 26 of the 30
mutants of its draw over all modules and 16 of the 20 in control logic. We read the RTL
around each of the eight survivors and the top bench, gave the bench checks that catch
six of them, and argue below why the other two change nothing that the ports or the
specification show. The catches were shown only on that run's mutated netlist, rebuilt
with the new bench. Sign-off's own mutant check is judged by the next whole run, which
draws its mutants anew because the bench changed.

======== ============================================== ============= ==================
Mutant   Change                                         Outcome       Caught by
======== ============================================== ============= ==================
all 1    wait queue entry 3 released at once after it   caught        ``order``
         waits again (``u_slice3``)
all 10   ``tag_double[5]`` left out of the tag event    caught        ``order``
         kind (``u_slice5``)
all 13   dirty bit of snoop response queue entry 2      caught        ``snoop``
         stuck at 1 (``u_slice0``)
all 19   take of the east snoop response merge ignores  survives      none (argued)
         the skid buffer's ready
ctl 91   bit 5 of the start row of the next March       caught        ``workload``
         element stuck at 0 (``u_slice5``)
ctl 102  ``s2.valid`` inverted in the March guard       caught        ``schedule``
         (``u_slice1``)
ctl 106  poison of line buffer 0 cleared on every edge  caught        ``threshold``
         (``u_slice7``)
ctl 109  ``!half_mask`` stuck at 0 in the array merge   survives      none (argued)
         of buffer 1, half 0 (``u_slice2``)
======== ============================================== ============= ==================

How the runs were made
----------------------

The bench was compiled with Verilator from the file list and options of sign-off's own
build of the bench on that netlist (build/signoff/l2_top/mutants/bench0), once on the
mutated netlist and once on the RTL, into a folder outside build/signoff. The long file
of the root module was compiled at -O0 and the rest at -O1, which keeps a compile under
ten minutes on one core. Each run was started from the project root as sign-off's
``runs/N.log.cmd`` starts it, for example::

  bench +verilator+seed+1 +verilator+rand+reset+1 +test=order +period_ns=0.938 +signoff_mutant=1

On the mutated netlist without ``+signoff_mutant``, and on the RTL, all twelve runs of the
design description end ``BENCH PASS``. With mutants 19 and 109 all twelve runs pass
as well. Each caught mutant fails its run with ``BENCH FAIL`` and exit status 1. The
simulator's four-state runs of the new bench pass too: all twelve runs on the RTL, and
``workload`` and ``threshold`` of the netlist simulations on the routed netlists of the
fourth build.

Mutant 1, wait queue release
----------------------------

After an entry is issued from the wait queue and its compare sends it back to wait, the
entry must not be eligible again until its buffer is free. The mutant makes entry 3 (and
only that entry, on the path without a shift) eligible on the very next edge, so it is
looked up again and again while no buffer is free. Nothing is lost, because the compare
checks again, but every lookup logs the errors of its set.

The new last case of ``order`` builds that situation in every slice, two slices at a
time. The reserved buffer holds a write-back, and two reads and a snoop of its line fill
entries 0 to 2. A snoop of a Dirty line then waits for a buffer in entry 3. The fill
buffer holds an older write-back, which the controller acknowledges first, and a posted
write waits at the accept register and takes the fill buffer on the edge that releases
the snoop. The snoop's set has a double tag error in way 7, so ERR_COUNT of way 7 counts
its lookups: three on the RTL and on the netlist without mutant in every slice, one on
arrival, one after the release and one when it takes the reserved buffer::

  slice 3: ERR_COUNT of way 7 is 3                                      (no mutant)
  [7975000] ERROR slice 3: the snoop of set 56 counted 5 tag errors, expected 3 lookups

The mutant adds only two lookups. Its retries stop as soon as another operation takes
the one slot in which the entry is eligible, most likely the posted write's merge four
cycles after its claim. The check therefore asks for exactly three.

Mutant 10, kind of a double tag error
-------------------------------------

The compare reports a double error in way 5 as a corrected tag (kind 0) instead of an
uncorrectable one (kind 1). Both kinds count toward the way's threshold, so only
ERR_EVENT shows it. The same case plants a double tag error in way s of slice s in set
54, snoops one line of that set in every slice and expects eight events of kind 1, one a
slice, each naming its own way::

  [8275000] ERROR ERR_EVENT 80005536, expected an uncorrectable tag in set 54 of way s in slice s

Mutant 13, snoop response queue
-------------------------------

The dirty bit of entry 2 of the slice's snoop response queue is forced to 1 whenever the
entry is kept or shifted in, which needs three answers waiting in one slice. The new
last case of ``snoop`` holds ``cl_snp_rsp_ready`` low while eight snoops go to one slice
of each half, so that the spine's stages fill and then both slices' queues hold four,
for 50 cycles. Half of the snoops find a Clean line, and half find none::

  REF MISMATCH @1298000: snoop ID 13 of 0000f31d8 (slice 0 set 59 tag 0000798): dirty without hit

Mutant 91, start row of the downward elements
---------------------------------------------

The synthesized multiplexer of the next element's start row keeps four distinct bits,
and its bit 1 is row bit 5. In production test (rows 0 to 255) the mutant starts
down(r0,w1) and down(r1,w0) at row 223, so they skip rows 224 to 255. In a range test of
an odd range it would march over rows outside the range, but the bench's scheduler runs
never test slice 5. A stuck cell planted from the start is still found by up(r0,w1),
up(r1,w0) or up(r0). The first production-test round with faults now plants the cell of
way s + 1 in each slice late, in rows 224 to 255, 1,280 cycles after the first test
beat. That is after up(r1,w0) has passed the last row and before down(r1,w0) reaches it,
which at one March operation a cycle happen about 1,020 and 1,530 cycles after the beat.
The cell sticks at the bit of background 0, which only the read of down(r1,w0) can
find. The RTL finds all 64 ways::

  MARCH_FAIL ffffffff_ffffffff, expected ffffffffffffffff                 (no mutant)
  MARCH_FAIL ffffbfff_ffffffff, expected ffffffffffffffff                 (slice 5 way 6 missed)
  [5773000] ERROR MARCH_FAIL differs from the planted faults

Mutant 102, March guard
-----------------------

The first March step of a range writes the tag and state rows at issue, and it must wait
while the operation two stages ahead writes the state row, since that write takes the
state macro's write port. Within a range the alternation of March slots keeps traffic out
of that stage, so only the first step can meet such a write, and only when a non-read
operation that writes the state row was issued two cycles before it. A read cannot be
there, because March starts in the phase that the read stream leaves free.

``check_range_order`` in ``schedule`` now sends read hits and snoops to slice 1 for 500
cycles from the first STATUS poll that shows each of its ranges. The snoops go to sets 59
and 60 of slice 1, whose pseudo-LRU bits are stuck with bad parity, so every snoop lookup
writes the repaired tree. A debug copy of the bench that watched the slice's pipeline saw
the guard hold the first March step of both range 0 and range 1 of slice 1 (cycles 9,800
and 10,755). With the mutant the step goes ahead, its state write is lost, and March
fails every way of the slice::

  [9920000] ERROR register 01c reads 0000ff00, expected 00000000 under mask ffffffff
  [9958000] ERROR register 014 reads 0000ff00, expected 00000000 under mask ffffffff

Mutant 106, poison of a line buffer
-----------------------------------

The mutant enables the reset path of ``buffer_poison`` of buffer 0 in slice 7 on every
edge, so the poison marks of a line read from the array survive only the edge that
loads them. Buffer 0 is the fill buffer, which merges posted writes over the array's
copy. ``check_poison_every_slice`` in ``threshold`` now writes four bytes of another word
of each poisoned line before the snoop writes it back, and reads the line again::

  REF MISMATCH @6959000: read ID 17 of 0001d0177 (slice 7 set 46 tag 0000e80) beat 0: cl_rsp_error 0, expected 1
  REF MISMATCH @7041000: write-back of 0001d0177 (slice 7 set 46 tag 0000e80) matches no image since memory's (versions 0 to 3), poison 00, expected poison 18

Mutant 19, snoop response merge
-------------------------------

The east half's merge stage of the snoop response spine tells its arbiter that the
offered item was taken even when its skid buffer is full. ``in_ready`` still comes from
the true ready, so the slice keeps its answer, and the arbiter only moves its grant on to
the next slice that has one. Snoop responses carry no hold bit, so no pair is split.
The change is in which slice's answer leaves first while the port is stalled. The
interface specification leaves the order of snoop responses between IDs free, and it
states no bound on how long one waits, so no check can fail on it. All twelve runs pass
with it.

Mutant 109, array merge of the reserved buffer
----------------------------------------------

With the mutant, half 0 of buffer 1 in slice 2 takes array data only when the buffer is
in ``LB_WB_LOAD``. The top's slices have two line buffers, and buffer 1 is the reserved
one. It is claimed only through the any-buffer claim, by a snoop of a Dirty line, a Dirty
victim or a drain or evacuation step, always in ``LB_WB_LOAD``, and it stays there until
its second beat returns. Posted writes claim only fill buffers, so buffer 1 is never
gathering, and a merge's array read never targets it. The term that the mutant removes is
thus never needed at two buffers. The slice bench's runs at four and six buffers reach it.
All twelve runs pass with it.

Time
----

All additions run inside existing runs, so the list of runs in signoff/l2_top.toml is
unchanged. Simulated time of the twelve runs, to the end of each run's last case, grew
from 104.3 us to 107.8 us (3.4%):

============== ============== ============== ============================================
Run            Before, us     After, us      Added
============== ============== ============== ============================================
order          6.06           8.29           the wait-queue case, four pairs of slices
snoop          0.99           1.57           held snoop responses, four pairs of slices
schedule       13.85          14.55          traffic to slice 1 slows its drains
threshold      12.15          12.18          the partial write over poisoned lines
workload       9.21           9.21           none, the late cells replace early ones
============== ============== ============== ============================================

Both benches were compiled alike and run twice side by side on this machine while other
jobs were running. The twelve runs took 29.9 s and 28.1 s of CPU before and 31.0
s and 29.6 s after, so about 1.2 to 1.5 s (4 to 5%) more, most of it in ``order``. The
power-virus window and every FIGURE line of the runs are unchanged.

Sign-off's checks of the new bench
----------------------------------

``signoff run signoff/l2_top.toml --only bench,coverage,gatesim -j 3`` on commit 40c3ac4
with the new bench, in an output folder of its own, on the fourth build's netlists
(24 minutes)::

  PASS  bench        16 of 16 items passed, 1240 s
  PASS  coverage     3 of 3 items passed, 1398 s
  PASS  gatesim      24 of 24 items passed, 1456 s

Coverage is 98.95% of lines (as before) and 98.43% of branches (98.29% before), and
every bench figure equals the recorded one (virus window 160 to 2,668 ns, 1,000 beats
and writes per 1,000 cycles, 901 cycles a range).

What stays weak
---------------

* Mutant 102 is caught only because the drain of slice 1 ends where the traffic puts a
  snoop two stages ahead of the first March step. That held for both ranges on this
  RTL, but a change of pipeline timing can make the case pass without meeting the
  hazard. The scheduler runs reach only slices 0 and 1, so a guard mutant in another
  slice would not be met.
* The lookup count of mutant 1 follows the pipeline's own retry rule, which the
  specification does not state, and the mutant adds only two lookups.
* The late cells of mutant 91 rely on March taking every slot in production test. If
  production test slows down, the cells can land before up(r1,w0) passes them, and the
  case then still passes without testing the downward elements.
* Double tag errors are now planted at the top, but state parity errors and the slice
  event queue's overflow are still left to the slice bench.
