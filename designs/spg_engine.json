{
  "top": "spg_engine",
  "files": [
    "rtl/spg_pkg.sv",
    "rtl/lib/spg_clock_gate.sv",
    "rtl/lib/spg_keep_buffer.sv",
    "rtl/lib/spg_reset_sync.sv",
    "rtl/lib/spg_rowbuf_ram.sv",
    "rtl/lib/spg_sram_256x128.sv",
    "rtl/lib/spg_sram_256x32.sv",
    "rtl/lib/spg_sram_256x64.sv",
    "rtl/lib/spg_sram_64x256.sv",
    "rtl/lib/spg_sync2.sv",
    "rtl/tile/spg_a_queue.sv",
    "rtl/tile/spg_b_request.sv",
    "rtl/tile/spg_drain.sv",
    "rtl/tile/spg_fadd.sv",
    "rtl/tile/spg_fifo.sv",
    "rtl/tile/spg_find_first.sv",
    "rtl/tile/spg_fmul.sv",
    "rtl/tile/spg_fp_round.sv",
    "rtl/tile/spg_issue_check.sv",
    "rtl/tile/spg_lane.sv",
    "rtl/tile/spg_popcount.sv",
    "rtl/tile/spg_rank.sv",
    "rtl/tile/spg_row_buffers.sv",
    "rtl/tile/spg_symbolic.sv",
    "rtl/tile/spg_tile.sv",
    "rtl/tile/spg_tile_ports.sv",
    "rtl/top/allocator.sv",
    "rtl/top/axi_rd.sv",
    "rtl/top/axi_slice.sv",
    "rtl/top/axi_wr.sv",
    "rtl/top/csr.sv",
    "rtl/top/dispatch_stream.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/fetch_align.sv",
    "rtl/top/fetcher.sv",
    "rtl/top/merge_queue.sv",
    "rtl/top/reg_front.sv",
    "rtl/top/top_fifo.sv",
    "rtl/top/write_merge.sv",
    "rtl/top/xbar.sv",
    "rtl/spg_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "spg_tb",
    "files": [
      "tb/spg_tb_pkg.sv",
      "tb/spg_tb.sv",
      "tb/spg_tb_axi_checker.sv",
      "tb/spg_tb_axi_fabric.sv",
      "tb/spg_tb_reg_checker.sv",
      "tb/spg_tb_reg_host.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=batches",
      "+test=slots",
      "+test=even_rows",
      "+test=axi_extremes",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/spg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "spg_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spg_engine/config.mk",
    "sdc": [
      "constraints/spg_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_products_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
