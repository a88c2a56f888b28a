l2_slice: equivalence of the placed netlist
===========================================

The equivalence check of the CI flow proves the placed slice netlist (scan
flops swapped and stitched, repair buffers, rebuilt cones) equal to the RTL,
with ``scan_en`` held at 0 and the scan outputs taken off both sides. It
passed on the first two revisions of the RTL in about a minute. On the next
run it failed::

  Found difference for PO: u_tag.u_macro.addr_in[5] (index 0)
  diagnosis: registers without partner (none found): golden _14029_[0], ...
  Verdict: NOT-EQUIVALENT (exit 1)

The synthesized netlist failed the same way against the reference, so the
layout was not at fault.

Cause
-----

The golden register without a partner was ``u_wait_queue.entry[4]``. The
netlist had four wait queue entries and the reference five: the RTL was
edited (``WAIT_ENTRIES`` from 4 to 5) between synthesis and the moment the
reference was written from the files in place. Each read the RTL as it stood.

The reference also holds x values (``x Index`` and ``x Const`` in the
findings: a read past the end of an array, and case selections without a
value for every choice), which synthesis may resolve either way.

Fix
---

Synthesis now copies the RTL into the build folder and reads the copy, and the
reference is written from the same copy, so a run cannot mix two revisions.
Where the findings show x, the job takes it as a don't care
(``golden_x: dont_care``), as the equivalence tool's guide asks.

============================== ============================== ================
Run                            Verdict                        Time
============================== ============================== ================
RTL read twice, x free         NOT-EQUIVALENT (exit 1)        5 min
RTL read twice, x don't care   NOT-EQUIVALENT (exit 1)        5 min
one copy, x don't care         EQUIVALENT (exit 0)            under 1 min
============================== ============================== ================

The whole CI flow (synthesis to the floorplan check) then took 2 min 22 s at
4 threads.

Open
----

The x values in the slice RTL should be removed at their source, so that a
four-state simulation and the proof need no don't cares.
