{
  "top": "ll_port",
  "files": [
    "rtl/ll_pkg.sv",
    "rtl/ll_afifo.sv",
    "rtl/ll_apb.sv",
    "rtl/ll_clkgen.sv",
    "rtl/ll_clkmux2.sv",
    "rtl/ll_clkor2.sv",
    "rtl/ll_crc16.sv",
    "rtl/ll_crd_xfer.sv",
    "rtl/ll_hot.sv",
    "rtl/ll_icg.sv",
    "rtl/ll_ram_128x64.sv",
    "rtl/ll_rst_sync.sv",
    "rtl/ll_rstgen.sv",
    "rtl/ll_rx_egress.sv",
    "rtl/ll_rx_link.sv",
    "rtl/ll_rx_unpack.sv",
    "rtl/ll_rxb.sv",
    "rtl/ll_sync.sv",
    "rtl/ll_tx_arb.sv",
    "rtl/ll_tx_ingress.sv",
    "rtl/ll_tx_link.sv",
    "rtl/ll_tx_pack.sv",
    "rtl/ll_txq.sv",
    "rtl/ll_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_hi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "phy_lo",
      "period_ns": 1.42857,
      "target_ns": 1.42857
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rst_phy_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ll_port_tb",
    "files": [
      "tb/ll_ref_pkg.sv",
      "tb/ll_tb_pkg.sv",
      "tb/ll_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_lo",
      "+test=replay",
      "+test=init",
      "+test=rate_change",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_phy +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_apb_all +verilator+rand+reset+2 +verilator+seed+4",
      "+test=vn_fallback",
      "+test=hot_saturation",
      "+test=backpressure",
      "+test=apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/ll_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ll_port_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_util_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}