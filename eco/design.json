{
  "top": "palette_pkt",
  "files": [
    "build/palette_pkt_eco2/src/rtl/pkt_pkg.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_sync.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_reset_sync.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_clock_gate.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_sram_1p.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_sram_2p.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_rx.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_reasm.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_egress.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_up_ingress.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_up.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_replay.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_regs.sv",
    "build/palette_pkt_eco2/src/rtl/pkt_ring.sv",
    "build/palette_pkt_eco2/src/rtl/palette_pkt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_ring",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "palette_pkt_tb",
    "files": [
      "build/palette_pkt_eco2/src/tb/pkt_tb_pkg.sv",
      "build/palette_pkt_eco2/src/tb/palette_pkt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.memh",
      "tests/cases/stress.memh",
      "tests/cases/latency.memh",
      "tests/cases/overflow.memh",
      "tests/cases/replay.memh",
      "tests/cases/registers.memh",
      "tests/cases/reset_core.memh",
      "tests/cases/reset_ring.memh",
      "tests/cases/frames.memh",
      "tests/cases/acknowledge.memh",
      "tests/cases/restart.memh",
      "tests/cases/reset_control.memh",
      "tests/cases/ack_slot.memh"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=latency",
      "+test=overflow",
      "+test=replay +window=16",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=frames",
      "+test=acknowledge +then=ack_slot",
      "+test=restart",
      "+test=reset_control"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pkt_ref.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/palette_pkt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_downstream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
