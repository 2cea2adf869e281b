{
  "top": "pcie_dll",
  "files": [
    "build/r12/src/rtl/pcie_pkg.sv",
    "build/r12/src/rtl/lane/pcie_lane_pkg.sv",
    "build/r12/src/rtl/rx/pcie_rx_pkg.sv",
    "build/r12/src/rtl/train/pcie_train_pkg.sv",
    "build/r12/src/rtl/tx/pcie_tx_pkg.sv",
    "build/r12/src/rtl/cfg/pcie_cfg_regs.sv",
    "build/r12/src/rtl/dltx/pcie_dl_intake.sv",
    "build/r12/src/rtl/dltx/pcie_dltx.sv",
    "build/r12/src/rtl/dltx/pcie_fc_tx.sv",
    "build/r12/src/rtl/dltx/pcie_replay_buffer.sv",
    "build/r12/src/rtl/dltx/pcie_replay_ctrl.sv",
    "build/r12/src/rtl/lane/pcie_lane_column.sv",
    "build/r12/src/rtl/lane/pcie_lane_deskew.sv",
    "build/r12/src/rtl/lane/pcie_lane_os_detect.sv",
    "build/r12/src/rtl/lane/pcie_lane_pclk_control.sv",
    "build/r12/src/rtl/lane/pcie_lane_rx_decode.sv",
    "build/r12/src/rtl/lane/pcie_lane_rx_fifo.sv",
    "build/r12/src/rtl/lane/pcie_lane_tx.sv",
    "build/r12/src/rtl/lane/pcie_lane_tx_write.sv",
    "build/r12/src/rtl/lane/pcie_lanes.sv",
    "build/r12/src/rtl/lib/pcie_clock_gate.sv",
    "build/r12/src/rtl/lib/pcie_reset_sync.sv",
    "build/r12/src/rtl/lib/pcie_sram_256x64.sv",
    "build/r12/src/rtl/lib/pcie_sram_64x28.sv",
    "build/r12/src/rtl/lib/pcie_sync_bit.sv",
    "build/r12/src/rtl/rx/pcie_dl_init.sv",
    "build/r12/src/rtl/rx/pcie_dl_rx.sv",
    "build/r12/src/rtl/rx/pcie_dllp_rx.sv",
    "build/r12/src/rtl/rx/pcie_fc_rx.sv",
    "build/r12/src/rtl/rx/pcie_rx.sv",
    "build/r12/src/rtl/rx/pcie_rx_buffer.sv",
    "build/r12/src/rtl/rx/pcie_rx_deframer.sv",
    "build/r12/src/rtl/rx/pcie_rx_lcrc_check.sv",
    "build/r12/src/rtl/train/pcie_event_counters.sv",
    "build/r12/src/rtl/train/pcie_ltssm.sv",
    "build/r12/src/rtl/train/pcie_os_gen.sv",
    "build/r12/src/rtl/train/pcie_pipe_ctrl_core.sv",
    "build/r12/src/rtl/train/pcie_pipe_ctrl_pclk.sv",
    "build/r12/src/rtl/train/pcie_tick.sv",
    "build/r12/src/rtl/tx/pcie_dllp_tx.sv",
    "build/r12/src/rtl/tx/pcie_tx.sv",
    "build/r12/src/rtl/tx/pcie_tx_arbiter.sv",
    "build/r12/src/rtl/tx/pcie_tx_framer.sv",
    "build/r12/src/rtl/pcie_dll.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    },
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pclk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcie_dll_tb",
    "files": [
      "build/r12/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/r12/src/tb/models/fakeram_256x64.sv",
      "build/r12/src/tb/models/fakeram7_64x28.sv",
      "build/r12/src/tb/partner/pcie_ref_pkg.sv",
      "build/r12/src/tb/pcie_tb_pkg.sv",
      "build/r12/src/tb/partner/pcie_partner.sv",
      "build/r12/src/tb/pcie_dll_tb.sv"
    ],
    "inc": [
      "build/r12/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=train +pclk_jitter_ps=400",
      "+test=workload",
      "+test=errors,eieos_interval,updatefc_floor,core_reset_8gt",
      "+test=nak_latency,ack_pair_order,replay_timer_read_after_ack,replay_timer_read_purge",
      "+test=resets,pclk_reset_request,pclk_reset_rate,skp_after_eds,pclk_reset_32gt,pclk_reset_l0",
      "+test=l1 +pclk_jitter_ps=400",
      "+test=short_tlp_rate,rx_backpressure,replay_timer_idle,replay_timer_read",
      "+test=axi,link_disable_in_tlp,hot_reset_32gt",
      "+test=replay,replay_reload,ack_range_pair",
      "+test=short_tlps,lane_stop,skp_removed_8b10b,skp_without_eds,skp_after_os,lane_lock_loss",
      "+test=dllp_pairs,polling_surplus,detect_unanswered,disable_retrain",
      "+test=cfg_reset,credits_link_down,recovery_idle_surplus,core_reset_idle,core_reset_32gt +link_down=disable +rx_behind=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/r12/src/tb/partner/pcie_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_link_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
