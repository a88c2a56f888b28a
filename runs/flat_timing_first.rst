First flat timing across the hierarchy
======================================

``make flat-timing`` read the top's final netlist and parasitics from its whole
sign-off run, and the slice's final netlist and parasitics from sign-off's run of the
final slice layout (``--only electrical, slack``), for all eight instances (100% of the
loaded nets annotated at each level). The constraints are the top's, one corner and
mode a session.

============ ==================================== ====================================
Mode, corner Setup                                Hold
============ ==================================== ====================================
func, SS     -339.8 ps, TNS -192.5 ns, 1,356 ends +20.5 ps
shift, SS    +141.1 ps                            -15.8 ps, 4 ends
func, FF     +161.1 ps                            -18.0 ps, 90 ends
shift, FF    +553.0 ps                            -18.0 ps, 92 ends
============ ==================================== ====================================

Every setup miss runs from a slice's response queue to the top's response spine::

  -339.8  yes  u_slice4/u_response_queue.entry[0][194]$_DFFE_PP_/QN
               -> u_rsp_spine.g_half[1].u_stage.out_data[192]$_DFF_P_/D (u_slice4 > top)

The slice meets its own output budget (its path reaches the pin 861 ps after the
clock edge, against a budget that allows up to 966 ps), but the top was built against
the slice's timing views of commit 016b87b, which were written with no wires loaded in
the timer: their clock-to-output arc of ``cl_rsp_data[250]`` read 311 to 608 ps where
the wired slice gives 780 to 1,083 ps. The top therefore spent about 530 ps between
the slice pin and its quarter stage, far over the 230 ps that the budgets leave it, and
its clock tree reaches its own registers (501 to 554 ps at SS) some 90 ps before the
slices' registers (about 620 ps). The views are now written with the wires
(commit dc7abc2); the top has not been rebuilt against them.

The hold misses are of two kinds. In shift mode the reset pins reach the
synchronizers' asynchronous pins directly (sign-off's top run shows the same removal
misses). At FF in both modes the misses are on the top's ``mem_wb_data`` output ports:
flat, the constraints' port budgets count from the mean arrival of all registers of
both levels, which lies later than the top's own mean, so these are not the top's own
figures. Hold across a slice edge is +26.2 ps at FF, more than the 4 to 6 ps that
flat timing was expected to take from a block.
