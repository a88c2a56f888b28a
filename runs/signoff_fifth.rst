Fifth whole sign-off: RTL repairs and one new layout of both levels
===================================================================

Five faults of the RTL were mended together, so that both levels are laid out
once for all of them: posted-write bursts that stopped being accepted back to
back after a wait (commit f90d615), a read that allocated its line ahead of an
older snoop of it (f90d615), a read of ``ERR_EVENT`` that lost an event entering
the log as it was taken, and a core reset or an AHB reset alone that could hang
the AHB port or carry out a write other than the one in the crossing (848b9eb).
Each commit message gives the cause, the mend and the bench cases that fail
before it and pass after it. ``make signoff`` was mended as well, so that it
fails unless each level ends ``SIGNOFF PASS`` or ``SIGNOFF OPEN`` with its misses
pending and flat timing passes or is pending with its figures (260382c).

Both levels were rebuilt from synthesis on commit 4f20d0c (the top again from its
tree stage on 4bd6d11), on a new machine with
an empty build folder, and judged with ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` and its parts, as told below. Flow figures are at four threads.

Layout
------

========= ========= ========= ========== =========== ===============================
Level     Stage     WNS (ps)  Hold (ps)  Router DRC  Notes
========= ========= ========= ========== =========== ===============================
l2_slice  place     +28.8     +14.5                  37,612 cells at synthesis
l2_slice  cts       +17.7     +10.0
l2_slice  groute    +12.8     +10.5
l2_slice  route     +25.3     +9.9       0
l2_slice  eco       +21.2     +12.4      0           one round, 928 cells changed
l2_top    place     -91.2     +8.5                   41,308 cells of its own
l2_top    cts       +17.5     +10.0                  gates against their own clock
l2_top    groute    -0.4      +10.2
l2_top    route     +38.7     -1.2       0           484 pins over a limit
l2_top    eco       +24.8     +10.0      0           two rounds kept, 1,718 cells changed
========= ========= ========= ========== =========== ===============================

The slice took under 4 minutes from synthesis to its views and the top about
8 minutes to its stream file.

The top was built three times from its tree stage on, each change with its cause:

**The ECO's rule for keeping a round.** On the first build the top's ECO kept the
routed database. Its first round took hold from +5.4 to +9.4 ps and the pins over a
limit (nearly all of them nets whose pins span more than 120 um) from 333 to 61, but
setup from +10.8 to +6.6 ps, under the 10 ps margin, and the rule that judged each
slack alone threw the round away::

  eco round 1: setup 10.8 to 6.6 ps, hold 5.4 to 9.4 ps, 1385 cells changed
  eco: round 1 lost slack; the design of route stands

A round is now kept when the slack furthest under its margin comes closer to it and
no more pins are over a limit (commit 4f20d0c). The slice's ECO came out as before,
file for file, and the top's ran three rounds to +11.8/+10.2 ps with 61 pins over a
limit.

**The clock gates of the AHB domain.** That build failed the project's clock-tree
check at SS: core-clock registers over 103.8 ps and ``hclk`` registers over 167.4 ps,
against 60 ps. The new address registers of the AHB slave sit behind two clock gates
that synthesis made, and the tree stage evened every gate out against the mean of all
of the top's registers, which the core clock sets, so it hung four delay buffers on
each of them::

  clock gate clockgate$_26: 6 registers at 136.3 ps, 225.2 ps behind 4 delay buffers (target 652.0)

Each gate is now evened out against the registers of its own clock (commit 4bd6d11).
The top was built again from its tree stage: at SS the core clock's registers spread
over 55.5 ps (557.6 to 613.1 ps) and the ``hclk`` registers over 1.5 ps, at FF 38.7
and 1.5 ps, and the check passes. A try of evening the gates again on the routed and
extracted tree, in each ECO round, was dropped: the spread stayed near 90 ps by its
own extraction, and the second round left 40 nets open.

Slice whole runs
----------------

The first, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit
4f20d0c (77 minutes), ended::

  ERROR mutants      0 of 1 items passed, 3841 s
          error run: with no mutant on, run test=writes of l2_slice_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: BENCH ERROR @6084000 cycle 6486: a write behind an install: the fill of 000808160 (slice 0 set 44 tag 0004040) came before the sweep ended
  SIGNOFF FAIL l2_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. Sign-off's mutant check reads the slice once, at its
default of two line buffers, while the extra benches at 4 and 6 compile the bench
with the define, so the bench held two or four write misses in a slice with one fill
buffer, and the new case's sweep took 3,100 cycles against its 1,000-cycle fills. The
case now releases its held fills by hand after the sweep and, where a held write
finds no buffer within 200 cycles, says so and sweeps with none held (commit
44b4f3a). ``make signoff`` was stopped before the top's run, since the top's run
reads the slice's.

The second, ``make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit
44b4f3a with the same layout (87 minutes, beside the top's rebuild)::

  PASS  slack        36 of 36 items passed, 2775 s
  PASS  ir           2 of 2 items passed, 4078 s
  PASS  drc          3 of 3 items passed, 4059 s
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 5043 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +22.2 ps (func SS), hold +12.2 ps (func FF), drop 0.480% at 81.44 mW,
coverage 99.45% of lines and 99.13% of branches, port skew 18.0 ps, 52,513 placed
cells. The mutant draw catches 27 of 30 and 17 of 20. Survivors 5, 10 and 28 are
those argued unobservable at two line buffers in runs/signoff_third.rst. Of the
control survivors, 95 (``from_request`` of buffer 1 stuck at 0) and 107
(``fill_index`` compared for buffer 1) concern the buffer kept for write-backs, which
at two buffers takes no request and no fill, so nothing at the ports can show them.
Survivor 90 (``u_datapath.s2[367]`` stuck at 0 in ``s2.valid && s2.tag_we``, in the
logic of ``fix_set``, so that the term is 0 there) is equivalent to the design:
``fix_set`` is read only while ``fix_valid`` is 1 (the issue address and the forced
flag of ``SRC_FIX``), the mutant adds only loads of ``fix_set`` on edges where
``fix_valid`` stays 0, and on every edge at which ``fix_valid`` rises both load
``fix_set`` with the same ``s2.set`` (argued from ``l2_slice_pipeline``; no test can
catch it).


Top whole runs
--------------

The first, ``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit
58d8218, was stopped after 29 minutes on its first failure::

  PASS  slack        48 of 48 items passed, 635 s
  FAIL  exceptions   2 of 3 items passed, 1474 s
          fail paths: 1 of 17 exceptions match no path in any mode: set_max_delay at constraints/l2_top.shift.sdc:87
  PASS  mutants      2 of 2 items passed, 1721 s

With ``test_mode`` high the core reset pin had reached the AHB domain through the
bypass of the old ``u_core_up`` reset synchronizer. Since the crossing repair the
AHB side sees the core reset only through the synchronizer of ``core_ready``, so the
10 ns bound from ``rst_n`` to ``hclk`` in shift mode bound nothing and was removed
(commit 02f7d0e). The bound matched no path, so the layout was not rebuilt.

The second, the same command on commit 02f7d0e, took 69 minutes::

  PASS  slack        48 of 48 items passed, 637 s
  PASS  mutants      2 of 2 items passed, 1642 s
          note: survivor 19 (all): rtl/top/l2_spine_merge.sv:41: u_snp_rsp_spine.g_half[1].u_stage.u_merge.out_ready stuck at 1 in 'out_valid && out_ready', in the logic of u_snp_rsp_spine.g_half[1].u_stage.u_merge.u_arbiter.take
  PASS  exceptions   3 of 3 items passed, 1701 s
  PASS  ir           2 of 2 items passed, 2523 s
  PASS  drc          3 of 3 items passed, 4134 s
          note: the deck ran on 941 of the die's 4704 windows; --seed draws others
  SIGNOFF PASS l2_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.4 ps (func SS), hold +0.7 ps (func FF), drop 1.140% at 669.4 mW, coverage
98.66% of lines and 97.88% of branches, mutants 29 of 30 and 20 of 20, 83,446 placed
cells of its own. The worst hold path runs from the input ``mem_fill_data[88]`` to
``u_mem_spine.fill_mid_data[88]``, and the next have +5.5 and +9.7 ps; the ECO had
left +10.0 ps. ``make judge-levels`` then passed both levels.

Why sign-off reads this path 9 ps tighter than the ECO was traced on the clean
rebuild below (the same layout): sign-off's hold report at func FF (``signoff run --only
slack``) against the ECO's own reading of the routed database (its two corners,
its constraints with the 25 ps port margin, its extraction), both printed with
the clock path expanded:

=========================================== ============ ============
At func FF                                  ECO (ps)     Sign-off (ps)
=========================================== ============ ============
port reference register (early clock)       356.9        355.2
data from the port to the D pin             61.5         60.0
capture register clock, late                388.7        400.1
hold slack                                  +15.3        +0.7
=========================================== ============ ============

The two readings name different reference registers (the ECO picks one for
both corners, ``u_req_spine.g_half[0].g_entry[0].data_q[0]``, sign-off one at
each corner, ``u_mem_spine.g_queue[5].g_beat[0].beat_q[78]``), but their clocks
differ by 1.7 ps, and the data path by 1.5 ps. The cause is the capture
register's late clock arrival, 11.4 ps later at sign-off. Nearly all of it lies
on the clock trunk that the capture shares with half the core-clock registers:
``clkbuf_3_2_0_clk`` +5.0 ps, ``clkbuf_4_4_0_clk`` +2.6 ps, the clock port and
``clkbuf_0_clk`` together +1.5 ps, and four leaf stages about +4 ps. Sign-off's
extraction at FF gives two of those trunk nets more capacitance than the flow's
extraction of the routed stage (``clknet_2_2_0_clk`` 12.3 against 10.9 fF,
``clknet_3_2_0_clk`` 11.7 against 10.9 fF; ``clknet_4_4_0_clk`` 5.7 against 6.0 fF;
resistance within 1%), read from the two SPEF files. The ECO's 10 ps hold margin is thus about the
size of the extraction difference on a late clock path of 400 ps, and an input
whose capture register sits at the late end of the tree keeps only what is left.
No change was made for it: the path meets sign-off, and a larger hold margin
for the top's port paths would rebuild the top.


Netlist simulations
-------------------

``make netlist-sims`` on the fifth build's routed netlists (the top as rebuilt on
4bd6d11), 4 minutes 17 seconds::

  l2_slice.faults.SS: PASS, 103 s
  l2_slice.faults.FF: PASS, 107 s
  l2_top.workload: PASS, 6 s
  l2_top.quarantine: PASS, 6 s
  l2_top.threshold: PASS, 6 s
  l2_slice.scan_shift: PASS, 8 s
  l2_top.scan_shift: PASS, 20 s

Project checks
--------------

``make -k project-checks`` on both levels after the top's run passed (exit 0, 4
minutes): chains of 364 to 381 flops at the slice and 86 to 466 at the top (192
chains) with the scan shift through all, no unknown control output after reset at
either level, SLVT share 20.28% and 20.33%, utilization 58.79% and 67.47%, and::

  flat timing func SS: setup WNS 32.6 ps, hold 18.8 ps
  flat timing func FF: hold 9.6 ps
  flat timing shift SS: setup WNS 132.7 ps
  clock trees, registers: slice 26.3 ps (SS), 22.6 ps (FF); top clk 55.5 / 38.7 ps, hclk 1.5 ps
  IR by instance: worst slice pins VSS u_slice5 1.140%, VDD u_slice7 1.113%

One clean make signoff
----------------------

The whole runs above were made in parts. On a replaced machine with an empty build
folder, a new clone of commit 8079b13 (the design and flow of the runs above, with
records added) was judged in one run::

  git clone <repository> clean && cd clean           # at commit 8079b13
  ln -s /var/cache/monchiquite/clean_build build     # an empty folder
  rsync -rl --exclude pending <locked files>/ .      # changed no file
  make signoff SIGNOFF_JOBS=8

It exited 0 after 3 h 14 min (``/usr/bin/time``: 505% of a core on average, 23.7 GB
at most), from 20:43 to 23:58 UTC on 22 December 2026, with ``make ci`` of another
clone beside it for its first 40 minutes and a ``signoff run --only slack`` of the
top (four jobs, its own output folder) from 21:08 to 21:24.

========================================= ============ ============
Step                                      Started      Took
========================================= ============ ============
slice, synthesis to stream file and views 20:43:25     4 min 12 s
top, synthesis to stream file             20:47:40     16 min
slice whole sign-off                      20:47:40     107 min
top whole sign-off                        22:34:56     79 min
``make project-checks``, levels judged    23:54:13     3 min 20 s
========================================= ============ ============

Every stage figure of the layout table above came out again to the tenth of a ps, and
sign-off read the same figures: slice setup +22.2 ps, hold +12.2 ps, drop 0.480% at
81.44 mW, 99.45% of lines and 99.13% of branches, mutants 27 of 30 and 17 of 20 with
the same survivors; top setup +18.4 ps, hold +0.7 ps, drop 1.140% at 669.4 mW, 98.66%
and 97.88%, mutants 29 of 30 and 20 of 20 (survivor 19 again), port skew 30.8 ps. The
layout pictures drawn from this build (``make pictures``) equal the committed ones
pixel for pixel (ImageMagick's ``compare -metric AE``: 0), so those stay. The verdict
lines::

  SIGNOFF PASS l2_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS l2_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS project:flat_timing:func.SS: met      (setup WNS 32.6 ps, hold 18.8 ps)
  PASS project:flat_timing:func.FF: met      (hold 9.6 ps)
  PASS project:flat_timing:shift.SS: met     (setup WNS 132.7 ps)
  PASS project:flat_timing:shift.FF: met     (hold 9.6 ps)
  project checks: 0

``make netlist-sims`` on this build afterwards passed all seven runs (slice March
faults with SDF at SS 99 s and FF 79 s, the top's workload, quarantine and threshold,
and the scan shift of both levels).

Sign-off's lock check found no locked files beside a clone outside the project's own
folder and reports "not applicable"; the clone's copy of them was checked against
the locked files before the run (rsync listed no change), and the runs above, made in
the project's folder, passed it.

The worst drop of the top, looked for in this run's maps (``ir/VDD.voltage.csv``,
``ir/VSS.voltage.csv``), lies at the slices' supply pins of the east half: VSS at
``u_slice5`` 1.140%, ``u_slice6`` 1.133%, VDD at ``u_slice7`` 1.113%, rising from
0.67% at ``u_slice0`` to the east (``make ir-by-instance``). In the top's own cells it
is at most 0.915% (VDD, fill in the row at y 282.7 um on the die's east edge) and
0.913% (VSS, ``clkbuf_3_2_0_clk`` at 415.6, 382.9 um), so the fourth build's hot spot
in the top's cells between ``u_slice4`` and ``u_slice5`` (1.164%) is gone from this
layout.

Before and after
----------------

"Before" is release 1.0 (the fourth build's layouts), "after" this build.

=================================== ==================== ====================
Figure                              Release 1.0          Fifth build
=================================== ==================== ====================
slice cells at synthesis            37,358               37,600
slice setup / hold, sign-off        +7.7 / +12.0 ps      +22.2 / +12.2 ps
slice drop, power                   0.480%, 81.49 mW     0.480%, 81.44 mW
slice coverage, lines / branches    99.44% / 99.13%      99.45% / 99.13%
slice mutants, all / control        27 of 30, 17 of 20   27 of 30, 17 of 20
slice registers spread, SS          44.8 ps              26.3 ps
top cells at synthesis              41,259               41,308
top ECO, setup / hold (flow)        +9.6 / +10.0 ps      +24.8 / +10.0 ps
top setup / hold, sign-off          +18.1 / +8.6 ps      +18.4 / +0.7 ps
top drop, power                     1.164%, 669.4 mW     1.140%, 669.4 mW
top mutants, all / control          26 of 30, 16 of 20   29 of 30, 20 of 20
flat func SS setup / FF hold        +21.2 / +8.6 ps      +32.6 / +9.6 ps
top core-clock registers, SS        55.0 ps              55.5 ps
=================================== ==================== ====================

What was not run or stays open
------------------------------

* The top's hold at FF is +0.7 ps at sign-off on an input port path, where the ECO
  left +10.0 ps: sign-off's extraction puts the capture register's late clock 11.4 ps
  later than the ECO's (above). The ECO's hold margin was not raised.
* The top's mutant draw catches 29
  of 30 and 20 of 20. Survivor 19, ``out_ready`` stuck at 1 in ``take`` of the snoop
  response merge of half 1, only lets the round-robin grant move on while the stage
  below is full. Snoop responses are one beat (no hold), nothing is taken or lost while
  the output waits, and the grant still visits every waiting input, so only the order
  of responses of different slices changes, which the interface leaves free. It is
  argued unobservable and has no test.
* Slice control survivor 90 is argued equivalent to the design, and 95 and 107
  unobservable at two line buffers (above).
* In sign-off's mutant check the extra benches at 4 and 6 line buffers run against the
  slice at its default of 2, so the mutant figures at those counts are not measured.
* A slice built with six line buffers can take up to 1,192 cycles for MARCH under
  install traffic (runs/march_bound.rst), over the 1,000 cycles after the drain.
* DRC is judged on sign-off's sample of windows: 80 of 400 at the slice, 941 of 4,704
  at the top.
