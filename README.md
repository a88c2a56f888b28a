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

Five faults of the RTL were mended after release 1.0 (posted-write bursts that stopped
being accepted back to back, a read that could allocate its line ahead of an older
snoop, a read of `ERR_EVENT` that lost an event, and the AHB crossing under a core or
AHB reset alone), and both levels were laid out again from synthesis: the fifth build
(runs/signoff_fifth.rst). `make signoff` now fails unless each level ends `SIGNOFF PASS`,
or `SIGNOFF OPEN` with its misses in signoff/pending, and flat timing passes or is
pending with its figures. A clean clone of commit 8079b13 on an empty build folder
passed `make signoff` in one run of 3 h 14 min: the slice's whole run ends
`SIGNOFF PASS` (28 checks passed), the top's `SIGNOFF PASS` (29 checks passed), and
`make project-checks` passes (flat timing met in both modes at SS and FF). It gave the
layouts and figures of the fifth build's earlier whole runs, made in parts (slice on
commit 44b4f3a, top on 02f7d0e). All rows below come from the fifth build unless they
name another run.

Release 1.0 is commit ef0a37a (tag `release-1.0`): a clean clone's `make signoff
SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` at both levels with the release bars and
`make project-checks` passed (runs/release_1.0.rst). The fifth build is not a release.

The top's clock gates are evened out against the mean arrival of the registers of
their own clock. The top's ECO aims at 10 ps of setup with 25 ps of port margin, since
sign-off's port reference register is clocked 24 ps later than the ECO's, and keeps a
round when it brings the slack furthest under its margin closer. Figures below name
their run: "fifth build" is runs/signoff_fifth.rst, "fourth build" the layouts of
release 1.0 (runs/signoff_fourth.rst).

**RTL freeze.** The RTL was frozen at commit 2e7702b. Changes since, each with its
reason in its commit:

| Commit | Change | Reason |
|---|---|---|
| 9b9c1c0 | assertions of the slice and the top's spines start once reset has acted (simulation only) | the top's gate-level runs from random starts failed on `go_kept` before the slices saw reset |
| 0e81baf | the slice in unit modules, no change of function | review finding 1; proved equal to the single module (runs/l2_slice_split.rst) |
| 2485c45 | request and snoop spines with four entries a half, cluster inputs registered before the credit logic | review finding 5 (one posted write every two cycles into a half) and the top's 1.3 ps miss at `cl_req_addr[8]` |
| 2b33c46 | March slots start in the phase that a read stream leaves free | design review finding 26 (999.5 beats per 1,000 cycles) |
| 6845948 | install rechecks the quarantine mask; LRU tree repaired at its parity event; lost events counted in DROPPED | design review findings 25 and 27 |
| b1e464c | the slice's `LINE_BUFFERS` default taken from a define | review finding 7 (bench runs at 4 and 6 buffers); the netlist is unchanged |
| f90d615 | posted writes merge into their line's buffer without a free one; a read marked behind an older snoop of its line waits for it | a burst of posted writes stopped being accepted back to back once one had waited (400 mixed requests in 3,127 cycles), and a read could allocate its line ahead of an older snoop |
| 848b9eb | `ERR_EVENT` pops on its capture edge; the AHB crossing's handshake flops take their resets asynchronously, and the register file serves again only after the AHB side has seen a core reset | a read of `ERR_EVENT` lost an event entering as it was taken; a core reset alone could hang the AHB port or run a write answered ERROR; an AHB reset alone could turn a write into one of another register |

An RTL change needs a reason from a report, a review or a failing test, and the outline
is part of the limits: slice 94.716 x 394.200 um (core 37,132 um2), top 837.756 x
554.580 um.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Slice cells | about 26,000 first planned (sign-off's cell figure 52,000) | 37,600 at synthesis with `LINE_BUFFERS` at 2, off the first plan by 45% (plan now 37,400, table by unit in the plan); 52,513 placed, without taps and fill | fifth build |
| Top cells, own logic | about 16,000 first planned (sign-off's cell figure 32,000) | 41,300 at synthesis (four-entry spines), 2.6 times the first plan; 83,446 placed, 341,890 cells in all with the slices routed | fifth build |
| Setup and hold, slice, sign-off | no negative slack, every mode and corner | setup +22.2 ps (func SS), hold +12.2 ps (func FF), 36 of 36 items | slice whole run, fifth build |
| Setup and hold, top, sign-off | no negative slack | setup +18.4 ps (func SS), hold +0.7 ps (input `mem_fill_data[88]` into the memory spine) (func FF), 48 of 48 items | top whole run, fifth build |
| Flat timing across the slices | no negative slack | met in both modes at SS and FF: func SS setup +32.6 ps, hold +18.8 ps; func FF hold +9.6 ps; shift SS setup +132.7 ps | fifth build (`make flat-timing-all`) |
| Hit latency at the slice ports | at most 8 cycles | 7, 8 during a March range | slice bench, all runs |
| Streaming read hits | at least 1,000 beats per 1,000 cycles | 1,000, also while a range is under test (slice `march`: 2,000 beats in 2,000 cycles; top `stream`: seven phases of a March start) | slice and top benches |
| One range tested after its drain | at most 1,000 cycles | bound 764 cycles for MARCH with two line buffers (runs/march_bound.rst); measured at most 685 (slice), 882 (top, an upper bound that includes lock and drain) | slice bench `march` in the slice whole run, fifth build; top bench `schedule` on the fifth build's RTL |
| Posted writes | one request per cycle | 1,000 per 1,000 cycles with a strobe set in every write: bursts to one line of a slice, to one slice through the top and to the four slices of one half; after a write has waited, the burst goes on at one a cycle (48 partial writes to three lines in 80 cycles, 16 whole-line writes to eight absent lines in 41 with none fetched, 400 writes and hits alternating over two slices in 400) | slice bench `writes`; top bench `stream`, fifth build's RTL |
| SLVT share | at most 35% | slice 20.28%, top 20.33% (routed) | `make check-slvt`, fifth build |
| Utilization | slice 53% at the start | slice 58.79% routed; the macro columns and the SRAM channel set the outline (37,337 um2, goal at most 38,740); top 67.47% routed with the slices | fifth build |
| Static IR drop, power virus | 1.0% slice, 1.4% top | slice 0.480% at 81.4 mW; top 1.140% (worst rail) at 669.4 mW (own cells and slice pins), 0.67% to 1.14% at the slices' pins; with the slice's own drop the worst slice sees 1.62% against 3% | slice and top whole runs, fifth build; `make ir-by-instance` |
| Scan | chains of at most 500, one domain each | slice 20 chains of 364 to 381; top 192 chains of 86 to 466; shift passes through all | `make check-chains`, `check-scan-shift`, fifth build |
| Four-state reset | no control output unknown | none at either level, RTL and netlist | `make check-reset`, fifth build |
| Clock trees (SS) | ports within 30 ps of the mean; registers within 60 ps (project) | slice registers 336.5 to 362.8 ps (26.3 ps), SRAM clock pins 293.5 to 326.3 ps, port skew 18.0 ps (sign-off); FF 22.6 ps; top core-clock registers 557.6 to 613.1 ps (55.5 ps), FF 38.7 ps, `hclk` registers 1.5 ps; top port registers within 30.8 ps (sign-off) | `make clock-tree`, fifth build |
| Equivalence of the placed slice with the RTL | proved | sign-off's equivalence of both levels passes; the split into units EQUIVALENT to the single module | slice and top whole runs, fifth build; `make split-equivalence` (earlier RTL) |
| Protocol models | pass in under 5 minutes | line protocol 7.2 M states in 111 s; slice pipeline in four configurations, 1.39 M states in 27 s | `make model` on the fifth build's RTL; runs/model_pipeline.rst |
| Coverage | 90% of lines and branches | slice 99.45% and 99.13% (the slice bench alone, as a release counts), top 98.66% and 97.88% | slice and top whole runs, fifth build |
| Mutants caught | 85% of all, 70% in control | slice 27 of 30 and 17 of 20 (the slice bench alone, as a release counts); top 29 of 30 and 20 of 20; survivor 19 argued unobservable (runs/signoff_fifth.rst) | slice and top whole runs, fifth build |
| Netlist simulations | March, quarantine, production test and scan on the final netlists | all seven runs pass (slice with SDF at SS and FF, top at zero delay) | `make netlist-sims`, fifth build (runs/signoff_fifth.rst) |

signoff/pending is empty. What runs in CI is `make ci` (below).

**Open.** None of these fails a bar, and each is described in the record named:

- The top's hold at FF is +0.7 ps at sign-off, where the ECO left +10.0 ps, on the path
  from the input `mem_fill_data[88]` to the memory spine's fill register; the next
  paths have +5.5 and +9.7 ps. Sign-off's extraction puts that register's late clock
  11.4 ps later than the ECO's, mostly on two trunk stages of the core clock whose nets
  it reads with up to 13% more capacitance, so the ECO's 10 ps hold margin is about the
  size of the difference (runs/signoff_fifth.rst). The margin was not raised, which
  would rebuild the top.
- The ECO picks its port reference register before the routed wires are extracted; the
  top's 25 ps port margin stands in for a fix at that cause, which would change the ECO
  script that the slice shares and so rebuild the slice.
- CI took 1,781 s on its last landing's run, and a clean clone's `make ci` 2,386 s
  beside a `make signoff`, against its 20-minute aim, mostly the slice bench's builds
  (runs/ci_time.rst).
- The top's worst drop, 1.140% on the fifth build, lies at the slices' supply pins in
  the east half (VSS at `u_slice5`); in the top's own cells it is at most 0.915%, and
  the fourth build's hot spot there (1.164%) is gone (runs/signoff_fifth.rst). It
  meets its limit, and its cause along the grid was not traced.
- DRC is judged on sign-off's sample of windows: 80 of 400 at the slice, 941 of 4,704 at
  the top.
- The top's mutant survivor 19 and the slice's control survivors 95 and 107 are argued
  unobservable, and the slice's survivor 90 is argued equivalent to the design
  (runs/signoff_fifth.rst).
- Sign-off's mutant check runs the slice's extra benches at 4 and 6 line buffers against
  the slice at its default of 2, so mutants at those counts are not measured.
- The slice's mutant survivors 5, 10 and 28 are argued unobservable at two line buffers
  (runs/signoff_third.rst).
- A slice built with six line buffers, which the requirements allow, can take up to
  1,192 cycles for MARCH under install traffic in other sets (1,112 measured by a probe),
  over the 1,000 cycles after the drain. The hardened slice has two, with a bound of 764
  cycles; four give 966 (runs/march_bound.rst).

## Documents

| Document | Contents |
|---|---|
| doc/plan.rst | the specification: function, memories, pipeline, floorplan, clocks, power, budgets |
| doc/interface.rst | every port and register of both levels, and the outcome where requests meet |
| doc/design_review.rst | the faults found in the plan, their fixes and the tests that cover them |
| doc/budgets.rst | port budgets of the slice, derived from the top's floorplan |
| doc/integration.rst | what a chip integrator needs: outlines, pins, power and bumps, clocks and resets, port budgets, scan, production test, the drop budget, sizes and open items |
| doc/handoff_views.rst | the hand-off views, what each file is and how it is read back (also the README of build/views) |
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
| `make ci` | the test command, both levels side by side: `signoff run --only lock,design,bench,coverage` at each level, the slice flow through placement with its checks and equivalence, the floorplan and scan check, `signoff run --early` at both levels (the top's needs the routed slice's timing views), the unit testbench of the AHB-to-core register crossing (`check-crossing`, RTL with wire delays and forced samples), and the tests of the project's own scripts (`check-scripts`, `check-ir-script`, `check-read-path`, `check-judge`). The mutant check is made by the whole runs of `make signoff` (runs/ci_time.rst) |
| `make signoff` | rebuilds both levels to GDS from a clean checkout (ECO stages included), runs the whole `signoff run` at the slice and then at the top (the top's layout is built during the slice's run), and the project's own checks (`project-checks`); fails unless each level ends SIGNOFF PASS, or SIGNOFF OPEN with its misses in signoff/pending, and every project check passes, flat timing included (a flat-timing miss passes only with a `project:flat_timing:MODE.CORNER` row in signoff/pending that gives its figures). `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_FLAGS=--record` writes the runs' figures; sign-off refuses the two together |
| `make split-equivalence` | proves the slice's unit modules equal to the single module they came from |
| `make cells-by-unit` | synthesizes both levels with the cells grouped by module and tabulates them |
| `make views` | the hand-off views of both levels in build/views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, standalone SDC of each mode and corner, sign-off's timing and drop reports, and the power-virus activity (VCD and SAIF); then `check-views` reads the slice's LEF and Liberty back in a fresh session and each SDC against its netlist (doc/handoff_views.rst). `check-views-tests` feeds the read-back bad views |
| `make netlist-sims` | the slice's March fault run with the routed slice's SDF at SS and FF, the top's production test, quarantine and threshold runs, and the scan shift of both levels, on the routed netlists (runs/netlist_sims.rst) |
| `make project-checks` | chain lengths, scan shift, four-state reset, SLVT share and utilization of both routed netlists; clock-tree insertion and skew per level and corner; flat timing at SS and FF in both modes; the drop at each slice instance; the bump file |
| `make read-path` | the worst setup slack of the paths from the data macros' read ports, on sign-off's netlist and parasitics of the slice (`CORNER=SS` or `FF`) |
| `make check-scripts`, `check-timing-scripts`, `check-ir-script`, `check-read-path`, `check-judge` | each project check fed bad inputs that it must fail on |
| `make model` | the two Murphi models (outside CI) |
| `make all` | synthesis to placement of `l2_slice`, its views, then `l2_top` to placement |
| `make pictures` | layout pictures into runs/ |

`build/` holds every result and is not committed. Only `SIGNOFF PASS` from `signoff run`
counts as signed off; what is not met yet stands in signoff/pending with its figure.
