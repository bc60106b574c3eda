{
  "top": "iqe_channel",
  "files": [
    "rtl/common/iqe_pkg.sv",
    "rtl/common/iqe_sync2.sv",
    "rtl/common/iqe_reset_sync.sv",
    "rtl/common/iqe_clock_gate.sv",
    "rtl/common/iqe_sram_2p_256x32.sv",
    "rtl/common/iqe_sram_1p_64x64.sv",
    "rtl/common/iqe_sram_1p_256x64.sv",
    "rtl/common/iqe_sram_1p_256x48.sv",
    "rtl/channel/window_rom.sv",
    "rtl/channel/twiddle_rom.sv",
    "rtl/channel/mult_datapath.sv",
    "rtl/channel/capture.sv",
    "rtl/channel/frame_seq.sv",
    "rtl/channel/window.sv",
    "rtl/channel/fft_agu.sv",
    "rtl/channel/butterfly.sv",
    "rtl/channel/accumulate.sv",
    "rtl/channel/stat_port.sv",
    "rtl/channel/iqe_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "rtl/top/solver_trig.sv",
      "rtl/top/solver_divider.sv",
      "rtl/top/solver_cmac.sv",
      "rtl/top/solver.sv",
      "rtl/top/stat_pipe.sv",
      "rtl/top/channel_link.sv",
      "rtl/top/stat_client.sv",
      "rtl/top/stat_reader.sv",
      "rtl/top/mem_port_mux.sv",
      "rtl/top/reg_if.sv",
      "rtl/top/tap_tx.sv",
      "rtl/top/sorgue_iqe.sv",
      "tb/iqe_tb_pkg.sv",
      "tb/sorgue_iqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqe_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iqe_channel/rules.mk",
    "sdc": [
      "constraints/iqe_channel_160/func.sdc"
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
