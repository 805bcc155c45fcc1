{
  "top": "pa_lane",
  "files": [
    "rtl/common/pa_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/lane_pkg.sv",
    "rtl/lane/lane_decoder.sv",
    "rtl/lane/lane_elastic_rx.sv",
    "rtl/lane/lane_elastic_tx.sv",
    "rtl/lane/lane_encoder.sv",
    "rtl/lane/lane_event_sync.sv",
    "rtl/lane/lane_pointer.sv",
    "rtl/lane/lane_rx_align.sv",
    "rtl/lane/lane_rx_decode.sv",
    "rtl/lane/lane_rx_descramble.sv",
    "rtl/lane/lane_rx_pack.sv",
    "rtl/lane/lane_scrambler.sv",
    "rtl/lane/lane_tx_encode.sv",
    "rtl/lane/lane_tx_sequencer.sv",
    "rtl/lane/pa_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_core_free",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "clk_tx",
      "period_ns": 1.71515,
      "target_ns": 1.71515
    },
    {
      "port": "clk_rx",
      "period_ns": 1.71515,
      "target_ns": 1.71515
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "totana_pa_tb",
    "files": [
      "rtl/common/ram_2p_32x46.sv",
      "rtl/link/link_crc16.sv",
      "rtl/link/link_deskew.sv",
      "rtl/link/link_destripe.sv",
      "rtl/link/link_engine.sv",
      "rtl/link/link_pacp.sv",
      "rtl/link/link_pmc.sv",
      "rtl/link/link_pulse_cross.sv",
      "rtl/link/link_stripe.sv",
      "rtl/link/link_txstart.sv",
      "rtl/top/clock_divider.sv",
      "rtl/top/core_registers.sv",
      "rtl/top/pa_regs.sv",
      "rtl/top/region_gate.sv",
      "rtl/top/totana_pa.sv",
      "tb/models/fakeregfile_32x46.sv",
      "tb/totana_pa_tb_pkg.sv",
      "tb/link_agent.sv",
      "tb/phy_line.sv",
      "tb/totana_pa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tx",
      "+test=reset_rx",
      "+test=errors",
      "+test=gear",
      "+test=backpressure",
      "+test=skew"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "sdc/pa_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Critical Design Issues for a Functioning JESD204B Interface (Electronic Design)"
    ]
  }
}
