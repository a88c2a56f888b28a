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

![l2_slice after placement](runs/l2_slice_place_small.png)

## Status

The design is not signed off. Both levels are synthesized and placed at full size with
their designed floorplans; clock trees, routing, GDS and the full `signoff run` are the
next step. Figures below come from the runs named, on the RTL of commit a9acc69
(`LINE_BUFFERS` 2), unless a row says otherwise.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Slice cells | about 26,000 (limit 52,000) | 37,313 at synthesis (48,656 at the first synthesis, 4 buffers, no clock gates); 45,353 placed | runs/l2_slice_size.rst, runs/l2_slice_second_placement.rst |
| Top cells, own logic | about 16,000 (limit 32,000) | 30,793 at synthesis (d4d180c); 70,041 placed with channel taps in the second placement | runs/l2_top_third_placement.rst |
| Setup at SS, slice, placed | WNS no worse than -47 ps | +35.3 ps, TNS 0 (ideal clocks) | runs/l2_slice_second_placement.rst |
| Setup at SS, top, placed | WNS no worse than -47 ps | -20.8 ps, TNS -119.4 ps (ideal clocks, commit d4d180c) | runs/l2_top_third_placement.rst |
| Hit latency at the slice ports | at most 8 cycles | 7, 8 during a March range | slice bench, all runs |
| Streaming read hits | at least 1,000 beats per 1,000 cycles | 1,000; 999.5 while a range is under test: **missed** | slice bench `hits`, `march`; top bench `stream` |
| One range tested after its drain | at most 1,000 cycles | 667 to 697 (slice), 882 (top, upper bound) | slice bench `march`; top bench `schedule` |
| Posted writes | one request per cycle | 1,000 per 1,000 cycles for bursts to one line (commit a32ced3); spaced writes to other lines wait for the one free line buffer | slice bench `writes` |
| SLVT share | at most 35% | slice 14.4%, top 2.3% (placed) | placement runs above |
| Outline | slice about 1:4, top about 840 x 480 um | slice 94.7 x 394.2 um (56.6% with macros), top 837.8 x 484.4 um | placement runs above |
| Static IR drop | 1.0% slice, 1.4% top | not run yet | |
| Equivalence of the placed slice with the RTL | proved | EQUIVALENT | `make ci-flow` |
| Protocol models | pass in under 5 minutes | line protocol 7.2 M states in 203 s, slice pipeline 7.6 M states in 230 s, both pass | `make model` |
| Mutants caught | 85% of all, 70% in control | slice 67% and control passed (commit a32ced3); top 60% and 65%: **missed** | runs/mutants_first.rst |

Every miss stands in signoff/pending with its figure. What runs in CI is `make ci`
(below): sign-off's lock, design, bench and mutant checks at both levels, then the slice
flow through placement with its checks and equivalence, and `signoff run --early` at
both levels.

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
equivalence tools named in tools/README.rst, OpenROAD for pictures, Verilator, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Rumur (a Debian package) runs
the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants` at both levels, the slice flow through global placement with its checks, equivalence of that netlist with the RTL, the floorplan and scan check, and `signoff run --early` at both levels |
| `make model` | the two Murphi models (outside CI) |
| `make all` | synthesis, floorplan, power grid and placement of `l2_slice`, then of `l2_top` |
| `make pictures` | layout pictures into runs/ |

`build/` holds every result and is not committed. Only `SIGNOFF PASS` from `signoff run`
counts as signed off; what is not met yet stands in signoff/pending with its figure.
