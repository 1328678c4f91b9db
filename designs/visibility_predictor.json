{
  "top": "visibility_predictor",
  "files": [
    "rtl/regfile_128x64.sv",
    "rtl/engine_station_table.sv",
    "rtl/engine_baseline_sequencer.sv",
    "rtl/engine_term_multiplier.sv",
    "rtl/engine_term_scaler.sv",
    "rtl/engine_accumulator.sv",
    "rtl/engine_drain.sv",
    "rtl/baseline_engine.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/jones_multiplier.sv",
    "rtl/jones_complex_multiplier.sv",
    "rtl/jones_matrix_product.sv",
    "rtl/jones_beam_interpolator.sv",
    "rtl/jones_credit_counter.sv",
    "rtl/jones_broadcast.sv",
    "rtl/jones_sequencer.sv",
    "rtl/jones_unit.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/load_unit.sv",
    "rtl/ring_node.sv",
    "rtl/ring_core_port.sv",
    "rtl/broadcast_station.sv",
    "rtl/table_credit_tracker.sv",
    "rtl/drain_fifo.sv",
    "rtl/drain_unit.sv",
    "rtl/visibility_predictor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "visibility_predictor_tb",
    "files": [
      "tb/visibility_predictor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=edges",
      "+test=sources256",
      "+test=ring",
      "+test=resets +seed=3",
      "+test=resets +seed=4",
      "+test=sweep",
      "+test=ring_reset_status +seed=5",
      "+test=ring_reset_status +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/visibility_model.py",
  "macros": [
    "jones_unit",
    "baseline_engine",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/visibility_predictor/config.mk",
    "sdc": [
      "constraints/visibility_predictor.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_source_cycles",
    "claimed": 372
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
