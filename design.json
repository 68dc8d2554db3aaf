{
  "top": "hn_wdb",
  "files": [
    "rtl/wdb_sync.sv",
    "rtl/wdb_clock_gate.sv",
    "rtl/wdb_sram_64x64.sv",
    "rtl/wdb_dep_matrix.sv",
    "rtl/wdb_picker.sv",
    "rtl/wdb_credits.sv",
    "rtl/wdb_addr_cam.sv",
    "rtl/wdb_alloc.sv",
    "rtl/wdb_req_in.sv",
    "rtl/wdb_rsp_out.sv",
    "rtl/wdb_dat_in.sv",
    "rtl/wdb_write_xbar.sv",
    "rtl/wdb_bank_group.sv",
    "rtl/wdb_attr_store.sv",
    "rtl/wdb_egress.sv",
    "rtl/wdb_csr.sv",
    "rtl/wdb_axil.sv",
    "rtl/hn_wdb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "aclk", "period_ns": 2.222, "target_ns": 2.222}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hn_wdb_tb",
    "files": ["tb/hn_wdb_tb_pkg.sv", "tb/hn_wdb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=chains", "+test=banks", "+test=credits", "+test=errors",
                 "+test=registers", "+test=core_reset", "+test=axi_reset", "+test=random +seed=7",
                 "+test=random_dataid +seed=3", "+test=partial"]
  },
  "spec": "doc/interface.rst",
  "model": "model/hn_wdb_model.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hn_wdb/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
