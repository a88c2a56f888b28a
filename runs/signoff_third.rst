Third whole sign-off: the milestone's RTL, designed slice tree and ECO stage
===========================================================================

Both levels were rebuilt from synthesis on the RTL of the third milestone: the slice in
unit modules (proved equal to the single module, runs/l2_slice_split.rst), the March
start phase (finding 26), the install's quarantine recheck and the LRU repair with
lost-event counts (findings 25 and 27), and the request spine with four entries a half.
The flow gained the designed slice clock tree (runs/clock_trees.rst), the ECO stage in
place of the router's own routed repair (runs/eco_stage.rst), a port margin of its own,
and a split of long nets in the top's ECO. The slice was run whole on commit 494a4dd
with ``--record``.

Flow
----

Figures of the flow (make, 4 threads). The flow's port paths carry its own 10 ps
margin, so its setup figures are up to 10 ps below what sign-off reads on a port path.

========= ========= ========= ========== =========== ===============================
Level     Stage     WNS (ps)  Hold (ps)  Router DRC  Notes
========= ========= ========= ========== =========== ===============================
l2_slice  place     +31.7     +18.6
l2_slice  cts       +33.6     +10.0                  designed tree
l2_slice  groute    +7.8      +10.0
l2_slice  route     +5.8      +8.4       0
l2_slice  eco       +5.7      +12.5      0           one round, 822 cells changed
l2_top    place     -52.1     +8.4
l2_top    cts       -7.5      +9.9
l2_top    groute    +3.0      +10.1
l2_top    route     -28.1     +5.8       0           no routed repair any more
l2_top    eco       +5.0      +10.2      0           two rounds, long nets split
========= ========= ========= ========== =========== ===============================

The slice took 8 min 32 s from synthesis to the ECO, and the top 33 min 36 s on a
loaded machine.

Classes
-------

**Setup on port paths (slice).** A build of the new RTL with the ECO stage read
``scan_in[16]`` into the March checker's first chain flop at -0.7 ps in sign-off, where
the router read +5.7 ps; the top's ``cl_req_addr[8]`` had read 1.3 ps short the same
way. Sign-off's mean clock arrival, which every port budget counts from, sits a few ps
off the flow's. Fix: the constraints add ``flow_port_margin`` to every port's maximum
delay, and the flow sets it to 10 ps (commit 1b9811c). Sign-off reads none.

**Setup at the top's cluster inputs.** The 1.3 ps miss at ``cl_req_addr[8]`` into
``free_count[1]`` came from the RTL: the free counts were decoded and decremented in the
cycle the request arrived, behind six hold buffers for the 0 ps minimum input delay.
Fix: the request spine registers every cluster input before the credit logic (commit
2485c45).

**Slew (top).** With the ECO in place of the routed repair, sign-off's electrical check
failed on one pin: 352 ps at ``load_slew71838/A`` (limit 320 ps), the end of a 160 um
M5 net between two BUFx4 repeaters, where the flow's extraction gave 143 ps
(``report_slews``). Fix: the top's ECO counts signal nets whose pins span more than
120 um as over a limit and repairs with a 120 um wire length (commit 424f7e7). Two
rounds took the routed top from -28.1/+5.8 ps to +5.0/+10.2 ps; 641 long nets before,
129 after (nets that repair may not buffer).

=============================== ===================== =====================
Top, sign-off ``--only``        first ECO             ECO with long nets
=============================== ===================== =====================
slack                           48 of 48              48 of 48
electrical                      11 of 13 (352 ps)     13 of 13
=============================== ===================== =====================

(The slack check of both runs also failed one item, a pending row under which nothing
failed any more: the row was removed.)

**Stream files.** The GDS merge wrote time stamps, so one layout streamed twice gave
two files (sha256 738a9f2a... and deb5d690... from one DEF). It now writes none
(commit d143824), and two runs give the same bytes (26989b61...).
The slice's whole run below read a stream file written with time stamps, before that
change.

Slice whole run
---------------

``make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on commit 494a4dd took
156 min 53 s, most of it in Verilator builds of the slice bench (the bench, coverage,
the extra benches at four and six buffers, mutants and gate-level runs), on a machine
that also ran CI and the top's layout::

  SIGNOFF FAIL l2_slice (not signed off): 26 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  FAIL  mutants      1 of 2 items passed, 9167 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  FAIL  goals        3 of 4 items passed, 0 s
          fail pending/bench_min_hit_beats_per_kcycle: nothing fails under the pending row l2_slice:goals:bench_min_hit_beats_per_kcycle: remove the row
  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 80 of the die's 400 windows; --seed draws others

The goals check failed on the pending row of the streamed beats alone: the run read
the pending list before the row was removed (commit efe50a4), and the goal itself
passes at 1,000. The mutant check drew a new sample, since the RTL is now in units,
and seven of its 30 mutants survived (3, 5, 7, 10, 19, 28, 29: a March start
condition, a wait-queue push on a snoop, one pair of a tag-match tree, the read
credit, and two lost resets). The control set passed, 17 of 20. The bench then gained tests for them (commit 5e9a679): run
against sign-off's own mutated netlist of this run (Verilator -O0), they catch 3, 7,
19 and 29, which would make 27 of 30. Survivors 5, 10 and 28 are argued unobservable at
two line buffers (an early release from the wait queue that only costs slots, a read
request of the reserved buffer, which never fetches, and the reset of an owner ID that
every claim writes first). Sign-off has not judged the new bench yet: the slice must be
run whole again.

=============================== =================== ===================
Slice figure                    Second run          Third build
=============================== =================== ===================
setup, func SS                  +23.8 ps            +7.7 ps
hold, func FF                   +12.0 ps            +12.0 ps
drop, worst rail                0.480%              0.480%
power (virus window)            80.1 mW             81.5 mW
clock skew / port skew          not recorded        41.2 ps / 28.1 ps
synthesized cells (sign-off)    37,201              37,358
coverage, lines and branches    99.4% / 99.3%       99.4% / 99.1%
mutants, all and control        28 of 30, 15 of 20  23 of 30, 17 of 20
DRC, LVS                        pass                pass
=============================== =================== ===================

Top whole run
-------------

Started on commit aeb9148 after the slice's run, with the slice's stream file written
again without time stamps (sha256 26989b61...). Its ``levels`` item is pending on the
slice's mutant miss. At 07:25 the run had judged 28 checks with none failed: 25
passed (among them slack 48 of 48, electrical, power, grid, LVS, the drop, mutants,
gate-level runs, coverage, bench, equivalence, clocks and the constraint checks) and
three were not applicable. DRC had done 163 of its 941 windows in 30 minutes, with four
windows at a time, so it would end after this session, and levels, goals, routing and
record come after it. The run is lost when the session ends and has to be repeated.

Project checks on the same slice
--------------------------------

``make check-netlist`` on the slice's ECO netlist: 20 chains of 375 to 380 flops, one
clock domain, scan shift through every chain (2,565 bits, 0 chains failing), the
four-state reset of the netlist and the RTL (no control output unknown), SLVT 20.89%
(limit 35%), utilization 58.58% (cells with taps and macros over the core). All pass.

``make clock-tree`` on the slice's ECO database with its own parasitics passes at
both corners: registers 296.0 to 340.8 ps at SS (44.8 ps against the project's 60 ps),
194.0 to 233.9 ps at FF (39.9 ps), and the SRAM clock pins 257.8 to 281.5 ps at SS,
about 40 ps ahead of the registers' mean of 311.2 ps, as the designed tree intends.
A first run had read the SPEF of the previous session's netlist, since the flow had not
written this build's yet, and reported registers from 232.5 to 377.3 ps; the timer only
warned about the nets that SPEF missed. The clock-tree script now stops on parasitics
older than the design it times (seen to fail on such a copy, exit 2).


Project checks on the top
-------------------------

``make check-netlist`` on the top's ECO netlist with the slice's: 192 chains of 79 to
466 flops (191 of ``clk``, one of ``hclk``), scan shift through every chain (38,770 bits,
0 chains failing), the four-state reset of netlist and RTL, SLVT 17.42%, utilization
67.38% with the slices. All pass.

``make clock-tree`` with the top's own parasitics passes at FF (registers 357.8 to
397.4 ps, 39.7 ps) and fails at SS: registers 568.5 to 637.2 ps, a spread of 68.7 ps
against the project's 60 ps (the second run had 559 to 617 ps). The slice clock pins sit
at 277.7 to 293.7 ps, about 315 ps ahead of the top's registers, for the slice's own
insertion. The top keeps the builder's tree, now with level balancing and obstruction
awareness, and that tree is open. Flat timing across the slices and the drop at each
slice instance read the top's whole run, which had not ended when this was written.

Flat timing of the two levels together (``make flat-timing-all``, on the netlists and
parasitics of both whole runs) meets in both modes at both corners:

======= ====== ============ ==========
Mode    Corner Setup WNS    Hold WNS
======= ====== ============ ==========
func    SS     +8.4 ps      +25.4 ps
shift   SS     +61.1 ps     +25.4 ps
func    FF     +238.4 ps    +9.8 ps
shift   FF     +493.3 ps    +9.8 ps
======= ====== ============ ==========

The top's worst setup path in sign-off, ``cl_snp_req_addr[17]`` into the snoop
spine's port register (+0.3 ps at SS), carries nine hold buffers (about 370 ps at SS).
Timed the way sign-off times it (its netlist, parasitics and constraints, our own
session), the same path has +107.8 ps of hold at FF and +219.6 ps at SS, so the flow's
hold repair added about two buffers more than sign-off needs there. The flow times its
ports against a mean clock arrival found in a session with both corners loaded, and
sign-off finds it one corner at a time; that is the likely cause of the difference, and
the next step is to compare the two reference pins and let the ECO give back hold
buffers on port paths whose hold is far over its margin.

Drop at each slice instance of the top (``make ir-by-instance``, from the top's whole
run): VDD 0.66% to 1.09% and VSS 0.70% to 1.12% at the slices' pins (the worst at
``u_slice5`` to ``u_slice7``), and 0.90% / 0.91% in the top's own cells, against 1.4%;
the slice's own 0.48% comes on top of it, which stays under the 2.4% shared. The top's
``ir`` check passes.

Slice whole run on the new bench
--------------------------------

``make signoff-slice SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on commit 301eaf5 (the
same layout, the bench of commit 5e9a679), 110 minutes::

  SIGNOFF PASS l2_slice

Mutants 27 of 30 (90.0%) and the control set passed; every other check as in the run
above. The top has still to be run whole on this slice.
