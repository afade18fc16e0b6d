{
  "top": "vd_tile",
  "files": [
    "rtl/vd_clock_gate.sv",
    "rtl/vd_acs.sv",
    "rtl/vd_tile_ev.sv",
    "rtl/vd_tile_bm.sv",
    "rtl/vd_tile_acs.sv",
    "rtl/vd_tile_best.sv",
    "rtl/vd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vd_top_tb",
    "instance": "dut.g_tile[0].u_tile",
    "files": [
      "rtl/vd_sync.sv",
      "rtl/vd_reset_sync.sv",
      "rtl/vd_rf_64x64.sv",
      "rtl/vd_sram_256x64.sv",
      "rtl/vd_sram_128x64.sv",
      "rtl/vd_ring.sv",
      "rtl/vd_smp_fifo.sv",
      "rtl/vd_sector_ctrl.sv",
      "rtl/vd_table.sv",
      "rtl/vd_bcast.sv",
      "rtl/vd_passthru.sv",
      "rtl/vd_survivor.sv",
      "rtl/vd_best.sv",
      "rtl/vd_traceback.sv",
      "rtl/vd_out.sv",
      "rtl/vd_top.sv",
      "tb/vd_top_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 39,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +stalls +bubbles +seed=1",
      "+test=sweep +bubbles +holds +seed=5",
      "+test=lengths +stalls +bubbles +seed=5",
      "+test=backtoback +bubbles +seed=3",
      "+test=framing",
      "+test=resets",
      "+test=config",
      "+test=stallload +stalls +dense +seed=4",
      "+test=ring",
      "+test=ties"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/vd_tile/setup.tcl", "sdc": ["constraints/vd_tile.func.sdc", "constraints/vd_tile.shift.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
