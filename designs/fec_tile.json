{
  "top": "fec_tile",
  "files": ["rtl/fec_code_pkg.sv", "rtl/fec_clock_gate.sv", "rtl/fec_slot.sv", "rtl/fec_check_row.sv",
            "rtl/fec_window_control.sv", "rtl/fec_retire.sv", "rtl/fec_pass_stage.sv", "rtl/fec_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
             {"port": "tx_clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "tx_rst_n", "active": "low", "sync": true}],
  "bench": {"top": "fec_tile_tb", "files": ["tb/fec_tile_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=tile_workload", "+test=tile_gating", "+test=tile_reset", "+test=tile_mixed",
                         "+test=tile_thresholds", "+test=tile_erasures", "+test=tile_sparse"]},
  "spec": "doc/plan.rst",
  "model": "model/fec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fec_tile/config.mk", "sdc": ["constraints/fec_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
