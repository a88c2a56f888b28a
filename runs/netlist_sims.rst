Bench runs on the final netlists
================================

``make netlist-sims`` runs the benches and the scan shift on the ECO netlists of
both levels, ``build/l2_slice/eco.v`` and ``build/l2_top/eco.v`` (the top reads
the slice's netlist for its eight instances), with the SRAM models of
``tb/macros`` and their fault hooks. The run below was made on commit 1f72c1c,
on the netlists built from it, with the simulator at two threads on a machine
that was also running a whole sign-off and other simulations. Its logs are in
``build/netlist_sims`` (``summary.txt``, one log a run).

Runs
----

================================ ============================= ======= =======
Run                              Delays                        Time    Verdict
================================ ============================= ======= =======
slice ``+test=faults``           SDF of the routed slice, SS   263 s   PASS
slice ``+test=faults``           SDF of the routed slice, FF   281 s   PASS
top ``+test=workload``           zero delay                    22 s    PASS
top ``+test=quarantine``         zero delay                    17 s    PASS
top ``+test=threshold``          zero delay                    16 s    PASS
slice scan shift, 20 chains      zero delay                    21 s    PASS
top scan shift, 192 chains       zero delay                    48 s    PASS
================================ ============================= ======= =======

The whole target took 685 s, including under 10 s for each of the two SDF
files. A run passes only if the simulator exits 0 within the time-out
(``NETLIST_SIMS_TIMEOUT``, 3,600 s), its log holds ``BENCH PASS`` and no
``BENCH FAIL`` and, for a timed run, its timing-check report lists no
violation. The scan shift is the project's own ``check-scan-shift``, called
once for each level.

What the runs show:

* The slice's ``faults`` run drives the March engine through the functional
  port, with the bench in the place of the top's scheduler. The stuck tag bits
  of ways 3 and 5 in set 40 are found by March on range 5, and the bench then
  quarantines both ways by the mask and evacuates them with EVACUATE. In range
  2, one stuck cell in each data bank, both check macros, the tag macro and the
  state fields, then a data cell, a check cell and a tag bit of every way (the
  tag bit together with a state bit three ways further on), each make March
  report exactly the planted ways. Every range is released after its March.
  The longest MARCH command took 662 cycles.
* The top's ``workload`` run is the production test. CTRL starts it in all
  slices and STATUS ends with its done bit, after 2,306 test beats in as many
  cycles. Two more rounds, with stuck cells in the data and check macros of
  every way and then in the tag and state macros, end with MARCH_FAIL and
  QUARANTINE set to exactly the planted ways.
* The top's ``quarantine`` run plants a stuck data cell in way 5 of range 0 in
  every slice. The scheduler tests range 0 of slice 0 first, so MARCH_FAIL and
  QUARANTINE name way 5 of slice 0, and the evacuation writes back the one
  dirty line of set 40 in that way. Its last case writes QUARANTINE_LO and
  QUARANTINE_HI and checks evacuation and placement under that mask.
* The top's ``threshold`` run quarantines ways by the error-count threshold,
  first one way and then every way of every slice. Its third case sets
  quarantine bits by hand.
* The scan shift compares 2,565 bits through the slice's 20 chains (7,595 scan
  flops) and 38,770 bits through the top's 192 chains, with no chain failing.

Quarantine and evacuation after a March failure are thus seen for stuck tag
bits in the slice and for a stuck data cell in the top. After the faults of the
workload run, in all four kinds of macro, the bench checks QUARANTINE and that
the quarantined ways take no new line, but no evacuation.

Verdict lines
-------------

From the target's output::

  test faults, seed 1, 39419 cycles, 0 bench errors, 0 reference mismatches
  BENCH PASS
  l2_slice.faults.SS: PASS, 263 s
  ...
  MARCH_FAIL fbfdfe7f_bfdfeff7, expected fbfdfe7fbfdfeff7
  [9245000] CASE production test with stuck cells in the tag and state macros PASS
  cases: 4 passed, 0 failed; errors 0 (bench 0, model 0)
  ...
  MARCH_FAIL 00000000_00000020, expected 0000000000000020
  [5399000] CASE March failure quarantines its way through the scheduler PASS
  ...
  [12161000] CASE every way of every slice reaches the error threshold PASS
  cases: 6 passed, 0 failed; errors 0 (bench 0, model 0)
  ...
  scan shift: 192 chains, 594 cycles, 38770 bits compared, 0 chains failing
  scan shift PASS
  l2_top.scan_shift: PASS, 48 s
  netlist simulations:
  l2_slice.faults.SS: PASS, 263 s
  l2_slice.faults.FF: PASS, 281 s
  l2_top.workload: PASS, 22 s
  l2_top.quarantine: PASS, 17 s
  l2_top.threshold: PASS, 16 s
  l2_slice.scan_shift: PASS, 21 s
  l2_top.scan_shift: PASS, 48 s

Delays
------

The slice runs are timed. The target writes an SDF of the routed slice at SS
and at FF from its ECO database and the extracted parasitics
(``build/l2_slice/l2_slice.spef``), with the functional constraints. The SS run
takes the late delays and the FF run the early ones, at the bench's clock of
0.938 ns. All 51,948 cells of the netlist were matched in both runs. The twelve
SRAM instances took the delays and checks of their pins from the kit's macro
views, which are typical only, so the macro delays are estimates. Neither run
had a timing-check violation.

A violation at a standard cell turns its register unknown, which the bench then
sees. A violation at an SRAM model's pins is only listed in the report, so the
target reads the report as well. A run with a 900 ps setup limit on one address
pin of a data macro ends with ``BENCH PASS`` and exit 0 from the simulator, and
only the report shows its 15,191 violations (see the bad inputs below).

The cell arcs of the scan_en and test_mode trees are written with zero delay
(551 arcs, all in those trees or at their first loads), because the functional
constraints hold both inputs at 0. Their wires keep their delays. We tried the
SS run once with the real delays of those arcs:

============================ =================== ==================
SS ``faults`` run            scan_en arcs zero   scan_en arcs real
============================ =================== ==================
timing-check violations      0                   650 on 646 cells
bench errors                 0                   1
verdict                      PASS                FAIL
============================ =================== ==================

All 650 violations fall at the first clock edge, between 672 and 797 ps, where
the scan_en tree arrives (the bench sets scan_en at time zero). They are setup
checks at 46 clock gates and 571 scan flops and 33 hold checks at scan flops,
and the one bench error is ``a valid output is not low in reset`` at cycle 1.

The SDF leaves out 5,201 arcs that start at an output pin of the full adders
(CON to SN), which a Verilog path cannot start from, so those adders take only
the arcs from their inputs. The 649 wire delays that end at the slice's own
output ports, at most 7.2 ps, are not applied, because the annotation applies
inside the slice instance only.

The top runs have zero delay. The top bench changes its inputs 0.1 ns after the
clock edge at the port and samples its outputs on that edge. The constraints
time the ports from the mean arrival of the clock at the registers, and the
clock-tree figures of this top (``make clock-tree LEVEL=l2_top
CLOCK_DESIGN=build/l2_top/eco.odb``, with estimated wires) put that arrival at
619 to 651 ps after the port edge at SS and 388 to 420 ps at FF. With routed
delays a request would change before the registers that take it see the
edge. A timed top run needs a bench that drives and
samples against the clock as the registers see it, which is a bench change and
was not made.

Bad inputs
----------

Each rule was seen to fail once, through the make target, with inputs in a
scratch folder and the netlists of this run. The exit is that of make.

.. list-table::
   :header-rows: 1
   :widths: 34 56 10

   * - Bad input
     - Seen
     - Exit
   * - slice netlist with ``ctl_march_fail[5]`` stuck at 0 (its output
       buffer's input tied low), timed SS run
     - ``l2_slice.faults.SS: FAIL, the bench reports a failure (exit 1)``,
       after ``March on range 5 reports ways 00001000, expected 00101000``
     - 2
   * - the same slice netlist in the top, ``quarantine``
     - ``l2_top.quarantine: FAIL, the bench reports a failure (exit 1)``,
       after ``MARCH_FAIL 00000000_00000000, expected 0000000000000020``
     - 2
   * - top netlist that calls ``$finish`` after 3,000 cycles (simulator exit
       0), ``threshold``
     - ``l2_top.threshold: FAIL, no BENCH PASS in the log``
     - 2
   * - ``NETLIST_SIMS_TIMEOUT=5`` on ``workload``
     - ``l2_top.workload: FAIL, timed out after 5 s``
     - 2
   * - a top netlist that does not exist
     - ``l2_top.workload: FAIL, exit 1``
     - 2
   * - SDF with a 900 ps setup limit on the D pin of
       ``u_datapath.beat0_data[0]``, timed SS run
     - ``l2_slice.faults.SS: FAIL, the bench reports a failure (exit 1)``,
       after 421 setup violations at that register and a first
       ``REF MISMATCH`` on bit 0 of beat 0 (``got f408bbb130df036X``)
     - 2
   * - SDF with a 900 ps setup limit on ``addr_in[0]`` of the SRAM
       ``u_data_b0_h0``, timed SS run
     - ``l2_slice.faults.SS: FAIL, 15191 timing-check violations``, with
       ``BENCH PASS`` and exit 0 from the simulator
     - 2
   * - the timing-check report sent to another file (a second report named
       in ``NETLIST_SIMS_PLUSARGS``), timed SS run
     - ``l2_slice.faults.SS: FAIL, no timing-check report``, with
       ``BENCH PASS`` in the log
     - 2
   * - slice SPEF older than the database (whole target)
     - ``FAIL: ... is older than build/l2_slice/eco.odb`` for both SDF files,
       then ``l2_slice.faults.SS: FAIL, not run`` and
       ``l2_slice.faults.FF: FAIL, not run`` in the summary, the five other
       runs passing, and ``FAIL: netlist simulations``
     - 2
   * - slice netlist missing, scan shift
     - ``l2_slice.scan_shift: FAIL, exit 2``
     - 2

Not run
-------

* The top runs are not timed, for the reason above, and no timed top run was
  made on these netlists.
* Only the bench runs that exercise March, quarantine and production test run
  here. The rest (``march``, ``errors``, ``random`` and the other runs of both
  benches) were not run on these netlists by this target.
* The scan shift runs at zero delay, as ``check-scan-shift`` does.
* Both slice corners read the one SPEF that the flow extracts, since ASAP7 has
  one set of extraction rules, so hold at FF is checked with the early delays
  of that extraction.
