{
  "top": "evb_top",
  "files": [
    "rtl/evb_pkg.sv",
    "rtl/evb_clock_gate.sv",
    "rtl/evb_clock_mux.sv",
    "rtl/evb_sync.sv",
    "rtl/evb_reset_sync.sv",
    "rtl/evb_compare_exchange.sv",
    "rtl/evb_band_input.sv",
    "rtl/evb_presence.sv",
    "rtl/evb_window.sv",
    "rtl/evb_slots.sv",
    "rtl/evb_window_check.sv",
    "rtl/evb_adjacency.sv",
    "rtl/evb_band_sums.sv",
    "rtl/evb_sorter.sv",
    "rtl/evb_result_chain.sv",
    "rtl/evb_ring_segment.sv",
    "rtl/evb_band.sv",
    "rtl/evb_merge.sv",
    "rtl/evb_event_time.sv",
    "rtl/evb_energy.sv",
    "rtl/evb_record.sv",
    "rtl/evb_buffer.sv",
    "rtl/evb_sram.sv",
    "rtl/evb_readout.sv",
    "rtl/evb_ring_top.sv",
    "rtl/evb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evb_tb",
    "files": [
      "tb/evb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=model +case=mixed_default",
      "+test=model +case=mixed_isolation",
      "+test=model +case=full_tile",
      "+test=bands +seed=1",
      "+test=window +seed=2",
      "+test=ring +seed=3",
      "+test=backpressure +seed=4",
      "+test=core_reset +seed=5",
      "+test=both_resets +seed=6 +verilator+seed+11 +verilator+rand+reset+2",
      "+test=both_resets +seed=7 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evb_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "evb_band"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/evb_top/config.mk",
    "sdc": [
      "constraints/evb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
