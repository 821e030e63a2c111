# The platform prices clock wires at 51 ohm/um. The tree is routed on M4 and M5, and M5
# has 19, so insertion is estimated from that layer.
set_wire_rc -clock -layer M5

source $::env(PROJECT_FLOW_DIR)/scripts/port_buffers.tcl
