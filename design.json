{
  "top": "pfc",
  "files": [
    "rtl/pfc_pkg.sv",
    "rtl/pfc_sync.sv",
    "rtl/pfc_gray_sync.sv",
    "rtl/pfc_gray_count.sv",
    "rtl/pfc_fifo_hold.sv",
    "rtl/pfc_rst_sync.sv",
    "rtl/pfc_clk_mux.sv",
    "rtl/pfc_clk_div.sv",
    "rtl/pfc_clk_rst.sv",
    "rtl/pfc_sram_sp.sv",
    "rtl/pfc_clear_walk.sv",
    "rtl/pfc_sram_rf.sv",
    "rtl/pfc_req_cdc.sv",
    "rtl/pfc_rsp_cdc.sv",
    "rtl/pfc_csr.sv",
    "rtl/pfc_lookup.sv",
    "rtl/pfc_buffer.sv",
    "rtl/pfc_return.sv",
    "rtl/pfc_sched.sv",
    "rtl/pfc_track.sv",
    "rtl/pfc_bop.sv",
    "rtl/pfc_spp_chain.sv",
    "rtl/pfc_spp.sv",
    "rtl/pfc_cand.sv",
    "rtl/pfc_tuner.sv",
    "rtl/pfc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "lnk_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "tst_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false},
    {"port": "lnk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pfc_tb",
    "files": ["tb/pfc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/prefetch_trace.hex", "tests/cases/prefetch_offset_trace.hex", "tests/cases/prefetch_model.txt"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=allmiss,bubble",
      "+test=sameline,spp_depth,spp_backlog",
      "+test=fill,return_burst",
      "+test=rst_core,rst_count,spp_fast",
      "+test=rst_lnk,set_fill,spp_owner,spp_conf",
      "+test=rst_ctl,limit",
      "+test=csr,spp_pair",
      "+test=tuner,spp_ahead",
      "+test=spp",
      "+test=random +seed=1",
      "+test=testmode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lines.py",
  "macros": ["fakeram7_256x256", "fakeram7_64x256", "fakeram7_256x32", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_rsp_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
