# l2_slice settings

set top l2_slice
set site asap7sc7p5t

set macro_names {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
  lappend macro_lefs $platform/lef/$name.lef
  lappend macro_libs $platform/lib/NLDM/$name.lib
}

# floorplan
set utilization 0.53
set south_band 12.0
set edge_margin 1.08
set tag_north_gap 10.0
set tag_east_gap 12.0
set tag_west_gap 16.0
set state_gap 4.0
set halo 1.08
set macro_gap 0.48
set hold_strip_data 2.16
set hold_strip_tag 4.32
set tap_distance 25
set tap_cell TAPCELL_ASAP7_75t_R

# ports, west to east along each short edge, in the order of the spine's buses
set north_ports {
  cl_req_valid cl_req_ready cl_req_id cl_req_write cl_req_line cl_req_beat cl_req_wstrb cl_req_wdata
  cl_snp_req_valid cl_snp_req_ready cl_snp_req_id cl_snp_req_line cl_snp_req_inv
  ctl_cmd_valid ctl_cmd_ready ctl_cmd_op ctl_cmd_range ctl_cmd_way ctl_qmask
  ctl_done ctl_march_fail ctl_err_valid ctl_err_kind ctl_err_way ctl_err_set
  scan_en test_mode scan_in scan_out rst_n clk
  cl_snp_rsp_valid cl_snp_rsp_ready cl_snp_rsp_id cl_snp_rsp_hit cl_snp_rsp_dirty
  cl_rsp_valid cl_rsp_ready cl_rsp_id cl_rsp_beat cl_rsp_error cl_rsp_test cl_rsp_data
}
set south_ports {
  mem_rd_valid mem_rd_id mem_rd_line mem_rd_credit
  mem_wb_valid mem_wb_id mem_wb_beat mem_wb_line mem_wb_poison mem_wb_credit mem_wb_ack mem_wb_ack_id mem_wb_data
  mem_fill_valid mem_fill_id mem_fill_beat mem_fill_data
}
set pin_layers {M3 M5}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan: clock port, first scan port and number of chains
set scan_domains {clk {0 20}}
set scan_max_length 500

# placement
set place_density 0.60
set max_wire_length 180

# power grid
# M5 straps in the channel every 2.7 um. At 5.4 um a row that starts beside the
# state macro's edge was fed from one side over 5 um of rail, and two clock
# buffers at its end dropped 1.13% (limit 1.0%).
set channel_strap_pitch 2.7
set macro_strap_pitch 2.16

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_sink_slew 50
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_gate_reach 10.0
# halo and hold strip (5.4 um) and four rows more
set clock_macro_keepout 6.48
set sram_trunk_buffer BUFx12_ASAP7_75t_SL
set sram_row_buffer BUFx8_ASAP7_75t_SL
set sram_row_span 20
set sram_trunk_span 150
set sram_branch_delay 100
set sram_tap_tries 9
set sram_clock_lead 45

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
set unbuffered_ports {clk scan_en test_mode}
# the flow's own slew limit, in ps (see flow_limits in common.tcl)
set flow_max_transition 290
# Extra port budget that the flow times against, in ps. Sign-off read the slice's
# scan_in[16] and the top's cl_req_addr[8] about 6 ps worse than the router did.
set flow_port_margin 10

# global route: the channel between the macro columns carries the read and
# write buses on M2 to M4
set routing_adjustments {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.15}

# fill, in each flavor, since a gap takes the implant of the cells beside it
set fill_rows 1
set filler_cells {}
foreach flavor {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# cells the repairs leave alone
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* DFFLQ* DHL* DLL*}

# The SRAMs have a typical view only.
set macro_libs_fast {}
