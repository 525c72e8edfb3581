{
  "top": "mistley_frm",
  "files": [
    "rtl/frm_reset_sync.sv",
    "rtl/frm_clock_gate.sv",
    "rtl/frm_sram_512x32.sv",
    "rtl/frm_sram_256x32.sv",
    "rtl/frm_crc32_64.sv",
    "rtl/frm_fragmenter.sv",
    "rtl/frm_queue_manager.sv",
    "rtl/frm_packet_buffer.sv",
    "rtl/frm_scheduler.sv",
    "rtl/frm_tdm_store.sv",
    "rtl/frm_frame_builder.sv",
    "rtl/frm_acm_ctrl.sv",
    "rtl/frm_egress.sv",
    "rtl/frm_axil_slave.sv",
    "rtl/frm_regfile.sv",
    "rtl/frm_counters.sv",
    "rtl/mistley_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.2,
      "target_ns": 13.2
    },
    {
      "port": "axil_clk",
      "period_ns": 26.4,
      "target_ns": 26.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frm_tb",
    "files": [
      "tb/frm_tb_pkg.sv",
      "tb/frm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=packets",
      "+test=tdm",
      "+test=acm +trace",
      "+test=axil",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=weight_zero",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
