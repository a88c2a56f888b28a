Slice split into units: equivalence
===================================

The slice RTL was one module of 2,721 lines. Commit 0e81baf moves it into five
units (``l2_slice_pipeline``, ``l2_slice_set_control``, ``l2_slice_line_buffers``,
``l2_slice_datapath``, ``l2_slice_memory_interface``) and a package of the shared
enums. Code moved unchanged, register names inside each unit are the old ones, and
``l2_slice`` keeps its ports, the twelve macro wrappers under their old names and
the wiring.

Proof
-----

``make split-equivalence`` takes both sides from git (the RTL of 9db7179 before
the split and of HEAD after it), synthesizes each with the flow's script and
proves the split's netlist equal to the single module's RTL, with scan_en held low
and the macros compared at their pins. The split's netlist first gets the single
module's register names back (``scripts/split_names.py``): the unit prefixes go,
and bits of the seven unpacked arrays that now cross a unit port go back to
``[element][bit]``. Without that step the checker finds no relation between the
registers and stops with no answer (exit 2), which counts as a failure.

Run on commit 0e81baf (1 min 17 s, 4 threads)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired

The same job on a copy of the split with ``mem_wb_beat`` driven high gave
``NOT-EQUIVALENT (exit 1)``, so the proof does fail on a changed design.

============================ ============== ==============
Synthesis                    Single module  Units
============================ ============== ==============
Cells                        37,213         37,213
Registers                    7,585          7,585
Area (um2)                   19,416.9       19,416.9
============================ ============== ==============

Both benches pass on the split: the slice's design and bench checks (14 of 14 and
15 of 15 items) and the top's (14 of 14 and 16 of 16). The proof holds at
``LINE_BUFFERS`` 2 only, since the renaming step knows the arrays' sizes at that
value. Coverage, mutants and layout were not run on the split alone, since the
fixes of the milestone land on it before the next layout.
