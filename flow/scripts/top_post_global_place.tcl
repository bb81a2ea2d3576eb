# Top after global placement: the chains, the port registers, the crossing nets, then the input buffers
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/release_port_registers.tcl
source $::env(FLOW_SCRIPTS)/top_crossing_nets.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
