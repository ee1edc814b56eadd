{
  "top": "agnel_channel",
  "files": [
    "rtl/common/agnel_clock_gate.sv",
    "rtl/common/agnel_reset_sync.sv",
    "rtl/common/agnel_sram_1p.sv",
    "rtl/common/agnel_sram_2p.sv",
    "rtl/common/agnel_sync.sv",
    "rtl/channel/agnel_channel.sv",
    "rtl/channel/burst_track.sv",
    "rtl/channel/chan_ctrl.sv",
    "rtl/channel/eb_rx.sv",
    "rtl/channel/err_flags.sv",
    "rtl/channel/hist_rmw.sv",
    "rtl/channel/prbs_check.sv",
    "rtl/channel/upat_lock.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_rx",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agnel_ed_tb",
    "files": [
      "rtl/top/agnel_ed.sv",
      "rtl/top/apb_slave.sv",
      "rtl/top/event_log.sv",
      "rtl/top/fec_lane.sv",
      "rtl/top/fec_stats.sv",
      "rtl/top/reg_file.sv",
      "rtl/top/tx_stage.sv",
      "tb/agnel_ed_tb.sv",
      "tb/agnel_sync_jitter.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "AGNEL_SYNC_JITTER"
    ],
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=upat_last",
      "+test=upat_recurring",
      "+test=reset_core",
      "+test=reset_rx +sync_jitter +sync_late=u_rx_ready_sync",
      "+test=reset_apb",
      "+test=bursty",
      "+test=hist_merge",
      "+test=hist_access",
      "+test=fec_drift",
      "+test=zero_data",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/agnel.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/agnel_channel/config.mk",
    "sdc": [
      "constraints/agnel_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_mwords_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}