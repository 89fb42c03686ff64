{
  "top": "home_subbank",
  "files": ["rtl/home_pkg.sv", "rtl/ram_256x128.sv", "rtl/ram_64x256.sv", "rtl/sb_inq.sv", "rtl/sb_lookup.sv",
            "rtl/sb_txn.sv", "rtl/sb_data.sv", "rtl/sb_outq.sv", "rtl/home_subbank.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "macros": [{"name": "fakeram_256x128", "model": ["tb/models/fakeram_256x128.sv"]},
             {"name": "fakeram7_64x256", "model": ["tb/models/fakeram7_64x256.sv"]}],
  "bench": {"top": "home_slice_tb", "instance": "dut.u_subbank_0",
            "files": ["rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/clock_reset.sv", "rtl/ingress.sv", "rtl/egress.sv",
                      "rtl/lite_regs.sv", "rtl/home_slice.sv", "tb/bench_pkg.sv", "tb/axil_master.sv", "tb/home_slice_tb.sv"],
            "inc": [], "data": null, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=directed", "+test=random +seed=1",
                         "+test=random +seed=2 +sets=2 +tags=12 +mask=0f", "+test=random +seed=3 +hash=1 +mask=03",
                         "+test=resets", "+test=axil", "+test=hash", "+test=waymask", "+test=deadlock", "+test=races",
                         "+test=waitorder"]},
  "spec": "doc/spec.rst",
  "model": "model/home_ref.py",
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/home_subbank_func.sdc", "constraints/home_subbank_shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
