Length of a MARCH command under traffic
=======================================

The documents gave 656 cycles plus the pipeline's depth for MARCH "whatever the
traffic", from March owning every second slot. Runs of the slice bench with installs
in other sets took 672 to 750 cycles from the command's transfer to ``ctl_done``, so the
bound was wrong, though the requirement of 1,000 cycles after the drain held.

Cause
-----

A March step that uses the tag and state macros is granted only when no tag write is
in the stage that writes the tag array and no state write in the stage before. An
operation issued in an open slot writes its state two cycles later, on an open slot,
so only tag writes can block. Installs (and tag fixes after an ECC error, left out
here) write their tag row at E+3, which is a March slot, so an install issued in open
slot o blocks exactly the March slot after o+2, and the step then waits a March slot
(two cycles). Each install blocks at most one slot.

The 88 tag and state steps of a range are the steps on data rows with way bits 00:
every fourth step of elements 0 and 5, pairs with six other steps between them in
elements 1 to 4, a run of three where elements 4 and 5 meet, and the eight
reinitialization writes in a row. Only ``LINE_BUFFERS`` - 1 buffers can hold a line to
install, since one is kept for write-backs. A read miss claims a buffer in an open slot
and can install four open slots later at the earliest. A whole-line write claims one
with its first beat, merges its second beat into it and installs two open slots
later. Traffic can therefore hold every fill buffer ready before MARCH starts and then
refill the buffers between tag and state steps, blocking runs of steps in a row.

Bound
-----

``scripts/march_bound.py`` searches every order of installs, read claims and write
beats for the one that blocks the most steps. It gives the traffic more freedom than
the pipeline's issue rules do, so its result is an upper bound. With no installs MARCH
takes 662 cycles (2 x 328 plus 6 of pipeline), and each blocked step adds two::

  $ python3 scripts/march_bound.py
  LINE_BUFFERS 2: 51 March slots lost, MARCH at most 764 cycles (662 without installs)
  LINE_BUFFERS 4: 152 March slots lost, MARCH at most 966 cycles (662 without installs)
  LINE_BUFFERS 6: 265 March slots lost, MARCH at most 1192 cycles (662 without installs)

The read latency of four open slots is the shortest that the slice allows. At the top
the memory spine's registers make it six, which changes nothing at two buffers, where
whole-line writes give the bound.

Probes
------

Directed traffic in a copy of the slice bench, on the RTL before the posted-write
mend (commit 260382c), with fills held back and released so that each install lands
on a waiting tag and state step and read misses in the other open slots. The copy
reads internal signals of the slice to time its traffic, so it is not part of the
bench. Longest MARCH of eight ranges, transfer to ``ctl_done``:

========================================= ====== ====== ======
Traffic in other sets                     2      4      6
========================================= ====== ====== ======
stream of whole-line writes to new lines  682    750    750
stream of read misses, fill at once       690    750    1,046
mixed stream                              670    822    816
timed installs                            758    950    1,112
========================================= ====== ====== ======

The probes fell short of the bound because they install as soon as they can rather
than holding buffers back.

Result
------

With two line buffers, the hardened slice's value, a range takes at most 764 cycles,
and with the few cycles from the drain's ``ctl_done`` to the MARCH transfer at the top
(about 5, read from the scheduler's RTL and not simulated) it is tested within about
770 cycles of its drain. With four buffers the bound is 966 cycles, within 1,000 while
the slice's controller transfers MARCH within 34 cycles of the drain. With six buffers
the bound is 1,192 cycles and a probe measured 1,112, so a slice built with six line
buffers misses the requirement under this traffic. The documents now give these
figures in place of 656 cycles.
