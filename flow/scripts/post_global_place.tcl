# After global placement: stitch the chains, then free the port registers
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/release_port_registers.tcl
