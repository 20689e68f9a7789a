{
  "top": "upstream_deframer",
  "files": [
    "rtl/common/deframer_pkg.sv",
    "rtl/decoder/gf_pkg.sv",
    "rtl/reassembly/reassembly_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux2.sv",
    "rtl/common/clock_or2.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/lane/lane_clock_mux.sv",
    "rtl/lane/frame_timer.sv",
    "rtl/lane/descriptor_crossing.sv",
    "rtl/lane/grant_queue.sv",
    "rtl/lane/burst_window.sv",
    "rtl/lane/delimiter_search.sv",
    "rtl/lane/word_aligner.sv",
    "rtl/lane/descrambler.sv",
    "rtl/lane/syndrome_unit.sv",
    "rtl/lane/codeword_packer.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/syndrome_crossing.sv",
    "rtl/lane/lane_rx.sv",
    "rtl/decoder/codeword_buffer.sv",
    "rtl/decoder/decode_scheduler.sv",
    "rtl/decoder/key_equation_solver.sv",
    "rtl/decoder/chien_forney.sv",
    "rtl/decoder/rs_decoder.sv",
    "rtl/reassembly/hec_syndrome.sv",
    "rtl/reassembly/stream_queue.sv",
    "rtl/reassembly/hold_pool.sv",
    "rtl/reassembly/grant_prefetch.sv",
    "rtl/reassembly/header_parser.sv",
    "rtl/reassembly/reassembly_lane.sv",
    "rtl/reassembly/context_crossbar.sv",
    "rtl/reassembly/context_bank.sv",
    "rtl/reassembly/egress_arbiter.sv",
    "rtl/reassembly/reassembly.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/register_file.sv",
    "rtl/top/grant_manager.sv",
    "rtl/top/upstream_deframer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_hi0",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_hi1",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_hi2",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_hi3",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_lo0",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "lane_lo1",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "lane_lo2",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "lane_lo3",
      "period_ns": 12.86,
      "target_ns": 12.86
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
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upstream_deframer_tb",
    "files": [
      "tb/deframer_bench_if.sv",
      "tb/bench_code_pkg.sv",
      "tb/bench_traffic_pkg.sv",
      "tb/bench_run_pkg.sv",
      "tb/upstream_deframer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=sustained +seed=1",
      "+test=lo +seed=2",
      "+test=rate +seed=3",
      "+test=errors +seed=4",
      "+test=loss +seed=5",
      "+test=stress +seed=6",
      "+test=crossbar +seed=7",
      "+test=reset_lane +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_ring +seed=10",
      "+test=late_lo_burst +seed=19",
      "+test=cases +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/deframer.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "lane_rx"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/upstream_deframer/hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
