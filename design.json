{
  "top": "tnr",
  "files": [
    "rtl/tnr_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_cells.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/xbus_pipe.sv",
    "rtl/apb_regs.sv",
    "rtl/settings_sync.sv",
    "rtl/hold_ctrl.sv",
    "rtl/row_resync.sv",
    "rtl/input_resync.sv",
    "rtl/cur_store.sv",
    "rtl/win_writer.sv",
    "rtl/win_reader.sv",
    "rtl/sad_lane.sv",
    "rtl/best_select.sv",
    "rtl/fetch_store.sv",
    "rtl/blend.sv",
    "rtl/out_skid.sv",
    "rtl/block_seq.sv",
    "rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "tb/sram_access_pkg.sv",
      "tb/tnr_model_pkg.sv",
      "tb/tnr_stimulus_pkg.sv",
      "tb/tnr_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=backpressure +seed=2",
      "+test=rows,ready_follows_valid",
      "+test=row_end_release,clamp +seed=3",
      "+test=ties +seed=4",
      "+test=registers,refused",
      "+test=resets +seed=5",
      "+test=resets +seed=8",
      "+test=apb_sweep",
      "+test=mixed +seed=6",
      "+test=mixed +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tnr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msample_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
