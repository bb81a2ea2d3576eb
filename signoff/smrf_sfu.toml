# SFU partition, hardened once as u_sfu
include = ["signoff/smrf_sfu.limits.toml", "signoff/smrf_sfu-$variant.toml"]
name = "smrf_sfu-$variant"
design = "designs/$variant/smrf_sfu.json"

[vars]
variant = "base"
stage = "final"                     # "place" reads the placed DEF while the level is not routed
layout = "build/$variant"           # or a still copy of the layouts, which the flow cannot rewrite in mid-run

[files]
synth = "$layout/smrf_sfu/synth.v"
def = "$layout/smrf_sfu/$stage.def"
gds = "$layout/smrf_sfu/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# The top's bench runs this partition in place, with the other partitions' memories
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/smrf_sfu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smrf_sfu.sdc"]

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the RTL ties scan_out low"

# The write pointer gives each beat's group, so the group field that a quadrant sends
# with its operand beats is only compared with it by an assertion.
[[allow]]
what = "unread_input"
names = ["q*_opd_ctrl[8]", "q*_opd_ctrl[9]"]
reason = "group field of the operand ctrl (bits 9:8), checked against the FIFO's write pointer by an assertion only"

# Port budgets at the partition pins, derived from the top's in Constraints, "Port budgets"
[[timing.port]]
name = ["q*_opd_valid", "q*_opd_ctrl*", "q*_opd_data*", "q*_res_credit"]
modes = ["func"]
input_ns = [0.025, 0.357]           # link from a quadrant, register to register; at least 25 ps from the register

[[timing.port]]
name = ["q*_opd_credit", "q*_res_valid", "q*_res_warp*", "q*_res_dst*", "q*_res_group*", "q*_res_mask*", "q*_res_data*"]
modes = ["func"]
output_ns = [0.0, 0.357]            # link to a quadrant, register to register

[[timing.port]]
name = ["q*_res_wake", "active"]
modes = ["func"]
output_ns = [0.0, 0.400]            # to the root clock gates at the die centre

[[timing.port]]
name = ["sfu_req_valid", "sfu_req_ctrl*", "sfu_req_data*", "sfu_req_ready", "sfu_rsp_valid", "sfu_rsp_tag*", "sfu_rsp_data*"]
modes = ["func"]
input_ns = [0.0, 0.415]             # SFU pipe, 355 at the top port and 60 across the top
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["sfu_rsp_ready"]
modes = ["func"]
output_ns = [0.0, 0.435]            # also passes the top's AND with the root-open register

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]             # registered fan-out at the top

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.475]             # 355 at the top port and 120 across the top
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["q*_opd_valid", "q*_opd_ctrl*", "q*_opd_data*", "q*_res_credit"]
modes = ["shift"]
input_ns = [0.025, 5.0]             # at least 25 ps from the quadrant's register, as in func

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]               # tester, half the shift period
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Power from the top's sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
