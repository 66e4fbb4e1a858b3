{
  "top": "flint_hse",
  "files": [
    "rtl/flint_pkg.sv",
    "rtl/apb_regs.sv",
    "rtl/back_core.sv",
    "rtl/bank_xbar.sv",
    "rtl/clk_gate.sv",
    "rtl/core_ctrl.sv",
    "rtl/event_ctrl.sv",
    "rtl/flint_hse.sv",
    "rtl/hit_in.sv",
    "rtl/hit_loader.sv",
    "rtl/lane_dispatch.sv",
    "rtl/rst_sync.sv",
    "rtl/sbank_ram.sv",
    "rtl/sram_port_gate.sv",
    "rtl/search_core.sv",
    "rtl/search_lane.sv",
    "rtl/stereo_proj.sv",
    "rtl/sync_2ff.sv",
    "rtl/triplet_former.sv",
    "rtl/trk_out.sv",
    "rtl/xbank_ram.sv",
    "rtl/xtrack_merge.sv",
    "rtl/xtrack_store.sv",
    "rtl/y_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flint_hse_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/flint_hse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=commit",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=4",
      "+test=apb_reset +seed=1",
      "+test=apb_reset +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/flint_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func_clocks.sdc",
      "constraints/derates.sdc",
      "constraints/ports.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "event_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
