{
  "top": "mta",
  "files": [
    "rtl/models/fakeregfile_32x46.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/mta_sync.sv",
    "rtl/mta_reset_sync.sv",
    "rtl/mta_clock_gate.sv",
    "rtl/mta_clock_mux.sv",
    "rtl/mta_sram_256x32.sv",
    "rtl/mta_sram_32x46.sv",
    "rtl/mta_sram_64x64.sv",
    "rtl/mta_ahb.sv",
    "rtl/mta_bridge.sv",
    "rtl/mta_calib.sv",
    "rtl/mta_distrib.sv",
    "rtl/mta_csa_tree.sv",
    "rtl/mta_fit_accum.sv",
    "rtl/mta_fit_divide.sv",
    "rtl/mta_fit_solve.sv",
    "rtl/mta_header_queue.sv",
    "rtl/mta_input.sv",
    "rtl/mta_lane.sv",
    "rtl/mta_lane_arbiter.sv",
    "rtl/mta_lane_reader.sv",
    "rtl/mta_mbist.sv",
    "rtl/mta_output.sv",
    "rtl/mta_regs.sv",
    "rtl/mta_result_queue.sv",
    "rtl/mta_rob.sv",
    "rtl/mta_stub_intake.sv",
    "rtl/mta_stub_queue.sv",
    "rtl/mta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7127,
      "target_ns": 0.7127
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "sync": true
    }
  ],
  "bench": {
    "top": "mta_tb",
    "files": [
      "model/mta_model_pkg.sv",
      "tb/mta_stimulus_pkg.sv",
      "tb/mta_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=sustained +seed=1",
      "+test=virus",
      "+test=sparse_full",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=limits",
      "+test=streams",
      "+test=moves",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": [
    "model/mta_model_pkg.sv"
  ],
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mta_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
