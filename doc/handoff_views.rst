Monchiquite-L2 hand-off views
=============================

.. Template of build/views/README, which 'make views-collect' fills in.

Monchiquite-L2 is hardened in two levels. The slice (``l2_slice``) is placed eight
times in the top (``l2_top``), which adds the spines, the test scheduler and the
register port. This folder holds the views of @LEVELS@, gathered by ``make views`` at
commit @COMMIT@ from the layouts after their ECO stage.

The timing and drop reports come from the last whole sign-off run of each level. The
gathering stops before it writes anything if that run judged another layout (the sums
that it recorded for the stream file and the DEF differ), if a layout view is older than
the routed database, or if the activity is older than these netlists.

Files
-----

Each level has a folder of its own, and ``LEVEL`` below stands for ``l2_slice`` or
``l2_top``.

================================== =====================================================
File                               Contents
================================== =====================================================
``LEVEL.gds``                      stream file with the kit's cells merged in (the top's
                                   also holds the slice)
``LEVEL.lef``                      abstract with the outline, the signal pins, the VDD
                                   and VSS pins, and obstructions over the routing
                                   layers (M1 to M6 for the slice)
``LEVEL.SS.lib``                   timing model at SS, 0.63 V, 100 C
``LEVEL.TT.lib``                   timing model at TT, 0.70 V, 25 C
``LEVEL.FF.lib``                   timing model at FF, 0.77 V, 0 C
``LEVEL.v``                        netlist after the ECO, with fill, decap and tap cells
``LEVEL.spef``                     extracted parasitics, for every corner
``LEVEL.MODE.CORNER.sdc``          constraints of one mode (``func`` or ``shift``) at
                                   one corner, standalone
``signoff.json``                   sign-off's report of the run, with the verdict, the
                                   figures and every check with its items
``timing/MODE.CORNER.setup.rpt``   the five worst setup paths of each path group in that
                                   mode and corner, as sign-off reported them
``timing/MODE.CORNER.hold.rpt``    the same for hold
``ir/VDD.rpt``, ``ir/VSS.rpt``     sign-off's static drop analysis of each rail under
                                   the power virus
``ir/by_instance.rpt``             (top only) worst drop of each rail at the pins of
                                   each slice instance and in the top's own cells
``LEVEL.vcd``, ``LEVEL.saif``      power-virus activity of the netlist over the window
``LEVEL.activity.txt``             the netlist simulated, the clock period and the
                                   window, in ns of simulation time
================================== =====================================================

The timing models carry the clock's insertion delay in their arcs, and they were written
without the boundary's driving cells. Each was written in a session of its own corner.

The slice's activity is production test over its whole arrays in the slice testbench's
``workload`` run. The top's is production test in all eight slices at once in the top
testbench's ``workload`` run, which is the power virus of the specification. The drop at
a slice's cells is its own drop (the slice's ``ir`` reports) added to the top's
drop at that instance's pins (``ir/by_instance.rpt``).

Modes and corners
-----------------

Sign-off times both modes for setup and hold at SS, TT and FF. It applies 5% on-chip
variation to cells and wires, and 10% to the slice's SRAMs, whose views are typical
only. The timing reports cover all six cases of each level.

ASAP7 has one set of extraction rules, so one SPEF serves all three corners. Sign-off
extracts its own parasitics from the same rules and does not read this file.

Constraints
-----------

The constraints need no other file, and every figure in them is a plain number in the
units that the first line names (ps, fF and kohm, those of the kit's Liberty files). The
layout tool wrote them from the routed database and its SPEF, after reading
the project's constraints of that mode. The project's constraints give the reason for
each exception, and the written files carry the exceptions without their comments.

Port delays count from the clock arrival at one register, the ``-reference_pin`` of each
``set_input_delay`` and ``set_output_delay``. The project's constraints pick the register
nearest the mean clock arrival. That register differs between corners, so there is one
file for each mode and corner, and the file of the corner being timed should be used.
Sign-off reads the project's constraints afresh, with its own parasitics and its own
measure of the mean, and can pick a neighbouring register whose clock arrives a few
picoseconds apart. Port slack read with these files can differ from sign-off's reports
by as much.

Read-back
---------

``make check-views`` reads the views back, each in a fresh timer session. The slice's
abstract is read with each of its three timing models, and both must hold the same pins
with the same directions. The abstract must also hold a VDD and a VSS pin, and
obstructions on every layer from M1 to M6 and on none above. Each constraints file of
both levels is read against its level's netlist, and it must hold only constraints with
plain figures. Any warning fails a read, and a name in the constraints that matches no
object gives one. The only messages let through are those that name fill, decap and tap
cells, which have no timing view in the kit.

The stream files, the top's abstract and timing models, the parasitics and the activity
are not read back there. The activity was checked when it was made: the netlist run
must pass and give the same window as the RTL run, and the dump must cover exactly that
window with a value on every bit. ``make check-views-tests`` gives each read-back and
the gathering a broken copy of the slice's views, and each must fail on it.

Sign-off runs
-------------

@RUNS@

Only ``SIGNOFF PASS`` means that a level is signed off. The figures and items of each run
are in its ``signoff.json``.
