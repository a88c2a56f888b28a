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
Survivor 90 (``s2.tag_we`` stuck at 0 in the logic of ``fix_set``) was not analysed.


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
left +10.0 ps. Why sign-off reads this port path 9 ps tighter was not looked into.
``make judge-levels`` then passed both levels.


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
  left +10.0 ps; the cause was not looked into.
* The top's mutant draw catches 29
  of 30 and 20 of 20. Survivor 19, ``out_ready`` stuck at 1 in ``take`` of the snoop
  response merge of half 1, only lets the round-robin grant move on while the stage
  below is full. Snoop responses are one beat (no hold), nothing is taken or lost while
  the output waits, and the grant still visits every waiting input, so only the order
  of responses of different slices changes, which the interface leaves free. It is
  argued unobservable and has no test.
* Slice control survivor 90 was not analysed, and 95 and 107 are argued unobservable
  at two line buffers (above).
* In sign-off's mutant check the extra benches at 4 and 6 line buffers run against the
  slice at its default of 2, so the mutant figures at those counts are not measured.
* A slice built with six line buffers can take up to 1,192 cycles for MARCH under
  install traffic (runs/march_bound.rst), over the 1,000 cycles after the drain.
* DRC is judged on sign-off's sample of windows: 80 of 400 at the slice, 941 of 4,704
  at the top.
