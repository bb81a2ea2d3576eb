# After global placement: stitch the chains, free the port registers
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/release_port_registers.tcl

# A quadrant's chains can start on a scan input that hold repair leaves
# unbuffered, which sign-off's port_buffers check fails.
if {[env_var_equals PORT_BUFFERS_AFTER_STITCH 1]} {
    source $::env(FLOW_SCRIPTS)/port_buffers.tcl
}
