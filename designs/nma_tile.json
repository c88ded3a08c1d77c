{
  "top": "nma_tile",
  "files": [
    "rtl/nma_pkg.sv",
    "rtl/nma_sync.sv",
    "rtl/nma_clock_gate.sv",
    "rtl/nma_sram_1r1w_128x64.sv",
    "rtl/nma_ring_stage.sv",
    "rtl/nma_ring_node.sv",
    "rtl/nma_job_control.sv",
    "rtl/nma_request_gen.sv",
    "rtl/nma_write_port.sv",
    "rtl/nma_line_buffer.sv",
    "rtl/nma_stream_window.sv",
    "rtl/nma_unpacker.sv",
    "rtl/nma_compare_lane.sv",
    "rtl/nma_bitvec_writer.sv",
    "rtl/nma_row_pairing.sv",
    "rtl/nma_scan_path.sv",
    "rtl/nma_agg_search.sv",
    "rtl/nma_agg_bank.sv",
    "rtl/nma_agg_queue.sv",
    "rtl/nma_agg_dispatch.sv",
    "rtl/nma_aggregator.sv",
    "rtl/nma_tile.sv"
  ],
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/nma_model_pkg.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "Improving In-Memory Database Operations with Acceleration DIMM (AxDIMM), DaMoN 2022"
    ]
  },
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "nma_top_tb",
    "files": [
      "rtl/nma_reset_sync.sv",
      "rtl/nma_reset_pipe.sv",
      "rtl/nma_skid_buffer.sv",
      "rtl/nma_rank_port.sv",
      "rtl/nma_fifo.sv",
      "rtl/nma_rr_arbiter.sv",
      "rtl/nma_crossbar.sv",
      "rtl/nma_station.sv",
      "rtl/nma_irq.sv",
      "rtl/nma_ring_master.sv",
      "rtl/nma_top.sv",
      "model/nma_model_pkg.sv",
      "tb/nma_bench_pkg.sv",
      "tb/nma_test_pkg.sv",
      "tb/nma_rank_model.sv",
      "tb/nma_rank_monitor.sv",
      "tb/nma_ring_host.sv",
      "tb/nma_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_sw",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=agg_widths",
      "+test=agg_shared_bank",
      "+test=scan_wide",
      "+test=agg_table_full",
      "+test=registers",
      "+test=irq_race",
      "+test=scan_widths",
      "+test=rank_collision",
      "+test=stalls"
    ]
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nma_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  }
}
