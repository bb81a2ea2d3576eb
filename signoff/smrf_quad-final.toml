# Quadrant, final revision: what differs from the base revision
# Nothing yet: the reuse latch reads op_reuse, so the base revision's allowance for it does not apply.

# Same outline as the base revision: the reuse latch is an RTL drop into the base
# quadrant's floorplan, so its cells, netlist and placement differ by design while
# its ports, pin shapes, pin order and outline must match the base layout.
[vars]
start_layout = "build/base"         # make signoff lays out the base revision first

[frozen]
start = "$start_layout/smrf_quad/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision drops the reuse latch into the base quadrant's outline; logic, netlist and placement change with the RTL"
