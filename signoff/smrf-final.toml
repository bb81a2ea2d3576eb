# Top, final revision: what differs from the base revision

# Same outline as the base revision: the top is laid out again around the final
# quadrants, so its logic, netlist and placement differ while its ports, pin shapes,
# pin order and outline must match the base layout.
[vars]
start_layout = "build/base"         # make signoff lays out the base revision first

[frozen]
start = "$start_layout/smrf/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision drops the reuse latch into the base block's outline; the top's logic, netlist and placement change around the final quadrants"
