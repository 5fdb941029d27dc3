{
  "top": "palette_pkt",
  "files": [
    "grade150/rtl/pkt_pkg.sv",
    "grade150/rtl/pkt_sync.sv",
    "grade150/rtl/pkt_reset_sync.sv",
    "grade150/rtl/pkt_clock_gate.sv",
    "grade150/rtl/pkt_sram_1p.sv",
    "grade150/rtl/pkt_sram_2p.sv",
    "grade150/rtl/pkt_rx.sv",
    "grade150/rtl/pkt_reasm.sv",
    "grade150/rtl/pkt_egress.sv",
    "grade150/rtl/pkt_up_ingress.sv",
    "grade150/rtl/pkt_up.sv",
    "grade150/rtl/pkt_replay.sv",
    "grade150/rtl/pkt_regs.sv",
    "grade150/rtl/pkt_ring.sv",
    "grade150/rtl/palette_pkt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.66,
      "target_ns": 6.66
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
      "+test=workload +period_ns=6.66",
      "+test=stress +period_ns=6.66",
      "+test=latency +period_ns=6.66",
      "+test=overflow +period_ns=6.66",
      "+test=replay +window=16 +period_ns=6.66",
      "+test=registers +period_ns=6.66",
      "+test=reset_core +period_ns=6.66",
      "+test=reset_ring +period_ns=6.66",
      "+test=frames +period_ns=6.66",
      "+test=acknowledge +then=ack_slot +period_ns=6.66",
      "+test=restart +period_ns=6.66",
      "+test=reset_control +period_ns=6.66"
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
      "constraints/palette_pkt_150_func.sdc"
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
