{
  "top": "lanark_atx",
  "files": [
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/window_ram.sv",
    "rtl/shadow_ram.sv",
    "rtl/ingest_ram.sv",
    "rtl/crossing_clear_read.sv",
    "rtl/crossing_clear_write.sv",
    "rtl/ingest_gray_pointer.sv",
    "rtl/ingest_rx.sv",
    "rtl/ingest_fifo.sv",
    "rtl/ingest_dispatch.sv",
    "rtl/cfg_ctrl.sv",
    "rtl/readback_tx.sv",
    "rtl/shadow_engine.sv",
    "rtl/up_receiver.sv",
    "rtl/lane_gearbox.sv",
    "rtl/lane_packetizer.sv",
    "rtl/rs_encoder.sv",
    "rtl/lane_replay.sv",
    "rtl/lane_output.sv",
    "rtl/lane.sv",
    "rtl/lanark_atx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "up_clk[0]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "up_clk[1]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "up_clk[2]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "up_clk[3]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "up_clk[4]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "up_clk[5]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "up_clk[6]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "up_clk[7]",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[0]",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[1]",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[2]",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[3]",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[4]",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[5]",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[6]",
      "active": "low",
      "sync": false
    },
    {
      "port": "up_rst_n[7]",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lanark_atx_tb",
    "files": [
      "tb/lanark_atx_ref_pkg.sv",
      "tb/lanark_atx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=replay",
      "+test=config",
      "+test=errors",
      "+test=shadow",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=sweep +seed=5 +verilator+rand+reset+2",
      "+test=ordering",
      "+test=readback"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lanark_atx_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lanark_atx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Modular Refinement - 2"
    ]
  }
}
