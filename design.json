{
  "top": "link_tracker",
  "files": [
    "rtl/link/link_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/header_store.sv",
    "rtl/lib/staging_store.sv",
    "rtl/lib/replay_store.sv",
    "rtl/link/pointer_handshake.sv",
    "rtl/link/lane_receiver.sv",
    "rtl/link/elastic_reader.sv",
    "rtl/link/deskew_framer.sv",
    "rtl/link/transmit_fifo.sv",
    "rtl/link/transmit_framer.sv",
    "rtl/core/lowest_select.sv",
    "rtl/core/config_registers.sv",
    "rtl/core/link_round.sv",
    "rtl/core/link_control.sv",
    "rtl/core/request_intake.sv",
    "rtl/core/transaction_table.sv",
    "rtl/core/flit_decoder.sv",
    "rtl/core/match_unit.sv",
    "rtl/core/replay_unit.sv",
    "rtl/core/transmit_packer.sv",
    "rtl/core/transaction_core.sv",
    "rtl/link_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pipe_rx0_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_rx1_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_rx2_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_rx3_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_rx4_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_rx5_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_rx6_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_rx7_clk",
      "period_ns": 1.999,
      "target_ns": 1.999
    },
    {
      "port": "pipe_tx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "port": "pipe_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_rx7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pipe_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "link_tracker_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/link_partner.sv",
      "tb/link_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=config",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=lane3_reset",
      "+test=core_reset_edge",
      "+test=response_burst",
      "+test=skew_align",
      "+test=meeting",
      "+test=model_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/link_tracker_func.sdc"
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