{
  "top": "pcie_dll",
  "files": [
    "rtl/pcie_pkg.sv",
    "rtl/lane/pcie_lane_pkg.sv",
    "rtl/rx/pcie_rx_pkg.sv",
    "rtl/train/pcie_train_pkg.sv",
    "rtl/tx/pcie_tx_pkg.sv",
    "rtl/cfg/pcie_cfg_regs.sv",
    "rtl/dltx/pcie_dl_intake.sv",
    "rtl/dltx/pcie_dltx.sv",
    "rtl/dltx/pcie_fc_tx.sv",
    "rtl/dltx/pcie_replay_buffer.sv",
    "rtl/dltx/pcie_replay_ctrl.sv",
    "rtl/lane/pcie_lane_column.sv",
    "rtl/lane/pcie_lane_deskew.sv",
    "rtl/lane/pcie_lane_os_detect.sv",
    "rtl/lane/pcie_lane_pclk_control.sv",
    "rtl/lane/pcie_lane_rx_decode.sv",
    "rtl/lane/pcie_lane_rx_fifo.sv",
    "rtl/lane/pcie_lane_tx.sv",
    "rtl/lane/pcie_lane_tx_write.sv",
    "rtl/lane/pcie_lanes.sv",
    "rtl/lib/pcie_clock_gate.sv",
    "rtl/lib/pcie_reset_sync.sv",
    "rtl/lib/pcie_sram_256x64.sv",
    "rtl/lib/pcie_sram_64x28.sv",
    "rtl/lib/pcie_sync_bit.sv",
    "rtl/rx/pcie_dl_init.sv",
    "rtl/rx/pcie_dl_rx.sv",
    "rtl/rx/pcie_dllp_rx.sv",
    "rtl/rx/pcie_fc_rx.sv",
    "rtl/rx/pcie_rx.sv",
    "rtl/rx/pcie_rx_buffer.sv",
    "rtl/rx/pcie_rx_deframer.sv",
    "rtl/rx/pcie_rx_lcrc_check.sv",
    "rtl/train/pcie_event_counters.sv",
    "rtl/train/pcie_ltssm.sv",
    "rtl/train/pcie_os_gen.sv",
    "rtl/train/pcie_pipe_ctrl_core.sv",
    "rtl/train/pcie_pipe_ctrl_pclk.sv",
    "rtl/train/pcie_tick.sv",
    "rtl/tx/pcie_dllp_tx.sv",
    "rtl/tx/pcie_tx.sv",
    "rtl/tx/pcie_tx_arbiter.sv",
    "rtl/tx/pcie_tx_framer.sv",
    "rtl/pcie_dll.sv"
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
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/partner/pcie_ref_pkg.sv",
      "tb/pcie_tb_pkg.sv",
      "tb/partner/pcie_partner.sv",
      "tb/pcie_dll_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=train +pclk_jitter_ps=400",
      "+test=workload",
      "+test=errors",
      "+test=nak_latency",
      "+test=resets",
      "+test=l1 +pclk_jitter_ps=400",
      "+test=rx_backpressure",
      "+test=axi",
      "+test=replay",
      "+test=short_tlps",
      "+test=dllp_pairs",
      "+test=cfg_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/partner/pcie_ref_pkg.sv",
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
