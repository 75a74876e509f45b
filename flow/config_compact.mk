# Flow settings of the area-recovery level of release 3.0
# Release 2.0's function, gating and flow settings (flow/config_lp.mk) in an outline of its own: a
# 3:2 die from 62% starting utilization on the measured cell area, with the macro arrangement, pins,
# M7 stripes and grid derived for it (floorplan document, section "Area recovery"). The settings
# that differ from release 2.0's follow, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# outline: from this netlist at 62%, not taken from a release's DEF, and with the spare cells
# counted at release 2.0's plan (12 grid clusters and 11 register-file clusters of run signoff_lp),
# because the spares are placed after global placement and the formula wants them beforehand
export R2C_RELEASE_DEF    =
export CORE_UTILIZATION   = 62
export SPARE_COUNTED      = 12 11
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan_compact.tcl

# macros: a south row with the page store in the west, columns 4 to 7 stacked in pairs, the validity
# and the variable-length memories at the east edge, and a north-east row of columns 0 to 3 with a
# band between the rows (flow/macro_place_compact.tcl); channels of 20 um, the die's width left over
# goes to the gap of the south pins, and the north-east row's column 0 faces west
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place_compact.tcl
export MACRO_CHANNEL_UM    = 20
export MACRO_EAST_CHANNEL_UM = 20
export SOUTH_PINS          = gap
export NORTH_ROW           = west
export GAP_FREE_ABOVE_UM   = 0
export SPARE_WIDTH_TO       = gap
export CHANNEL_FREE_BELOW_UM = 0

# scan enables: a net of the scan_en tree that repair leaves with more than the floorplan's 64 scan
# enables is cut in two before detailed placement (one such net of 84 in trial 4)
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_enable_split.tcl
export SCAN_ENABLE_FANOUT   = 64

# spares: the plan reads this file, and places the register file's clusters within the reach less
# 10 um, because between global placement and the placed design registers moved up to 10.7 um and a
# register of the register file lost its fourth cluster (trial 4)
export SPARE_SETTINGS       = $(FLOW_SCRIPTS)/config_compact.mk
export SPARE_PLAN_MARGIN_UM = 10

# ECO: hold is repaired with 8 ps in hand, where the other levels keep 2 ps, because sign-off's
# extraction read 33 inputs of the ingress slice 3 ps short at FF after a repair with 2 ps in hand
# (their capture clock arrives 38 ps after the port budgets' reference register, behind the slice's gate)
export ECO_HOLD_MARGIN_PS = 8

# pins: each edge's pins in the order and on the layers of release 1.1's abstract, which has release
# 1.0's pins, spread over the ranges that the new macros leave free
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins_compact.tcl
export R2C_PIN_ORDER_DEF    = $(R2C_HOME)/build/layout/results/3_place.def

