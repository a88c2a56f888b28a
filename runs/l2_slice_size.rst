l2_slice: size with clock gates, and the number of line buffers
================================================================

The first synthesis of the slice (``LINE_BUFFERS`` 4, no clock gates) gave
48,656 cells and 8,046 registers, nearly twice the plan's 26,000. Most of the
surplus came from register enables: every enabled register was a DFFHQN with
an inverter and an AO32 feedback gate, three cells for one bit.

Clock gates
-----------

Synthesis now turns every enable shared by eight bits or more into an
ICGx1_ASAP7_75t_R clock gate (see ``tools/README.rst``), so the bits behind a
gate lose their feedback gate. On the same RTL at ``LINE_BUFFERS`` 2:

=========================== ============ ============
Figure                      Without      With gates
=========================== ============ ============
Cells                       42,079       35,748
AO32x1 cells                7,724        3,138
Clock gates                 0            733
Bits behind a gate                       5,735 of 7,136
Cell area (um2, macros in)  19,716       19,228
Estimated slack (ps)        -104         -72
=========================== ============ ============

The gates that synthesis infers come with their test enable tied low. The
floorplan step joins each of them to ``scan_en``, as the RTL's own gates are,
so that shift mode reaches every flop behind them. The floorplan check now
traces the SE pin of every scan flop and clock gate back to the ``scan_en``
port. Its first version followed buffers only and failed all 8,300 pins of a
good slice, because repair builds the tree of ``scan_en`` from inverter pairs
too. It now follows both and counts the inversions. With the SE pin of one
inferred gate moved to a net of its own, it fails::

  FAIL: test enable of clockgate$_1 does not come from scan_en
  check_floorplan l2_slice: 1 faults

The placed slice then passes with 755 gates. With the hints that synthesis
now writes for its clock gates, the equivalence check ended EQUIVALENT on
every placed slice of this round that it ran on.

Line buffers
------------

All counts are of one copy of the RTL (taken at about 08:03 of the day of this
round), synthesized with the parameter set from outside:

============== ============== =========== ============== ===========
LINE_BUFFERS   With gates     Registers   Without gates  Clock gates
============== ============== =========== ============== ===========
2              35,748         7,136       42,079         733
3              39,583         7,791       45,468         803
4              44,111         8,434       48,458         873
5              46,261         9,089       55,380         943
6              48,871         9,732       59,520         1,013
============== ============== =========== ============== ===========

Every value of the allowed range lies above the planned 26,000, and two line
buffers come nearest, so the RTL default is now 2. Each buffer costs about
650 registers. With gates it costs 2,500 to 4,400 cells, because synthesis
shares gates differently from one count to the next.

The placed slice of the last RTL of this round (7,561 registers) has 43,956
cells without taps, where synthesis gave 36,296. The top, synthesized with the
slice as a block and with clock gates, has 29,985 cells and 11,333 registers
(25 inferred gates for 178 bits), against the plan's 16,000.

Not checked
-----------

The counts at 3 to 6 buffers were not placed. Synthesis's own estimate of
slack is the only timing figure for them.
