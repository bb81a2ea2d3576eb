# SFU column, final revision: what differs from the base revision

# Same outline as the base revision. The reuse latch leaves the SFU column's RTL as it is,
# but the final revision lays it out again from its own copy, so only the boundary is held
# to the base layout.
[vars]
start_layout = "build/base"         # make signoff lays out the base revision first

[frozen]
start = "$start_layout/smrf_sfu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision drops into the base SFU column's outline; its own layout run may place the cells differently"
