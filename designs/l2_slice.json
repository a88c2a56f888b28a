{
  "top": "l2_slice",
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
    "rtl/slice/l2_slice_wait_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2_slice_tb",
    "files": [
      "tb/macros/l2_fault_pkg.sv",
      "tb/macros/fakeram7_64x256.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/macros/l2_macro_array.sv",
      "tb/ref/l2_ref_pkg.sv",
      "tb/l2_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=hits",
      "+test=ways",
      "+test=march",
      "+test=faults",
      "+test=races",
      "+test=writes",
      "+test=errors",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ref/l2_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2_slice/setup.tcl",
    "sdc": [
      "constraints/l2_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
