Fourth whole sign-off: the top's clock gates and ECO margins
=============================================================

The build folder of the third build was lost with its machine, so both levels
were built again from synthesis on commit 6f90ef7 and after. The slice's flow
and RTL had not changed, and its stream file came out with the same sha256 as
the third build's (26989b61...), with the same figures at every stage. The top
was built with the clock-gate balancing of ``flow/l2_top/clock.tcl``
(runs/clock_trees.rst, section *The top's clock gates*) and, after the tries
below, a new ECO aim. Flow figures are at four threads.

========= ========= ========= ========== =========== ===============================
Level     Stage     WNS (ps)  Hold (ps)  Router DRC  Notes
========= ========= ========= ========== =========== ===============================
l2_slice  route     +5.8      +8.4       0           as the third build
l2_slice  eco       +5.7      +12.5      0           as the third build
l2_top    cts       -5.1      +9.5                   gates evened out (was -7.5)
l2_top    groute    -0.7      +10.2                  (was +3.0)
l2_top    route     -23.2     +3.3       0           (was -28.1)
l2_top    eco       +9.6      +10.0      0           three rounds, 2,063 cells changed
========= ========= ========= ========== =========== ===============================

The slice took 7 minutes from synthesis to its views, and the top 27 minutes to
its stream file.

Slice whole run
---------------

``make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` on commit
d4933f2, 115 minutes, on a machine that also built the top::

  SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed

A first start, beside the top's make, stopped at once: both makes checked the
slice's ECO key, and one found the other's temporary file gone. Each make now
writes its own (commit 2a6758a).

The mutant draw is the one of the third build. It catches 27 of 30 and 17 of
20, and survivors 5, 10 and 28 are those argued unobservable at two line
buffers in runs/signoff_third.rst. Setup +7.7 ps (func SS), hold +12.0 ps
(func FF), drop 0.465% (VDD) and 0.480% (VSS) at the state macro, 81.49 mW,
coverage 99.44% of lines and 99.13% of branches. The figures equal the
recorded ones, so ``runs/signoff.csv`` did not change.

Classes at the top
------------------

**Parasitics that sign-off could not read.** The first check of the rebuilt top
(``signoff run --only slack,electrical``) stopped on a syntax error in
sign-off's own SPEF, at the first delay buffer of the clock script. The buffers
took the gate's name, whose escaped brackets came out as ``\_`` in their names
(``u_mem_spine\.g_pair\_2\_\.u_pair_gate...``), which the extraction wrote
out and its reader refused::

  ERROR slack        0 of 1 items passed, 195 s
          error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/SS.spef line 90778, syntax error

Fix: the new cells and nets take a plain name (commit 3e05937). The top built
again had the same figures at every stage.

**Setup at the top's ports.** On that build sign-off's slack check passed 48 of
48 with setup at +0.4 ps, on ``cl_req_wdata[207]`` into
``u_req_spine.port_data[239]``, where the ECO had left +5.5 ps. The input delay
counts from a reference register near the mean clock arrival. The ECO picks its
reference as it reads the constraints, before the routed wires are extracted,
and its reference was clocked at 627 ps (SS, late) against sign-off's at
651 ps, 24 ps apart, more than the flow's 10 ps port margin. The path carries
eight hold buffers for the 0 ps minimum input delay. Three ECOs were run on the
same routed database, each checked by sign-off:

=================================== ============== ================= ==================================
ECO                                 ECO's figures  Sign-off setup /  Worst setup path at sign-off
                                                   hold
=================================== ============== ================= ==================================
port margin 10 ps, aim 5 ps         +5.1 / +10.0   +0.4 / +8.6       ``cl_req_wdata[207]`` into
                                                                     ``u_req_spine.port_data[239]``
port margin 25 ps, aim 5 ps         +4.5 / +10.0   +1.4 / +8.6       ``u_slice0/cl_req_ready`` into
                                                                     ``u_req_spine.g_half[0].source[7]``
port margin 25 ps, aim 10 ps,       +9.6 / +10.0   +18.1 / +8.6      ``cl_req_wdata[72]`` into
three rounds                                                         ``u_req_spine.port_data[104]``
=================================== ============== ================= ==================================

The second ECO moved the worst path inside the top, from a slice output into the
request spine, which sign-off read about 3 ps below the ECO. The third aims
10 ps above the stages' 5 ps (commit 1675f2f) and was kept. Sign-off's hold at
FF stayed at +8.6 ps in all three, on a register path of the memory spine
(``g_queue[1].g_beat[0].beat_q[21]`` into ``g_pair[0].wb_beat_q[69]``) that the
ECO holds at its own 10 ps margin. A fix at the cause would re-read the
constraints after the first extraction in the shared ECO script, which would
also rebuild the signed-off slice, so it was left for a later build.

Top whole run
-------------

``make signoff-top SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit 1675f2f, on the
layout whose slack check is the third row above, took 135 minutes, 81 of them in DRC
over 941 windows::

  SIGNOFF PASS l2_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack        48 of 48 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 941 of the die's 4704 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  mutants      2 of 2 items passed

``levels`` reads the slice's report of the run above. The recorded figures changed
where the build changed (setup 0.00863 to 0.018106 ns, power 656.2 to 669.4 mW,
cells at synthesis 33,190 to 41,259 since the last recorded top run), and the
record check compares none at this run.

=============================== ===================== =====================
Top figure                      Third build           Fourth build
=============================== ===================== =====================
setup, func SS                  +0.3 ps               +18.1 ps
hold, func FF                   +9.9 ps               +8.6 ps
flat setup / hold, func SS      +8.4 / +25.4 ps       +21.2 / +22.9 ps
flat hold, func FF              +9.8 ps               +8.6 ps
drop VDD / VSS                  1.09% / 1.12% at      1.164% / 1.140%
                                the slices' pins
power (virus window)            656.2 mW (slices at   669.4 mW (slices at
                                80.1 mW)              81.5 mW)
register spread SS / FF         68.7 / 39.7 ps        55.0 / 30.6 ps
cells routed, own               80,561                84,582
mutants, all and control        not judged (lost)     26 of 30, 16 of 20
coverage, lines and branches    99.3% / 98.6%         98.95% / 98.29%
                                (second run)
=============================== ===================== =====================

The top's mutant draw is new, since the bench changed. Its survivors are 1 (a
constant in the wait queue's release), 10 (a tag double-error bit of way 5),
13 (a snoop queue shift), 19 (a ready of the snoop response merge), and in the
control draw 91 (the March row at the last element), 102 (the March guard on a
state write), 106 (a line buffer's poison reset) and 109 (a half mask of a
line buffer's data). After the release, the bench got checks that catch six of
them on this run's mutated netlist, and 19 and 109 are argued unobservable at
the top's ports (runs/mutants_top_fourth.rst).

The top's VDD drop now peaks in its own cells, at ``rebuffer95778`` at the
north mouth of the channel between ``u_slice4`` and ``u_slice5``, where two
clock buffers, three repeaters and a wire-length buffer meet at a row end
(runs/ir_power_virus.rst). The third build's own cells peaked at 0.90%, and
that layout is gone, so the change was not traced to the clock gates or to the
ECO.

Project checks
--------------

``make project-checks`` on the two ECO databases and netlists of this build:
it passes (exit 0) in about eight minutes, beside the top's whole run::

  scan chains PASS / scan shift PASS / reset of the netlist PASS / reset of the rtl PASS
  SLVT share 20.89% (limit 35%): PASS          (slice; top 20.08%)
  PASS l2_slice SS / PASS l2_slice FF / PASS l2_top SS / PASS l2_top FF   (clock trees)
  PASS SS func / PASS SS shift / PASS FF func / PASS FF shift             (flat timing)
  IR by instance PASS

Run in parts first, on the same files: ``make check-netlist`` (slice: 20 chains of
375 to 380 flops, scan shift 2,565 bits, reset of netlist and RTL, SLVT 20.89%,
utilization 58.58%; top: 192 chains of 79 to 466, scan shift 38,770 bits, reset of
netlist and RTL, SLVT 20.08%, utilization 67.47%), ``make clock-tree`` at SS and FF
on both levels (slice 44.8 / 39.9 ps, top 55.0 / 30.6 ps), ``make flat-timing-all``
(func SS +21.2 / +22.9 ps, shift SS +87.7 ps setup, FF hold +8.6 ps in both modes),
``make ir-by-instance`` and ``make check-bumps``, all passing.
