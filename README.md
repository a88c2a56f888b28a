# Monchiquite-L2

Monchiquite-L2 is the 256 KB second-level cache of a four-core automotive cluster, in
ASAP7 at 1.066 GHz. Eight identical slices (`l2_slice`), interleaved by line address,
each hold 64 sets of 8 ways of 64-byte lines in twelve SRAM macros, with SEC-DED on tags
and data, pseudo-LRU replacement with set locking and way quarantine, line buffers shared
by fills, write-backs and posted writes, and a March C- engine that tests one 8-set range
at a time while the rest of the slice stays in service. The top (`l2_top`) joins the
slices to the cluster, to the LPDDR4X controller and to an AHB-Lite register port, and
holds the test scheduler, the error log and the quarantine table. The slice is hardened
once and placed eight times.

![l2_top after routing, eight slices between the spine bands](runs/l2_top_route_small.png)

## Status

The design is not signed off. Both levels were rebuilt from synthesis and run whole a
second time (runs/signoff_second.rst). The slice ends `SIGNOFF OPEN`: 27 checks pass
and only its streamed-beats goal (999.5 against 1,000) is open. The top ends `SIGNOFF
OPEN`: 28 checks pass, DRC and LVS included, and `levels` is open, because the top was
run with the slice's previous layout, whose own run failed its drop (1.133%); the slice
has since been given denser channel straps (0.465%) and run whole again. A top rebuilt
on that slice misses setup by 1.3 ps on one input-port path (sign-off `--only slack`)
and has not been run whole. Flat timing across the slices meets at SS and FF in both
modes.
Figures below name their run; "second run" is runs/signoff_second.rst.

**RTL freeze.** The RTL was frozen at commit 2e7702b. One change since: commit 9b9c1c0
lets the assertions of the slice and the top's spines start once reset has acted (a
simulation-only flag; synthesis keeps nothing of it), because the top's gate-level
runs from random starts failed on the slice's `go_kept` assertion before the slices
saw reset. An RTL change needs a reason from a report, a review or a failing test, and
the outline is part of the limits: slice 94.716 x 394.200 um (core 37,132 um2), top
837.756 x 554.580 um.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Slice cells | about 26,000 planned (sign-off's cell figure 52,000) | 37,201 at synthesis, off the plan by 43% with `LINE_BUFFERS` at 2 (45,544 at 4); 51,628 placed, without fill | second run, denser straps |
| Top cells, own logic | about 16,000 planned (sign-off's cell figure 32,000) | 33,190 at synthesis, about twice the plan; 71,858 placed | second run |
| Setup and hold, slice, sign-off | no negative slack, every mode and corner | setup +23.8 ps, hold +12.0 ps (36 of 36 items) | second run, denser straps |
| Setup and hold, top, sign-off | no negative slack | setup +8.6 ps, hold +7.3 ps (48 of 48 items, shift-mode removal included) | second run |
| Flat timing across the slices | no negative slack | met in both modes at SS and FF: func SS setup +13.1 ps, func FF hold +1.3 ps (the top's own `mem_wb_data` outputs; +7.3 ps in the top's run); shift SS setup +55.3 ps, hold +18.8 ps | second run |
| Hit latency at the slice ports | at most 8 cycles | 7, 8 during a March range | slice bench, all runs |
| Streaming read hits | at least 1,000 beats per 1,000 cycles | 1,000; 999.5 while a range is under test: **missed** (slice goal open) | slice bench `hits`, `march`; top bench `stream` |
| One range tested after its drain | at most 1,000 cycles | at most 685 (slice), 861 (top) | slice bench `march`; top bench `schedule` |
| Posted writes | one request per cycle | 1,000 per 1,000 cycles for bursts to one line | slice bench `writes` |
| SLVT share | at most 35% | slice 20.6%, top 14.6% (routed) | `make check-slvt` |
| Utilization | slice about 53% | slice 58.2% (cells and macros over the core); top 67.1% with the slices | second run |
| Static IR drop, power virus | 1.0% slice, 1.4% top | slice VDD 0.465%, VSS 0.480% at 80.1 mW (1.133% before the denser straps); top VDD 1.093%, VSS 1.120% at 656.2 mW, 0.66% to 1.12% at the slices' pins | second run; `make ir-by-instance` |
| Scan | chains of at most 500, one domain each | slice 20 chains of 365 to 380; top 192 chains of 79 to 413; shift passes through all | `make check-chains`, `check-scan-shift` |
| Four-state reset | no control output unknown | none at either level, RTL and netlist | `make check-reset` |
| Clock trees (SS) | ports within 30 ps of the mean | slice registers 297 to 330 ps (spread 32.8 ps), port skew 17.5 ps; top registers 559 to 617 ps, slice clock pins 264 to 281 ps, port skew 26.9 ps | `make clock-tree`; second run |
| Equivalence of the placed slice with the RTL | proved | EQUIVALENT | `make ci-flow` |
| Protocol models | pass in under 5 minutes | line protocol 7.2 M states in 203 s; slice pipeline 5.4 M states in 273 to 287 s (2 threads) | `make model` |
| Coverage | 90% of lines and branches | slice 99.4% and 99.3%, top 99.3% and 98.6% | second run, in CI |
| Mutants caught | 85% of all, 70% in control | slice 28 of 30 and 15 of 20; top 27 of 30 and 14 of 20 | second run |

Every miss stands in signoff/pending with its figure. What runs in CI is `make ci`
(below).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: function, memories, pipeline, floorplan, clocks, power, budgets |
| doc/interface.rst | every port and register of both levels, and the outcome where requests meet |
| doc/design_review.rst | the faults found in the plan, their fixes and the tests that cover them |
| doc/budgets.rst | port budgets of the slice, derived from the top's floorplan |
| runs/ | a record of each run that decided something, with pictures and the run table |
| tools/README.rst | the tools, their versions and which one runs each step |

## Building and testing

The project needs the installed `signoff` command, the synthesis, layout, simulation and
equivalence tools named in tools/README.rst, OpenROAD for pictures and the floorplan
check, KLayout's Python module (`$PYTHON_EXE`) for the GDS merge, Verilator, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Rumur (a Debian package) runs the
protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice flow through placement with its checks and equivalence, the floorplan and scan check, `signoff run --early` at both levels (the top's needs the routed slice's timing views), and the tests of the project's own scripts (`check-scripts`, `check-ir-script`) |
| `make signoff` | rebuilds both levels to GDS from a clean checkout, runs the whole `signoff run` at the slice and then the top, and the project's own checks (`project-checks`); fails if any verdict is FAIL |
| `make views` | the hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, and the power-virus activity (VCD and SAIF) |
| `make project-checks` | chain lengths, scan shift, four-state reset, SLVT share and utilization of both routed netlists; clock-tree insertion and skew per level and corner; flat timing at SS and FF in both modes; the drop at each slice instance; the bump file |
| `make check-scripts`, `check-timing-scripts`, `check-ir-script` | each project check fed bad inputs that it must fail on |
| `make model` | the two Murphi models (outside CI) |
| `make all` | synthesis to placement of `l2_slice`, its views, then `l2_top` to placement |
| `make pictures` | layout pictures into runs/ |

`build/` holds every result and is not committed. Only `SIGNOFF PASS` from `signoff run`
counts as signed off; what is not met yet stands in signoff/pending with its figure.
