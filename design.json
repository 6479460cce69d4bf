{
  "top": "vendace_mrl",
  "files": [
    "rtl/vendace_pkg.sv",
    "rtl/admission.sv",
    "rtl/bank_state.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32_engine.sv",
    "rtl/deskew.sv",
    "rtl/dfi_interface.sv",
    "rtl/frame_check.sv",
    "rtl/ingress_queue.sv",
    "rtl/registers.sv",
    "rtl/reorder_buffer.sv",
    "rtl/request_table.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/rx_slice.sv",
    "rtl/scheduler.sv",
    "rtl/sram_request_table.sv",
    "rtl/sram_rob_bank.sv",
    "rtl/sram_write_buffer.sv",
    "rtl/synchronizer.sv",
    "rtl/vendace_mrl.sv",
    "rtl/write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vendace_mrl_tb",
    "files": [
      "tb/vendace_tb_pkg.sv",
      "tb/tb_lane_driver.sv",
      "tb/tb_far_side.sv",
      "tb/tb_dram.sv",
      "tb/tb_ring_host.sv",
      "tb/tb_response_checker.sv",
      "tb/vendace_mrl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=crc_replay",
      "+test=skew",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=ring",
      "+test=write_collide",
      "+test=ingress_latency",
      "+test=malformed",
      "+test=restart",
      "+test=turnaround"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vendace_mrl.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vendace_mrl_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_completion",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
