{
  "top": "falaise_ntt",
  "files": [
    "build/eco/range_check/src/rtl/ntt_pkg.sv",
    "build/eco/range_check/src/rtl/ntt_carry_save_pkg.sv",
    "build/eco/range_check/src/rtl/ntt_secded_pkg.sv",
    "build/eco/range_check/src/rtl/ntt_entry_pkg.sv",
    "build/eco/range_check/src/rtl/ntt_clock_gate.sv",
    "build/eco/range_check/src/rtl/ntt_stream_fifo.sv",
    "build/eco/range_check/src/rtl/ntt_secded_encoder.sv",
    "build/eco/range_check/src/rtl/ntt_secded_decoder.sv",
    "build/eco/range_check/src/rtl/ntt_sequencer.sv",
    "build/eco/range_check/src/rtl/ntt_entry.sv",
    "build/eco/range_check/src/rtl/ntt_ram_twiddle.sv",
    "build/eco/range_check/src/rtl/ntt_ram_delay.sv",
    "build/eco/range_check/src/rtl/ntt_delay_line.sv",
    "build/eco/range_check/src/rtl/ntt_lane_exchange.sv",
    "build/eco/range_check/src/rtl/ntt_carry_save.sv",
    "build/eco/range_check/src/rtl/ntt_sparse_register.sv",
    "build/eco/range_check/src/rtl/ntt_butterfly.sv",
    "build/eco/range_check/src/rtl/ntt_twiddle_pages.sv",
    "build/eco/range_check/src/rtl/ntt_stage_pair.sv",
    "build/eco/range_check/src/rtl/ntt_ram_bank.sv",
    "build/eco/range_check/src/rtl/falaise_ntt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "falaise_ntt_tb",
    "files": [
      "build/eco/range_check/src/tb/axis_hold_check.sv",
      "build/eco/range_check/src/tb/falaise_ntt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/range_check/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=start +seed=1",
      "+test=lengths_forward +seed=2",
      "+test=lengths_inverse +seed=3",
      "+test=mixed +seed=4",
      "+test=flush +seed=5",
      "+test=resets +seed=6",
      "+test=random_start +seed=10 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=stalls +seed=7",
      "+test=protocol +seed=8",
      "+test=secded +seed=9",
      "+test=schedule +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/range_check/src/model/engine.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "ntt_stage_pair",
    "ntt_entry"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/falaise_ntt/config.mk",
    "sdc": [
      "constraints/falaise_ntt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
