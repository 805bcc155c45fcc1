{
  "top": "pa_lane",
  "files": [
    "build/rel33/src/rtl/common/pa_pkg.sv",
    "build/rel33/src/rtl/common/clock_gate.sv",
    "build/rel33/src/rtl/common/reset_sync.sv",
    "build/rel33/src/rtl/common/sync_2ff.sv",
    "build/rel33/src/rtl/lane/lane_pkg.sv",
    "build/rel33/src/rtl/lane/lane_decoder.sv",
    "build/rel33/src/rtl/lane/lane_elastic_rx.sv",
    "build/rel33/src/rtl/lane/lane_elastic_tx.sv",
    "build/rel33/src/rtl/lane/lane_encoder.sv",
    "build/rel33/src/rtl/lane/lane_event_sync.sv",
    "build/rel33/src/rtl/lane/lane_pointer.sv",
    "build/rel33/src/rtl/lane/lane_rx_align.sv",
    "build/rel33/src/rtl/lane/lane_rx_decode.sv",
    "build/rel33/src/rtl/lane/lane_rx_descramble.sv",
    "build/rel33/src/rtl/lane/lane_rx_pack.sv",
    "build/rel33/src/rtl/lane/lane_scrambler.sv",
    "build/rel33/src/rtl/lane/lane_tx_encode.sv",
    "build/rel33/src/rtl/lane/lane_tx_sequencer.sv",
    "build/rel33/src/rtl/lane/pa_lane.sv"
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
      "build/rel33/src/rtl/common/ram_2p_32x46.sv",
      "build/rel33/src/rtl/link/link_crc16.sv",
      "build/rel33/src/rtl/link/link_deskew.sv",
      "build/rel33/src/rtl/link/link_destripe.sv",
      "build/rel33/src/rtl/link/link_engine.sv",
      "build/rel33/src/rtl/link/link_lane_order.sv",
      "build/rel33/src/rtl/link/link_pacp.sv",
      "build/rel33/src/rtl/link/link_pmc.sv",
      "build/rel33/src/rtl/link/link_pulse_cross.sv",
      "build/rel33/src/rtl/link/link_stripe.sv",
      "build/rel33/src/rtl/link/link_txstart.sv",
      "build/rel33/src/rtl/top/clock_divider.sv",
      "build/rel33/src/rtl/top/core_registers.sv",
      "build/rel33/src/rtl/top/pa_regs.sv",
      "build/rel33/src/rtl/top/region_gate.sv",
      "build/rel33/src/rtl/top/totana_pa.sv",
      "build/rel33/src/tb/models/fakeregfile_32x46.sv",
      "build/rel33/src/tb/totana_pa_tb_pkg.sv",
      "build/rel33/src/tb/link_agent.sv",
      "build/rel33/src/tb/phy_line.sv",
      "build/rel33/src/tb/totana_pa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=ports",
      "+test=backpressure",
      "+test=skew",
      "+test=lane_order_cut",
      "+test=bursts",
      "+test=boundaries"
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
