{
  "top": "spy_lane",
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
    "rtl/lane/word_comparator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "lnk_clk",
      "period_ns": 3.118,
      "target_ns": 3.118
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "castres_spy_tb",
    "files": [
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
      "rtl/top/sram_readback.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/spy_tb_pkg.sv",
      "tb/link_clock_source.sv",
      "tb/castres_spy_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cluster_vectors.hex"
    ],
    "seconds": 9,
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
      "+test=stalls"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/castres_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/spy_lane.func.sdc"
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
