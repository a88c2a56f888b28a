# l2_top settings

set top l2_top
set site asap7sc7p5t

set slice_lef $build/../l2_slice/l2_slice.lef
set block_lefs [list $slice_lef]
set macro_lefs {}
set macro_libs [list $build/../l2_slice/l2_slice.SS.lib]

# floorplan
set slices 8
set channel 10.0
set north_band 50.0
set south_band 40.0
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
set pin_span 0.6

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

# power grid: the mesh pitch is the bump pitch, VDD and VSS alternating
set m7_pitch 10.8
set mesh_pitch 50.0
