{
  "top": "castres_spy",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/lane/align_buffer.sv",
    "rtl/lane/capture_sequencer.sv",
    "rtl/lane/lane_clocking.sv",
    "rtl/lane/link_capture.sv",
    "rtl/lane/link_fifo.sv",
    "rtl/lane/record_fifo.sv",
    "rtl/lane/ref_greater.sv",
    "rtl/lane/ref_merge.sv",
    "rtl/lane/ref_pipeline.sv",
    "rtl/lane/ref_row_sort.sv",
    "rtl/lane/ref_seed_finder.sv",
    "rtl/lane/ref_sum3.sv",
    "rtl/lane/ref_window_sum.sv",
    "rtl/lane/spy_lane.sv",
    "rtl/lane/word_comparator.sv",
    "rtl/common/register_slice.sv",
    "rtl/top/axi_clock_divider.sv",
    "rtl/top/axi_slave.sv",
    "rtl/top/capture_arming.sv",
    "rtl/top/castres_spy.sv",
    "rtl/top/irq_tree.sv",
    "rtl/top/lane_end_stage.sv",
    "rtl/top/lane_spine.sv",
    "rtl/top/mismatch_merge.sv",
    "rtl/top/register_file.sv",
    "rtl/top/spy_ram_256x128.sv",
    "rtl/top/spy_ram_64x256.sv",
    "rtl/top/sram_readback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lnk_clk0",
      "period_ns": 3.118,
      "target_ns": 3.118
    },
    {
      "port": "lnk_clk1",
      "period_ns": 3.118,
      "target_ns": 3.118
    },
    {
      "port": "lnk_clk2",
      "period_ns": 3.118,
      "target_ns": 3.118
    },
    {
      "port": "lnk_clk3",
      "period_ns": 3.118,
      "target_ns": 3.118
    },
    {
      "port": "lnk_clk4",
      "period_ns": 3.118,
      "target_ns": 3.118
    },
    {
      "port": "lnk_clk5",
      "period_ns": 3.118,
      "target_ns": 3.118
    },
    {
      "port": "lnk_clk6",
      "period_ns": 3.118,
      "target_ns": 3.118
    },
    {
      "port": "lnk_clk7",
      "period_ns": 3.118,
      "target_ns": 3.118
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "castres_spy_tb",
    "files": [
      "tb/spy_tb_pkg.sv",
      "tb/link_clock_source.sv",
      "tb/castres_spy_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cluster_vectors.hex"
    ],
    "seconds": 11,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=alignment",
      "+test=framing",
      "+test=resets",
      "+test=storm",
      "+test=axi",
      "+test=replay",
      "+test=drain",
      "+test=lanereset",
      "+test=vectors",
      "+test=stalls"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/castres_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "spy_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/castres_spy.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
