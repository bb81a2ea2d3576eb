# Top level of the SM register file: four quadrant partitions, the SFU partition,
# the load return, the register ring and the clock-gate roots
include = ["signoff/smrf.limits.toml", "signoff/smrf-$variant.toml"]
name = "smrf-$variant"
design = "designs/$variant/smrf.json"
patience = 2                        # the partitions' memories and the top's wide buses make long runs

[vars]
variant = "base"
stage = "final"                     # "place" reads the placed DEF while the level is not routed
layout = "build/$variant"           # or a still copy of the layouts, which the flow cannot rewrite in mid-run

[files]
synth = "$layout/smrf/synth.v"
def = "$layout/smrf/$stage.def"
gds = "$layout/smrf/final.gds"

# Hardened partitions and the memories inside them
[[macro]]
name = "smrf_quad"
lef = "$layout/abstract/smrf_quad.lef"
gds = "$layout/smrf_quad/final.gds"
lib = { slow = "$layout/abstract/smrf_quad_slow.lib", typical = "$layout/abstract/smrf_quad_typical.lib", fast = "$layout/abstract/smrf_quad_fast.lib" }
report = "build/signoff-runs/smrf_quad-$variant/report.json"

[[macro]]
name = "smrf_sfu"
lef = "$layout/abstract/smrf_sfu.lef"
gds = "$layout/smrf_sfu/final.gds"
lib = { slow = "$layout/abstract/smrf_sfu_slow.lib", typical = "$layout/abstract/smrf_sfu_typical.lib", fast = "$layout/abstract/smrf_sfu_fast.lib" }
report = "build/signoff-runs/smrf_sfu-$variant/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/smrf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smrf.sdc"]

# Registers clocked apart for pin timing. The routed ECO gives some registers
# that capture south-edge inputs delay cells on their clock pins, where their
# outputs have setup to spare (flow/scripts/eco_skew.tcl lists the moved ones in
# the level's eco_skew.txt): the load return's ready, credit and quadrant-select
# registers and the clock controller's idle count and root-open registers.
[[timing.offset]]
name = ["u_load_return.mem_ld_ready*", "u_load_return.credits*", "u_load_return.south_for_quadrant*",
        "u_clock_control.idle_count*", "u_clock_control.root_open*"]
reason = "these registers capture mem_ld_valid, mem_ld_tag and sfu_rsp_valid, whose budgets count from the register nearest the mean arrival, on tree branches that arrive before it; the routed ECO clocks them later by as much as their outputs' setup and their inputs' hold allow"

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after placement; the RTL ties scan_out low"

# Crossings, named by register instance (synthesis appends the cell kind after $)
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizers of top_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the partition resets and the ring node reset come straight from the ports, which the tester holds stable while it shifts"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_quad*.scan_in", "u_sfu.scan_in"]
modes = ["func"]
reason = "core scan inputs into the partitions' chains, out of setup in func (see the SDC); scan_en and test_mode are 0 there, so no flop takes its scan input, and every functional bench run drives the scan inputs at random with no result changing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request$*", "u_registers.acknowledge$*", "u_reset.u_core_reset_sync.rst_n_out$*"]
reason = "ring request into core_clk, its acknowledge and the core reset flag into ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write$*", "u_ring_node.request_address*", "u_ring_node.request_data*", "u_registers.read_data*"]
reason = "request fields and read data are loaded before the request (or acknowledge) is raised and held until the other side has seen it through its synchronizer; neither has a reset, so a core or ring reset during a handshake does not change them"

# Power of the sustained workload, over its full-load window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
