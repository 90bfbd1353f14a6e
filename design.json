{
  "top": "tsu",
  "files": [
    "rtl/tsu_config.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_sram_64x256.sv",
    "rtl/tsu_sram_256x32.sv",
    "rtl/tsu_regfile_128x64.sv",
    "rtl/tsu_lane_normalize.sv",
    "rtl/tsu_lane_divide_first.sv",
    "rtl/tsu_lane_divide_step.sv",
    "rtl/tsu_lane_divide_last.sv",
    "rtl/tsu_lane_round.sv",
    "rtl/tsu_setup_lane.sv",
    "rtl/tsu_vtx_in.sv",
    "rtl/tsu_merge.sv",
    "rtl/tsu_rec_fifo.sv",
    "rtl/tsu_bin_ctrl.sv",
    "rtl/tsu_bin_bank.sv",
    "rtl/tsu_bin_out.sv",
    "rtl/tsu_ahb_regs.sv",
    "rtl/tsu_reset_mux.sv",
    "rtl/tsu_cdc.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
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
      "sync": true
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "tests/tsu_probe_pkg.sv",
      "tests/models/fakeram7_64x256.sv",
      "tests/models/fakeram7_256x32.sv",
      "tests/models/fakeregfile_128x64.sv",
      "tests/ICGx1_ASAP7_75t_R.sv",
      "tests/tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=batch",
      "+test=backpressure",
      "+test=limits",
      "+test=config",
      "+test=ahb",
      "+test=resets",
      "+test=deadlock",
      "+test=random",
      "+test=uneven",
      "+test=adverse",
      "+test=readout"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsu_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
