# estimates from the kit's extraction rules
# The platform's table is read first for its vias and the clock wires, then the rules take over the
# signal layers, whose table values put M2 to M4 13 to 56% over the rules. A later set_layer_rc on a
# layer returns the estimates to the table.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
