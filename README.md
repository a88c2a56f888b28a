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

The design is not signed off. Both levels have been taken through clock tree, routing
and GDS (milestone 2). The slice's whole `signoff run` finished on its first routed
layout; the top's gave a verdict in 26 of its checks before the session that ran it
ended, with DRC, levels, goals and record left unjudged. Flat timing across the slices
misses by 339.8 ps at SS, because the top was built against slice timing views written
without wires (fixed in the flow, not yet rebuilt).
Figures below come from the runs named, on the RTL frozen at commit 2e7702b, unless a
row says otherwise. runs/signoff_first.rst gives both whole runs and what failed.

**RTL freeze.** The RTL is frozen at commit 2e7702b (the memory spine's write-backs
chained through a register for each pair of slices). From here an RTL change needs a
reason from a report, a review or a failing test, and the outline joins the limits:
slice 94.716 x 394.200 um (core 37,132 um2), top 837.756 x 554.580 um.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Slice cells | about 26,000 planned (sign-off's cell figure 52,000) | 37,201 at synthesis, off the plan by 43%; 50,352 placed and routed, without fill or taps | runs/l2_slice_size.rst, runs/signoff_first.rst |
| Top cells, own logic | about 16,000 planned (sign-off's cell figure 32,000) | 33,101 at synthesis after the write-back chain (30,794 before), about twice the plan; sign-off's size check passes; 75,949 routed | runs/l2_top_first_route.rst |
| Setup and hold, slice, sign-off | no negative slack, every mode and corner | setup +29.3 ps, hold +10.4 ps (36 of 36 items) | runs/signoff_first.rst |
| Setup and hold, top, sign-off | no negative slack | 45 of 48 items pass; in shift mode the reset pin misses removal at the core reset synchronizer by 85 ps (SS), 66 ps (TT) and 55 ps (FF): **missed**. Timed with the slice views of commit 016b87b, which carry no wires (see flat timing) | runs/signoff_first.rst |
| Flat timing across the slices | no negative slack | SS func setup -355.3 ps on 1,413 endpoints (slice response queue to the top's response spine); FF hold -16.9 ps on output ports: **missed** | runs/signoff_first.rst |
| Hit latency at the slice ports | at most 8 cycles | 7, 8 during a March range | slice bench, all runs |
| Streaming read hits | at least 1,000 beats per 1,000 cycles | 1,000; 999.5 while a range is under test: **missed** | slice bench `hits`, `march`; top bench `stream` |
| One range tested after its drain | at most 1,000 cycles | at most 685 (slice), 861 (top) | slice bench `march`; top bench `schedule` |
| Posted writes | one request per cycle | 1,000 per 1,000 cycles for bursts to one line | slice bench `writes` |
| SLVT share | at most 35% | slice 17.2%, top 7.1% (routed) | `make check-slvt` |
| Utilization | slice about 53% | slice 58.1% (cells and macros over the core); top 76.9% with the slices | `make check-utilization` |
| Static IR drop, power virus | 1.0% slice, 1.4% top | slice 0.82% at 80.1 mW; top VDD 1.51% in its own cells and 1.67% to 2.21% at the slices' pins, to which the slice's own 0.82% adds: **missed** (VSS not finished) | runs/signoff_first.rst |
| Scan | chains of at most 500, one domain each | slice 20 chains of 365 to 380; top 192 chains of 79 to 413; shift passes through all | `make check-chains`, `check-scan-shift` |
| Four-state reset | no control output unknown | none at either level, RTL and netlist | `make check-reset` |
| Clock trees (SS) | ports within 30 ps of the mean | slice registers 278 to 320 ps (spread 41.3 ps); top registers 501 to 554 ps, slice clock pins 321 to 336 ps | `make clock-tree` |
| Equivalence of the placed slice with the RTL | proved | EQUIVALENT | `make ci-flow` |
| Protocol models | pass in under 5 minutes | line protocol 7.2 M states in 203 s; slice pipeline 5.4 M states in 273 to 287 s (2 threads) | `make model` |
| Coverage | 90% of lines and branches | slice 99.4% and 99.3%, top 99.3% and 98.6% | sign-off `coverage`, in CI |
| Mutants caught | 85% of all, 70% in control | slice 27 of 30 and 15 of 20; top 27 of 30 and 14 of 20 | sign-off `mutants` |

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
