{
  "top": "coniston",
  "files": ["rtl/coniston_clock_gate.sv",
            "rtl/coniston_sync.sv",
            "rtl/coniston_reset_sync.sv",
            "rtl/coniston_ram_256x64.sv",
            "rtl/coniston_ram_64x256.sv",
            "rtl/coniston_ram_256x34.sv",
            "rtl/coniston_ram_64x28.sv",
            "rtl/coniston_intake.sv",
            "rtl/coniston_classify.sv",
            "rtl/coniston_domain_state.sv",
            "rtl/coniston_issue.sv",
            "rtl/coniston_tracker.sv",
            "rtl/coniston_gate.sv",
            "rtl/coniston_devq.sv",
            "rtl/coniston_host_out.sv",
            "rtl/coniston_csr.sv",
            "rtl/coniston.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "coniston_tb", "files": ["tb/coniston_ref.sv", "tb/coniston_tb.sv"], "inc": [], "data": [],
            "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=acks", "+test=ordering",
                         "+test=stalls,device_restart,device_flush",
                         "+test=release,release_burst,release_mix,stale_tag,release_hiccup,release_full,release_acked",
                         "+test=errcap", "+test=core_reset", "+test=reg_reset", "+test=read_reset,read_edge",
                         "+test=registers", "+test=scan", "+test=domains"]},
  "spec": "doc/plan.rst",
  "model": "tb/coniston_ref.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x34", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_rx_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
