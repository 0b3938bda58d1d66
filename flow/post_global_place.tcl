# AFTER GLOBAL PLACEMENT
# Scan chains first, so that the spare registers stay outside them.
source $::env(FLOW_DIR)/scan_chains.tcl
source $::env(FLOW_DIR)/spares.tcl
