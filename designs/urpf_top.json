{
  "top": "urpf_top",
  "files": [
    "rtl/urpf_pkg.sv",
    "rtl/urpf_clock_gate.sv",
    "rtl/urpf_control.sv",
    "rtl/urpf_drop_counter.sv",
    "rtl/urpf_lookup.sv",
    "rtl/urpf_lookup_level.sv",
    "rtl/urpf_lookup_mask.sv",
    "rtl/urpf_lookup_staging.sv",
    "rtl/urpf_lookup_update.sv",
    "rtl/urpf_regfile_64x64.sv",
    "rtl/urpf_registers.sv",
    "rtl/urpf_reset_pipe.sv",
    "rtl/urpf_ring_slave.sv",
    "rtl/urpf_sram_2048x39.sv",
    "rtl/urpf_sram_256x32.sv",
    "rtl/urpf_sram_256x64.sv",
    "rtl/urpf_sram_64x256.sv",
    "rtl/urpf_sync.sv",
    "rtl/urpf_top.sv",
    "rtl/urpf_top_port.sv",
    "rtl/urpf_update_buffer.sv",
    "rtl/urpf_update_engine.sv",
    "rtl/urpf_update_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "urpf_tb",
    "files": [
      "tb/urpf_tb_pkg.sv",
      "tb/urpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=3",
      "+test=updates +seed=1",
      "+test=updates +seed=2",
      "+test=resets +seed=4",
      "+test=resets +seed=5",
      "+test=ring +seed=6",
      "+test=ring +seed=7",
      "+test=counters +seed=8",
      "+test=errors +seed=9",
      "+test=commits +seed=10",
      "+test=cases +seed=11",
      "+test=zeroing +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/urpf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "urpf_lookup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/urpf_top/config.mk",
    "sdc": [
      "constraints/urpf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
