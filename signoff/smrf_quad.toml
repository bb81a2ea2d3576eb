# Quadrant partition, hardened once and placed four times (u_quad0 to u_quad3)
include = ["signoff/smrf_quad.limits.toml", "signoff/smrf_quad-$variant.toml"]
name = "smrf_quad-$variant"
design = "designs/$variant/smrf_quad.json"
# some 130,000 placed cells, beyond the size the default time-outs suit: at 2 (120 minutes)
# the final quadrant's timing audit at SS had written 7.4 of the base's 9.0 MB when it was
# stopped, in a whole run at -j 8
patience = 3

[vars]
variant = "base"
stage = "final"                     # "place" reads the placed DEF while the level is not routed
layout = "build/$variant"           # or a still copy of the layouts, which the flow cannot rewrite in mid-run

[files]
synth = "$layout/smrf_quad/synth.v"
def = "$layout/smrf_quad/$stage.def"
gds = "$layout/smrf_quad/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

# The top's bench runs this partition in place, with the other partitions' memories
[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/smrf_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smrf_quad.sdc"]

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the RTL ties scan_out low"

# Port budgets at the partition pins, derived from the top's in Constraints, "Port budgets"
[[timing.port]]
name = ["op_opcode*", "op_warp*", "op_dst*", "op_src*", "op_reuse*", "op_mask*"]
modes = ["func"]
input_ns = [0.025, 0.510]           # scheduler, 320 at the top port and 190 to the far copy; at least 25 ps from the top

[[timing.port]]
name = ["op_valid", "op_unit"]
modes = ["func"]
input_ns = [0.025, 0.450]           # 60 ps less, for the last gates of the ready logic

[[timing.port]]
name = ["op_ready"]
modes = ["func"]
output_ns = [0.0, 0.440]            # also passes the top's AND with the root-open register

[[timing.port]]
name = ["alu_*"]
modes = ["func"]
input_ns = [0.0, 0.345]             # ALU pipe, 285 at the top port and 60 across the top
output_ns = [0.0, 0.345]

[[timing.port]]
name = ["sfu_*", "ld_*", "op_enable"]
modes = ["func"]
input_ns = [0.0, 0.357]             # links to the SFU partition and from the top, register to register
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["active"]
modes = ["func"]
output_ns = [0.0, 0.400]            # to the root clock gate at the die centre

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]             # registered fan-out at the top

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.050, 0.540]           # 355 at the top port and 185 across the top; at least 50 ps from the top
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["shift"]
output_ns = [0.0, 5.0]              # tester, half the shift period

[[timing.port]]
name = ["op_enable", "alu_*", "sfu_*", "ld_*", "rst_n", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["op_valid", "op_unit", "op_opcode*", "op_warp*", "op_dst*", "op_src*", "op_reuse*", "op_mask*", "scan_in*"]
modes = ["shift"]
input_ns = [0.050, 5.0]             # at least 50 ps from the top in shift

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Power from the top's sustained workload
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
