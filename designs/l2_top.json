{
  "top": "l2_top",
  "files": [
    "rtl/common/l2_pkg.sv",
    "rtl/common/l2_clock_gate.sv",
    "rtl/common/l2_data_ecc_dec.sv",
    "rtl/common/l2_data_ecc_enc.sv",
    "rtl/common/l2_march.sv",
    "rtl/common/l2_march_check.sv",
    "rtl/common/l2_plru_update.sv",
    "rtl/common/l2_plru_victim.sv",
    "rtl/common/l2_reset_sync.sv",
    "rtl/common/l2_sram_check.sv",
    "rtl/common/l2_sram_data.sv",
    "rtl/common/l2_sram_state.sv",
    "rtl/common/l2_sram_tag.sv",
    "rtl/common/l2_sync.sv",
    "rtl/common/l2_tag_ecc_dec.sv",
    "rtl/common/l2_tag_ecc_enc.sv",
    "rtl/common/l2_tag_match.sv",
    "rtl/slice/l2_slice_pkg.sv",
    "rtl/slice/l2_slice.sv",
    "rtl/slice/l2_slice_beat_decode.sv",
    "rtl/slice/l2_slice_beat_syndrome.sv",
    "rtl/slice/l2_slice_compare.sv",
    "rtl/slice/l2_slice_datapath.sv",
    "rtl/slice/l2_slice_event_queue.sv",
    "rtl/slice/l2_slice_line_buffers.sv",
    "rtl/slice/l2_slice_line_encode.sv",
    "rtl/slice/l2_slice_memory_interface.sv",
    "rtl/slice/l2_slice_pipeline.sv",
    "rtl/slice/l2_slice_response_queue.sv",
    "rtl/slice/l2_slice_set_control.sv",
    "rtl/slice/l2_slice_snoop_queue.sv",
    "rtl/slice/l2_slice_wait_queue.sv",
    "rtl/top/l2_ahb_slave.sv",
    "rtl/top/l2_err_log.sv",
    "rtl/top/l2_mem_spine.sv",
    "rtl/top/l2_merge_spine.sv",
    "rtl/top/l2_reg_file.sv",
    "rtl/top/l2_req_spine.sv",
    "rtl/top/l2_sched.sv",
    "rtl/top/l2_slot_fifo.sv",
    "rtl/top/l2_spine_arbiter.sv",
    "rtl/top/l2_spine_merge.sv",
    "rtl/top/l2_spine_port.sv",
    "rtl/top/l2_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2_top_tb",
    "files": [
      "tb/macros/l2_fault_pkg.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/l2_macro_array.sv",
      "tb/ref/l2_ref_pkg.sv",
      "tb/top/l2_top_tb_pkg.sv",
      "tb/top/l2_top_tb_memory.sv",
      "tb/l2_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=schedule",
      "+test=quarantine",
      "+test=threshold",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=order",
      "+test=snoop",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +read_credits=2 +wb_credits=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ref/l2_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "l2_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2_top/setup.tcl",
    "sdc": [
      "constraints/l2_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
