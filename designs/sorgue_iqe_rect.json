{
  "top": "sorgue_iqe",
  "files": [
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_pkg.sv",
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_sync2.sv",
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_reset_sync.sv",
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_clock_gate.sv",
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_sram_2p_256x32.sv",
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_sram_1p_64x64.sv",
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_sram_1p_256x64.sv",
    "build/sorgue_iqe_rev2/source/rtl/common/iqe_sram_1p_256x48.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/window_rom.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/twiddle_rom.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/mult_datapath.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/capture.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/frame_seq.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/window.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/fft_agu.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/butterfly.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/accumulate.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/stat_port.sv",
    "build/sorgue_iqe_rev2/source/rtl/channel/iqe_channel.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/solver_trig.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/solver_divider.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/solver_cmac.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/solver.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/stat_pipe.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/channel_link.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/stat_client.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/stat_reader.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/mem_port_mux.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/reg_if.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/tap_tx.sv",
    "build/sorgue_iqe_rev2/source/rtl/top/sorgue_iqe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "sample_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorgue_iqe_tb",
    "files": [
      "build/sorgue_iqe_rev2/source/tb/iqe_tb_pkg.sv",
      "build/sorgue_iqe_rev2/source/tb/sorgue_iqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=duty",
      "+test=mixed",
      "+test=lowlevel +seed=2",
      "+test=resets +seed=3",
      "+test=sweep_core",
      "+test=sweep_sample",
      "+test=tap_reset",
      "+test=readback",
      "+test=fullscale",
      "+test=registers",
      "+test=gates_open"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqe_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "iqe_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sorgue_iqe/rules.mk",
    "sdc": [
      "constraints/sorgue_iqe_rect/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}