Release 1.0
===========

Release 1.0 is commit ef0a37a. It was built from a new clone of that commit with an
empty build folder, and both levels were judged with sign-off's release bars, so one
run at each level stands for both the whole sign-off and the release check. Both runs
end ``SIGNOFF PASS``, and the project's own checks pass on the same build.

Commands
--------

::

  git clone <repository> release && cd release        # at commit ef0a37a
  ln -s /var/cache/monchiquite/release_build build    # an empty folder
  rsync -rl --exclude pending <locked files>/ .       # changed no file
  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12

The layout tools ran at their default of four threads (``THREADS``), as every earlier
build, and sign-off at twelve jobs. ``make signoff`` builds the slice to its views,
then runs the slice's whole sign-off while it builds the top, then runs the top's whole
sign-off and ``make project-checks``.

The first start used ``SIGNOFF_FLAGS="--release --record"``. Sign-off refuses that
pair at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so the slice's run ended after no check, while the slice's
layout and the top's up to its clock tree were built. That make was stopped during the
top's global route, and the command above was started on the same checkout and build
folder 17 minutes after the first. It found the slice and the top's first five stages up
to date by their keys and built the rest. The release bars compare each run's figures
with runs/signoff.csv, which both levels' fourth whole runs recorded.

Times
-----

========================================= ============ ============
Step                                      Started      Took
========================================= ============ ============
slice, synthesis to stream file and views 18:16:47     9 min 32 s
top, synthesis to clock tree              18:26:19     6 min 28 s
top, global route to stream file          18:34:00     23 min 25 s
slice whole sign-off (``--release``)      18:34:00     91 min
top whole sign-off (``--release``)        20:05:21     142 min
``make project-checks``                   22:28:10     8 min 16 s
========================================= ============ ============

All times are UTC on 21 December 2026, on a machine of 15 cores that also ran a
rebuild of the slice with other channel straps (runs/ir_power_virus.rst) and the
top bench's builds for its mutant survivors during the slice's run, and sign-off's
bench, coverage and gate-level checks of that bench (``--only``, three jobs) during the
first 24 minutes of the top's DRC.

Layouts
-------

The layouts are the fourth build's, file for file, so every figure of
runs/signoff_fourth.rst and runs/ir_power_virus.rst holds for the release:

========================= ==================================== ====================
File                      sha256                               As the fourth build
========================= ==================================== ====================
``l2_slice/final.gds``    26989b61e80ac64818786b3222688d84...  yes
``l2_top/eco.def``        1f880271af11ed4f034218957aceb1e2...  yes
``l2_top/final.gds``      cfe55b36dcd86eb1f16d...              yes
========================= ==================================== ====================

Verdicts
--------

The slice's run (``build/signoff.l2_slice.log``)::

  signoff 1.6d: l2_slice (block, asap7)
  PASS  slack        36 of 36 items passed, 706 s
  PASS  coverage     5 of 5 items passed, 3553 s
  PASS  drc          3 of 3 items passed, 4315 s
  PASS  mutants      2 of 2 items passed, 4437 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed, 5462 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS l2_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run (``build/signoff.l2_top.log``)::

  signoff 1.6d: l2_top (block, asap7)
  PASS  bench        16 of 16 items passed, 365 s
  PASS  coverage     3 of 3 items passed, 1307 s
  PASS  slack        48 of 48 items passed, 1641 s
  PASS  mutants      2 of 2 items passed, 1881 s
  PASS  lvs          7 of 7 items passed, 2720 s
  PASS  ir           2 of 2 items passed, 4486 s
          ir drop/VDD pass 1.1637 % (at most 1.4), 8.15 mV at rebuffer95778 (520.074, 474.93)
          ir drop/VSS pass 1.1399 % (at most 1.4), 7.98 mV at u_slice5 (575.833, 223.629)
  PASS  drc          3 of 3 items passed, 8542 s
          note: the deck ran on 941 of the die's 4704 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
          l2_slice pass build/signoff/l2_slice/report.json says PASS
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS l2_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +18.1 ps (func SS, ``cl_req_wdata[72]`` into ``u_req_spine.port_data[104]``),
hold +8.6 ps (func FF), power 669.4 mW, mutants 26 of 30 and 16 of 20 on the fourth
build's draw, coverage 98.95% of lines and 98.29% of branches. The top has no extra
bench, so the release counts what the whole runs counted.

``make project-checks``, lines of the make's log, with the level added in parentheses
where a line does not name it::

  scan chains PASS                          (l2_slice: 20 chains; l2_top: 192)
  scan shift: 20 chains, 508 cycles, 2565 bits compared, 0 chains failing
  scan shift: 192 chains, 594 cycles, 38770 bits compared, 0 chains failing
  reset of the netlist PASS                            (each level)
  reset of the rtl PASS                                (each level)
  SLVT share 20.89% (limit 35%): PASS                  (l2_slice)
  SLVT share 20.08% (limit 35%): PASS                  (l2_top)
  clk      registers               7595     296.0     311.2     340.8      44.8   (l2_slice SS)
  clk      registers              14443     572.4     600.4     627.4      55.0   (l2_top SS)
  PASS SS func     setup: WNS 21.2 ps, hold: worst slack 22.9 ps   (flat)
  PASS FF func     setup: WNS 246.2 ps, hold: worst slack 8.6 ps
  VSS    u_slice5       7.98 mV   1.140%
  IR by instance PASS
  project checks: 0

The report of each run says ``"release": true``. At a release the extra benches of the
slice (races and writes at four and six line buffers) do not count for coverage and
mutants, and the slice's own bench alone gives 99.44% of lines, 99.13% of branches and
27 of 30 and 17 of 20 mutants. signoff/pending is empty, as a release needs.

The whole make took 4 h 2 min from its second start (``/usr/bin/time``: exit status 0,
808% of a core on average, 24 GB at most).

Pictures
--------

The route pictures were drawn again from the release build with ``make
runs/l2_slice_route.png runs/l2_top_route.png``. Both equal the committed pictures of the
fourth build pixel for pixel (ImageMagick's ``compare -metric AE``: 0), so those stay.

.. image:: l2_top_route.png
   :alt: l2_top of release 1.0 after routing

.. image:: l2_slice_route.png
   :alt: l2_slice of release 1.0 after routing

What the release does not cover
-------------------------------

* The release is commit ef0a37a. Later commits add records, the read-path script and
  the top bench's checks for its mutant survivors (runs/mutants_top_fourth.rst), which
  sign-off has judged only with ``--only bench,coverage,gatesim``. No later commit
  changes an input of either layout.
* DRC is judged on sign-off's sample of windows (80 of 400 at the slice, 941 of 4,704
  at the top).
* The top's hold at FF is +8.6 ps, below the flow's own 10 ps aim, and the open items
  of the README stand as listed there.
* The hand-off views (``make views``) and the netlist simulations (``make
  netlist-sims``) were not run again on the release build. They were made on the fourth
  build, whose layouts the release repeats file for file.
