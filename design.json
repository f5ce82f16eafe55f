{
  "top": "kiensa_rde",
  "files": [
    "rtl/rde_icg.sv",
    "rtl/rde_sync.sv",
    "rtl/rde_rst_sync.sv",
    "rtl/rde_clkmux.sv",
    "rtl/rde_clkbuf.sv",
    "rtl/rde_sram_1p_64x256.sv",
    "rtl/rde_sram_2c_64x64.sv",
    "rtl/rde_clkrst.sv",
    "rtl/rde_snapshot.sv",
    "rtl/rde_apb.sv",
    "rtl/rde_fifo_wr.sv",
    "rtl/rde_fifo.sv",
    "rtl/rde_fifo_rd.sv",
    "rtl/rde_parser.sv",
    "rtl/rde_scanner.sv",
    "rtl/rde_lane.sv",
    "rtl/rde_pktctl.sv",
    "rtl/rde_xbar.sv",
    "rtl/rde_ring.sv",
    "rtl/rde_egress.sv",
    "rtl/rde_occ.sv",
    "rtl/kiensa_rde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pll_ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kiensa_rde_tb",
    "files": [
      "tb/rde_model.sv",
      "tb/rde_tb_pkg.sv",
      "tb/kiensa_rde_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+14",
      "+test=latency +verilator+rand+reset+2 +verilator+seed+18",
      "+test=long +verilator+rand+reset+2 +verilator+seed+22",
      "+test=midsize +verilator+rand+reset+2 +verilator+seed+26",
      "+test=shapes +verilator+rand+reset+2 +verilator+seed+30",
      "+test=formats +verilator+rand+reset+2 +verilator+seed+27",
      "+test=drops +verilator+rand+reset+2 +verilator+seed+34",
      "+test=egress +verilator+rand+reset+2 +verilator+seed+2",
      "+test=overflow +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/rde_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "kiensa_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/kiensa_rde_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
