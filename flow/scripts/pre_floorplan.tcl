source $::env(PROJECT_FLOW_DIR)/scripts/dont_use.tcl
source $::env(OUTLINE_TCL)
