{
  "top": "achinsk_oq",
  "files": [
    "rtl/oq_ecc_pkg.sv",
    "rtl/achinsk_oq.sv",
    "rtl/oq_buffer_registers.sv",
    "rtl/oq_cell_queue.sv",
    "rtl/oq_clock_controller.sv",
    "rtl/oq_clock_gate.sv",
    "rtl/oq_clock_mux.sv",
    "rtl/oq_drain.sv",
    "rtl/oq_ecc_decode.sv",
    "rtl/oq_ecc_encode.sv",
    "rtl/oq_fabric_registers.sv",
    "rtl/oq_free_list.sv",
    "rtl/oq_front_buffer.sv",
    "rtl/oq_queue_manager.sv",
    "rtl/oq_regfile_128x64.sv",
    "rtl/oq_reset_sync.sv",
    "rtl/oq_ring_node.sv",
    "rtl/oq_scheduler.sv",
    "rtl/oq_skid.sv",
    "rtl/oq_sram_2048x39.sv",
    "rtl/oq_sync.sv",
    "rtl/oq_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "buffer_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "buffer_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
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
    "top": "oq_tb",
    "files": [
      "tb/oq_model_pkg.sv",
      "tb/oq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=queue_corners",
      "+test=drr",
      "+test=fabric_reset",
      "+test=buffer_reset",
      "+test=ring_reset",
      "+test=full_buffer",
      "+test=pointers",
      "+test=ecc",
      "+test=ring_regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oq_model_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/achinsk_oq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enqueue_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
