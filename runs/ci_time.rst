CI time
=======

``make ci`` now runs the two levels side by side in one make at four jobs: each
level's RTL checks in sign-off (lock, design, bench, coverage) at five jobs, the
slice's flow through placement with its equivalence and floorplan checks, the early
checks of both levels and the script tests. The mutant check is no longer part of CI.
It took most of the earlier 42 to 55 minutes, and every whole run of ``make signoff``
judges it.

We ran ``.ci/run`` on a clean clone of commit efe50a4 with ``HOME`` unset. It passed
(exit 0) in 54 min 54 s wall. The machine was not idle: the slice's whole sign-off
run (8 jobs) and the top's layout (4 threads) ran beside it for the whole time.

============================================ ============ ==================================
Part                                         Ended after  Verdict
============================================ ============ ==================================
slice synthesis, placement, floorplan check  1 min 34 s   pass
equivalence of the placed slice              2 min 7 s    EQUIVALENT (exit 0)
``--early`` on the placed slice              5 min 43 s   PARTIAL, 5 passed
``l2_top`` lock, design, bench, coverage     6 min 56 s   PARTIAL, 4 passed (bench 267 s)
slice route and ECO, views, top synthesis,   10 min 45 s  PARTIAL, 4 passed
``--early`` on the top's netlist
``l2_slice`` lock, design, bench, coverage   54 min 56 s  PARTIAL, 4 passed (bench 3,213 s)
============================================ ============ ==================================

Everything but the slice's bench and coverage was done after 11 minutes. Those two
build the slice bench in Verilator, whose generated C++ is about 16 MB, once for the
bench, once with coverage and once for each of the extra benches at four and six line
buffers, and on the loaded machine each build took most of an hour. So CI is still
above its 20-minute aim, by the slice bench's build alone. Not tried yet: building the
bench once at a lower C++ optimization level, or running the extra benches only in the
whole sign-off run.

A clean clone of commit 3336353 (after release 1.0), run by ``.ci/run`` with an empty
``HOME``, passed in 54 min 54 s on a machine that was otherwise idle after the first
few minutes. The slice's ``bench`` check took 3,199 s and ``coverage`` ended at
3,286 s, against 365 s and 1,307 s for the top's. So the slice bench's builds are the
CI time even on an idle machine, and the 20-minute aim is still missed by them alone.

A clean clone of commit 8079b13 (after the fifth build), run by ``make ci`` with an
empty ``HOME`` on a replaced machine, passed (exit 0) in 39 min 46 s wall, beside the
first 40 minutes of a ``make signoff`` on another clone (runs/signoff_fifth.rst). The
top's bench and coverage ended after 232 s, both ``--early`` runs within 5 minutes, and
the slice's bench at 2,322 s and coverage at 2,384 s, so the slice bench's builds are
still the CI time. ``.ci/run`` itself, with its package install, is run on landing.
