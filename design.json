{
  "top": "toadfish_gemv",
  "files": [
    "rtl/mem/sram_sp_256x64.sv",
    "rtl/mem/sram_2clk_128x64.sv",
    "rtl/mem/sram_2clk_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/clock_gate.sv",
    "rtl/host_rx.sv",
    "rtl/csr.sv",
    "rtl/job_queue.sv",
    "rtl/req_issue.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_buffer.sv",
    "rtl/beat_release.sv",
    "rtl/sequencer.sv",
    "rtl/act_mem.sv",
    "rtl/mac_array.sv",
    "rtl/adder_tree.sv",
    "rtl/row_acc.sv",
    "rtl/scaler.sv",
    "rtl/rsp_pack.sv",
    "rtl/toadfish_gemv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "mclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rck3",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "toadfish_gemv_tb",
    "files": [
      "tb/handshake_checker.sv",
      "tb/host_driver.sv",
      "tb/response_sink.sv",
      "tb/memory_model.sv",
      "tb/lane_driver.sv",
      "tb/lane_clock.sv",
      "tb/toadfish_gemv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=passes",
      "+test=scales",
      "+test=widest",
      "+test=short_jobs",
      "+test=stall",
      "+test=registers",
      "+test=invalid",
      "+test=reset_core +seed=3",
      "+test=reset_mem +seed=5",
      "+test=reset_both +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/toadfish_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
