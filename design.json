{
  "top": "minivet",
  "files": [
    "rtl/minivet_pkg.sv",
    "rtl/region_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_3ff.sv",
    "rtl/set_reset_flop.sv",
    "rtl/scan_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/sync_fifo.sv",
    "rtl/pix_fifo.sv",
    "rtl/pix_if.sv",
    "rtl/bg_sub.sv",
    "rtl/line_ctrl.sv",
    "rtl/linebuf.sv",
    "rtl/kernel_lane.sv",
    "rtl/kernel_sum.sv",
    "rtl/pixel_path.sv",
    "rtl/resp_buf.sv",
    "rtl/nms.sv",
    "rtl/column_station.sv",
    "rtl/labeler.sv",
    "rtl/region_table.sv",
    "rtl/centroid_div.sv",
    "rtl/record_out.sv",
    "rtl/region_path.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_regs.sv",
    "rtl/reset_ctrl.sv",
    "rtl/rec_clock.sv",
    "rtl/minivet_core.sv",
    "rtl/minivet.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pix_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "spi_sclk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "minivet_tb",
    "files": [
      "tb/minivet_tb_pkg.sv",
      "tb/minivet_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=latency",
      "+case=merges",
      "+case=extended",
      "+case=exhaustion",
      "+case=offsets",
      "+case=resets,done_after_last,reset_in_flow,reset_count",
      "+case=fifo_stop,overflow,irq,merge_chain,read_holds,edges,open_reset",
      "+case=merge_tail,reuse,retired_slot,queue_drop,link_reads",
      "+case=frame_stop,clockstop,capture",
      "+case=comb,holds,linked_comb,alternating_links,last_row",
      "+case=alternating_teeth,bar_comb,alternation_linked,alternation_unlinked"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/minivet_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/minivet_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
