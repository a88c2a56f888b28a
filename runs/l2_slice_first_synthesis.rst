l2_slice: first synthesis of the RTL
====================================

The first synthesis of the slice RTL at SS, with ``LINE_BUFFERS`` at its
default of 4, gave 48,656 cells and 8,046 registers, against the plan's
26,000 cells. The limits plan 52,000, and signoff's size check allows 1.5
times that (78,000) in the synthesized netlist, so the slice passes there but
is nearly twice the size the floorplan was planned for. The cells take
6,204 um2 beside 14,430 um2 of SRAM macros.

Cause
-----

Most of the surplus is in the registers. The only scan flop of the kit,
SDFH, drives QN alone, so synthesis maps every register to DFFHQN and,
holding the RTL's polarity, adds an inverter behind each one. A register with
a load enable also gets a feedback gate (AO32). A register with an enable
therefore costs three cells::

     8609      376.558   INVx1_ASAP7_75t_R
     8277      965.429   AO32x1_ASAP7_75t_R
     7370     2149.092   DFFHQNx1_ASAP7_75t_R

Each line buffer (512 data bits, byte mask, line number, state and queue) is
about 4,900 cells:

============== ======= ========== =========== ======================
LINE_BUFFERS   Cells   Registers  Area (um2)  Estimated slack (ps)
============== ======= ========== =========== ======================
2              38,895  6,750      19,283      -230
3              43,708  7,404      19,926      -399
4              48,656  8,046      20,634      -291
6              56,581  9,341      21,777      -301
============== ======= ========== =========== ======================

The area includes the macros. Placement added about 11,600 cells (buffers of
the scan enable, slew and timing repair) and swapped every flop for its scan
twin.

Outline
-------

The floorplan script sets the width from the synthesized area at 53% with
macros counted, and no less than the channel needs for the tag macro and its
gaps (94.7 um). With 6,504 um2 of cells (scan flops counted) the outline is
100.22 um by 394.20 um, aspect 3.93, against the plan's 96 um by 390 um. Eight
slices and seven 10 um channels then make the top 881.8 um wide, not 840 um.

Open
----

``LINE_BUFFERS`` stays at 4 until the RTL owner decides. Two buffers save
9,800 cells, and the width for 53% falls to about 93.4 um, so the channel's
minimum of 94.7 um sets the outline and the top comes to about 838 um, as
planned. Later revisions of the RTL (with four buffers) gave 48,995 to
50,608 cells.
