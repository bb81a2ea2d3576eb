{
  "top": "smrf_sfu",
  "files": [
    "rtl/smrf_pkg.sv",
    "rtl/sfu_fifo_ram.sv",
    "rtl/sfu_fifo_control.sv",
    "rtl/sfu_request_sender.sv",
    "rtl/sfu_result_return.sv",
    "rtl/smrf_sfu.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/smrf_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/smrf_sfu.mk", "sdc": ["constraints/smrf_sfu.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
