source $::env(PROJECT_FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(PROJECT_FLOW_DIR)/scripts/spare_cells.tcl
