{
  "top": "doa_engine",
  "files": [
    "rtl/lane_tables.sv",
    "rtl/core_tables.sv",
    "rtl/compressor_3to2.sv",
    "rtl/prefix_adder.sv",
    "rtl/lane_accumulator.sv",
    "rtl/lane_align.sv",
    "rtl/booth_partial_products.sv",
    "rtl/compressor_4to2.sv",
    "rtl/lane_product.sv",
    "rtl/round_saturate.sv",
    "rtl/lane.sv",
    "rtl/round_nearest_even.sv",
    "rtl/amplitude_normalizer.sv",
    "rtl/bin_power_unit.sv",
    "models/ICGx1_ASAP7_75t_L.v",
    "rtl/clock_gate.sv",
    "rtl/covariance_pass.sv",
    "rtl/denominator_unit.sv",
    "rtl/dictionary_access.sv",
    "rtl/dictionary_reader.sv",
    "rtl/exponent_unit.sv",
    "rtl/saturate16.sv",
    "rtl/factor_pass.sv",
    "rtl/booth_encoder.sv",
    "rtl/substitution_store.sv",
    "rtl/lane_array.sv",
    "rtl/pivot_registers.sv",
    "rtl/power_pass.sv",
    "rtl/reciprocal_unit.sv",
    "rtl/scale_unit.sv",
    "rtl/sequencer.sv",
    "rtl/solve_pass.sv",
    "rtl/engine_core.sv",
    "rtl/sync2.sv",
    "rtl/reg_backend.sv",
    "rtl/reg_frontend.sv",
    "models/AO22x1_ASAP7_75t_L.v",
    "rtl/reset_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/result_stream.sv",
    "models/fakeregfile_128x64.v",
    "rtl/rf_1r1w_128x64.sv",
    "rtl/snapshot_ingest.sv",
    "models/fakeram7_128x64.v",
    "rtl/sram_1rw_128x64.sv",
    "models/fakeram_256x128.v",
    "rtl/sram_1rw_256x128.sv",
    "rtl/doa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doa_engine_tb",
    "files": [
      "tb/doa_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_reg +seed=4 +cases=tests/cases/reset_reg",
      "+test=pivot_floor0 +seed=8",
      "+test=saturation,scaling,dict_busy,framing,first_access,reset_core,backpressure,iter_max,iter_min +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/doa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/doa_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
