# l2_top settings

set top l2_top
set site asap7sc7p5t

set slice_lef $build/../l2_slice/l2_slice.lef
set block_lefs [list $slice_lef]
set macro_lefs {}
set macro_libs [list $build/../l2_slice/l2_slice.SS.lib]
set macro_libs_fast [list $build/../l2_slice/l2_slice.FF.lib]
set macro_libs_corner {}
foreach corner {SS TT FF} {
  dict set macro_libs_corner $corner [list $build/../l2_slice/l2_slice.$corner.lib]
}

# floorplan
set slices 8
set channel 10.0
# The bands are planned at 50 and 40 um for spines that carry one bus a
# direction in each half. The request and response spines still carry about
# 2,100 wires across the north band beside the middle, and global routing
# overflowed at 50 and 40 um (runs/l2_top_first_route.rst), so both bands are
# widened.
set north_band 80.0
set south_band 80.0
set edge_margin 1.08
set side_margin 5.0
set halo 1.08
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# ports, west to east along each short edge
set north_ports {
  cl_req_valid cl_req_ready cl_req_id cl_req_write cl_req_addr cl_req_wstrb cl_req_wdata
  cl_snp_req_valid cl_snp_req_ready cl_snp_req_id cl_snp_req_addr cl_snp_req_inv
  ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready ahb_hreadyout ahb_hrdata ahb_hresp
  hclk hresetn clk rst_n scan_en test_mode scan_in scan_out
  cl_snp_rsp_valid cl_snp_rsp_ready cl_snp_rsp_id cl_snp_rsp_hit cl_snp_rsp_dirty
  cl_rsp_valid cl_rsp_ready cl_rsp_id cl_rsp_beat cl_rsp_error cl_rsp_test cl_rsp_data
}
set south_ports {
  mem_rd_valid mem_rd_id mem_rd_addr mem_rd_credit
  mem_wb_valid mem_wb_id mem_wb_beat mem_wb_addr mem_wb_poison mem_wb_credit mem_wb_ack mem_wb_ack_id mem_wb_data
  mem_fill_valid mem_fill_id mem_fill_beat mem_fill_data
}
set pin_layers {M5 M7}

# Share of the edge that the pins take, centred. The spines' port logic sits at
# the middle, so a pin at the end of a wide span pays its distance twice on
# the way to a quarter stage. At 0.3 the 1,131 north pins are 0.22 um apart.
set pin_span 0.3

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# Scan: clock port, first scan port and number of chains. The slices' chains
# take ports 0 to 159 and pass through the top.
set scan_domains {clk {160 31} hclk {191 1}}
set scan_max_length 500

# placement
set place_density 0.60
set max_wire_length 180

# Spine stages in regions (1), or left to the placer (0)
set spine_regions 1

# Spine stages by register name. Each rule gives the band, the spot and the
# divisor that turns the index in the name into a half of the row (0 west,
# 1 east), or for spot s into a slice. Spots: q is a quarter point (over the
# channels between slices 1|2 and 5|6), h lies halfway between a quarter point
# and the middle, m is the middle, and s is a slice's own queue, which lies at
# the quarter point for the two outer slices of each side and at the middle
# for the rest. The first rule that matches a register decides.
set spine_rules {
  {{^u_(req|snp)_spine\.g_half\[(\d+)\]\.free_count}          north m  1}
  {{^u_(req|snp)_spine\.g_half\[(\d+)\]\.}                    north q  1}
  {{^u_(rsp|snp_rsp)_spine\.g_half\[(\d+)\]\.u_stage\.}       north q  1}
  {{^u_(req|snp|rsp|snp_rsp)_spine\.()}                       north m  1}
  {{^u_sched\.(cmd_valid)\[(\d+)\]}                           north h  4}
  {{^u_sched\.(cmd_op|cmd_range|cmd_way)\[(\d+)\]}            north h  3}
  {{^u_sched\.(slice_qmask)\[(\d+)\]}                         north h 32}
  {{^u_err_log\.(staged_valid)\[(\d+)\]}                      north h  4}
  {{^u_err_log\.(staged_kind|staged_way)\[(\d+)\]}            north h 12}
  {{^u_err_log\.(staged_set)\[(\d+)\]}                        north h 24}
  {{^u_mem_spine\.(g_queue)\[([0167])\]\.}                   south q  4}
  {{^u_mem_spine\.(g_queue)\[([2-5])\]\.}                    south h  4}
  {{^u_mem_spine\.(g_pair)\[([03])\]\.}                      south q  2}
  {{^u_mem_spine\.(g_pair)\[([12])\]\.}                      south h  2}
  {{^u_mem_spine\.(g_far)\[(\d+)\]\.}                         south q  1}
  {{^u_mem_spine\.(fill_far_valid|ack_far_valid)\[(\d+)\]}    south q  1}
  {{^u_mem_spine\.(slice_rd_credit|slice_wb_credit)\[(\d+)\]} south s  1}
  {{^u_mem_spine\.(wb_beat_valid)\[([0-3]|1[2-5])\]}         south q  8}
  {{^u_mem_spine\.(wb_beat_valid)\[([4-9]|1[01])\]}          south h  8}
  {{^u_mem_spine\.()}                                         south m  1}
}
set spine_fill 0.25
set spine_min_width 10.0

# Power grid. Every metal reads about 0.4 ohm a square at sign-off, so the
# drop follows the width and spacing of the straps: on an M8/M9 mesh of 1.6 um
# straps at the bump pitch and M7 straps every 10.8 um over the slices, VDD
# dropped 1.51% in the top's cells and up to 2.21% at the slices' pins
# (runs/signoff_first.rst). The mesh now has straps of 2.0 um (M8's widest) at
# half the bump pitch, and the slices' M7 straps come every 5.4 um.
set m7_pitch 10.8
set slice_m7_pitch 5.4
set mesh_width 2.0
set mesh_pitch 25.0

# Repeaters on the band's long wires come from BUFx4 up. With BUFx2 and BUFx3
# a 210 um run from the ports to a quarter stage took 390 ps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* DFFLQ* DHL* DLL* BUFx2_* BUFx3_*}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_sink_slew 50

# repair margins, in ps
set setup_margin 5
set hold_margin 10

# Slew and capacitance are repaired with room to spare, since sign-off's
# extraction read up to 6% more slew than the router's (339 ps on a 320 ps
# limit, at seven pins of one net).
set limit_margins {-slew_margin 15 -cap_margin 10}
# buffer for input ports whose buffer repair took out (mend_port_buffers)
set port_buffer_cell BUFx4_ASAP7_75t_R
# inputs that buffer_ports leaves to the tree builder and to repair_design
set unbuffered_ports {clk hclk scan_en test_mode}
# the flow's own slew limit, in ps (see flow_limits in common.tcl)
set flow_max_transition 290
# Extra port budget that the flow times against, in ps. Sign-off read the slice's
# scan_in[16] and the top's cl_req_addr[8] about 6 ps worse than the router did.
set flow_port_margin 10

# global route
set routing_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.15}

# Fill. The bands are mostly empty rows: filled with the two filler cells they
# took 5 million cells, whose DEF sign-off could not read within the machine's
# memory. Decap cells of up to 22 sites fill them with about a seventh of that,
# and the filler cells close the last gaps. Each row must be filled, so that
# every n-well reaches a tap.
set fill_rows 1
set filler_cells {}
foreach flavor {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}

# supply bumps: pitch along each rail's M9 straps, and the first bump's distance
# from the strap's end
set bump_pitch 50.0
set bump_edge 12.0
