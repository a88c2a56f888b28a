# l2_top constraints with the clocks left out: nothing is timed

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
