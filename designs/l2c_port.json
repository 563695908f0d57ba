{
  "top": "l2c_port",
  "files": ["rtl/l2c_pkg.sv", "rtl/common/*.sv", "rtl/bank/*.sv", "rtl/port/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "l2c_tb",
            "files": ["tb/l2c_ref_pkg.sv", "tb/l2c_tb_sender.sv", "tb/l2c_tb_array.sv", "tb/l2c_tb_next.sv",
                      "tb/l2c_tb_ahb.sv", "tb/l2c_tb.sv"],
            "inc": ["tb"], "data": [], "seconds": 40,
            "plusargs": ["+test=smoke", "+test=traffic +seed=1", "+test=traffic +seed=2", "+test=traffic +seed=3",
                         "+test=merge,wait_stream,wait_streams", "+test=storm", "+test=full", "+test=fills", "+test=reset",
                         "+test=ahb,ahb_reset_edge", "+test=review", "+test=workload,credit_loop"]},
  "spec": "doc/interface.rst",
  "model": "tb/l2c_ref_pkg.sv",
  "macros": ["l2c_bank", "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/l2c_port/config.mk", "sdc": ["constraints/l2c_port.flow.sdc"]},
  "goal": {"figure": "requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
