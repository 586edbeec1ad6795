{
  "top": "tiadc_cal",
  "files": [
    "rtl/cal_sync.sv",
    "rtl/cal_reset_sync.sv",
    "rtl/cal_clock_gate.sv",
    "rtl/cal_sram_2p_256x16.sv",
    "rtl/cal_sram_1p_256x64.sv",
    "rtl/cal_sram_1p_256x48.sv",
    "rtl/cal_async_fifo.sv",
    "rtl/cal_lane_rx.sv",
    "rtl/cal_lane_align.sv",
    "rtl/cal_dither.sv",
    "rtl/cal_correct.sv",
    "rtl/cal_tap_mult.sv",
    "rtl/cal_equalizer.sv",
    "rtl/cal_output.sv",
    "rtl/cal_capture.sv",
    "rtl/cal_correlator.sv",
    "rtl/cal_lms_mult.sv",
    "rtl/cal_lms.sv",
    "rtl/cal_ring_regs.sv",
    "rtl/cal_ring_slave.sv",
    "rtl/cal_bus_pipe.sv",
    "rtl/tiadc_cal.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane0_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane1_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane2_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane3_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tiadc_cal_tb",
    "files": [
      "tb/tiadc_cal_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=commit",
      "+test=converge",
      "+test=state",
      "+test=track",
      "+test=resets",
      "+test=drift",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tiadc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/tiadc_cal.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A frequency independent method for adaptive correction of Time Interleaved Analog to Digital Converters, Sections III and IV",
      "Time-Interleaved Analog-to-Digital-Converters: Modeling, Blind Identification and Digital Correction of Frequency Response Mismatches, Chapter 3 and Section 4.2"
    ]
  }
}