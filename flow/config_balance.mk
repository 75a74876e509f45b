# Flow settings of the balanced level of release 3.1
# Release 3.0's outline, pins, M7 stripes and macro arrangement (flow/config_compact.mk), on the
# level's own netlist. The settings that differ follow, each with its reason (floorplan document,
# sections "Clocking", "Power grid" and "Parasitics").
include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

# grid: no M5-to-M8 stack within 5.5 um of a memory's pin edge, so that the pin strip keeps its M6
# tracks; each memory keeps at least one pair of straps with their stacks
export POST_PDN_TCL    = $(FLOW_SCRIPTS)/pdn_over_macros.tcl
export PDN_PIN_EDGE_UM = 5.5

# tree: each memory's gate moved up to its registers' mean arrival
export MEMORY_GATE_BALANCE = 1

# estimates from the tree on: the extraction rules, because the platform's layer table read the
# ingress slice's input nets 9% heavier than sign-off's extraction and the clock nets too, and the
# repairs then padded hold that sign-off does not see
export ESTIMATE_RULES_FROM_CTS = 1

# ECO: the port budgets count from sign-off's registers (Makefile, ECO_REFERENCES) and the new wires
# are estimated from the rules, which removes the two offsets that made release 3.0 keep 8 ps
export ECO_HOLD_MARGIN_PS = 2
