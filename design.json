{
  "top": "psync",
  "files": [
    "rtl/psync_tables_pkg.sv",
    "rtl/psync_sync2.sv",
    "rtl/psync_reset_sync.sv",
    "rtl/psync_clock_gate.sv",
    "rtl/psync_sram_512x64.sv",
    "rtl/psync_sram_1024x64.sv",
    "rtl/psync_derot.sv",
    "rtl/psync_p1det.sv",
    "rtl/psync_p1dec.sv",
    "rtl/psync_p2fe.sv",
    "rtl/psync_pairs.sv",
    "rtl/psync_interp.sv",
    "rtl/psync_ring.sv",
    "rtl/psync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.708, "target_ns": 9.708},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "psync_tb",
    "files": ["tb/psync_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=core_reset +stall=1 +seed=3",
      "+test=ring_reset",
      "+test=ring",
      "+test=sizes +seed=2",
      "+test=sizes +stall=1 +seed=4",
      "+test=p1offsets",
      "+test=protocol",
      "+test=protocol +stall=1 +seed=5",
      "+test=p2_numbering",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psync_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/psync.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ETSI EN 302 755"]}
}
