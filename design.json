{
  "top": "teb_bridge",
  "files": [
    "rtl/teb_pkg.sv",
    "rtl/teb_bridge.sv",
    "rtl/teb_clock_control.sv",
    "rtl/teb_clock_div2.sv",
    "rtl/teb_clock_gate.sv",
    "rtl/teb_clock_mux.sv",
    "rtl/teb_csr.sv",
    "rtl/teb_pacer.sv",
    "rtl/teb_reset_sync.sv",
    "rtl/teb_retx_store.sv",
    "rtl/teb_rx_crossing.sv",
    "rtl/teb_rx_deframer.sv",
    "rtl/teb_rx_order.sv",
    "rtl/teb_rx_path.sv",
    "rtl/teb_sram_2p_128x64.sv",
    "rtl/teb_sram_2p_64x64.sv",
    "rtl/teb_sram_sp_256x64.sv",
    "rtl/teb_sync.sv",
    "rtl/teb_tx_classify.sv",
    "rtl/teb_tx_crossing.sv",
    "rtl/teb_tx_descriptor_store.sv",
    "rtl/teb_tx_framer.sv",
    "rtl/teb_tx_path.sv",
    "rtl/teb_tx_peer_state.sv",
    "rtl/teb_tx_sender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "mac_clk",
      "period_ns": 1.241218,
      "target_ns": 1.241218
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teb_bridge_tb",
    "files": [
      "tb/teb_tb_pkg.sv",
      "tb/teb_tb_channel.sv",
      "tb/teb_tb_csr.sv",
      "tb/teb_tb_frame_checker.sv",
      "tb/teb_tb_tlp_sink.sv",
      "tb/teb_tb_tlp_source.sv",
      "tb/teb_bridge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_mac",
      "+test=reset_cfg",
      "+test=replay",
      "+test=ordering",
      "+test=csr",
      "+test=idle",
      "+test=one_peer",
      "+test=dead_peer",
      "+test=frames",
      "+test=pacing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/teb_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_line_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
