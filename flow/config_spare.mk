# Flow settings of the spare-cell base
# Release 1.1's function at the release's clock, laid out on its own with spare cells. The release's
# settings, by stage, with the base's differences after them. The outline, pins, M7 stripes and power
# grid are the release's scripts.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# floorplan and placement
# The base drops into the release's place: the outline and the pins are those of the release's placed
# DEF, set by flow/floorplan.tcl and flow/pins.tcl from it.
export R2C_RELEASE_DEF ?= $(R2C_HOME)/build/layout/results/3_place.def

# Routability-driven placement swells cells where routing demand exceeds 80% of capacity, in place of
# 100%, as the 1 GHz grade does (run record route_1g_first): the release's target leaves one-track
# excesses at the macro edges, where only M6 crosses the macros.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.8

# Spare cells (the floorplan document, section "Spare cells"): clusters are placed after global
# placement by scripts/spare_plan.py and created by flow/spares.tcl, then legalized with the rest
# and fixed once detailed placement is done (flow/spares_fix.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares_fix.tcl
export SPARE_PLANNER         = $(R2C_HOME)/scripts/spare_plan.py
export SPARE_SETTINGS        = $(FLOW_SCRIPTS)/config_spare.mk
export SPARE_PREFIX          = spare_
# a cluster of the core grid: a quarter of release 1.1's change mapped onto the spare functions, and
# two XOR gates for control fixes; the AO22 serves as the multiplexer, which the kit lacks
export SPARE_CLUSTER = INVx2_ASAP7_75t_R:4 NAND2x1_ASAP7_75t_R:7 NOR2x1_ASAP7_75t_R:6 AOI21x1_ASAP7_75t_R:3 OAI21x1_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:2 AO22x1_ASAP7_75t_R:2 XOR2x1_ASAP7_75t_R:2 SDFHx1_ASAP7_75t_R:1
# a cluster of the register file: the same quarter, without the control fixes' XOR gates
export SPARE_CLUSTER_FULL = INVx2_ASAP7_75t_R:4 NAND2x1_ASAP7_75t_R:7 NOR2x1_ASAP7_75t_R:6 AOI21x1_ASAP7_75t_R:3 OAI21x1_ASAP7_75t_R:2 AOI22x1_ASAP7_75t_R:1 OAI22x1_ASAP7_75t_R:2 AO22x1_ASAP7_75t_R:2 SDFHx1_ASAP7_75t_R:1
# one tie cell a cluster, which holds every input of its spares low
export SPARE_TIE_CELL        = TIELOx1_ASAP7_75t_R L
# reach and grid pitch in um, and the clusters of a whole change of release 1.1's size
export SPARE_REACH_UM        = 65
export SPARE_PITCH_UM        = 65
export SPARE_FULL_UNIT       = u_regs
export SPARE_FULL_CLUSTERS   = 4
# the spare flops' clock, and the one flop on the register port's clock
export SPARE_CLOCK           = core_clk
export SPARE_PORT_CLOCK      = u_reg_port reg_clk

# clock tree and global route
# The spare flops join the tree as plain sinks, and are set dont-touch once it is built, ahead of
# the release's post-tree repair (flow/spare_cts.tcl).
export POST_CTS_TCL = $(FLOW_SCRIPTS)/spare_cts.tcl

# Timing repair after the tree and after global routing aims 15 ps past the clock, because the routes
# below no longer take the critical nets first: without a margin the lane walk recurrence closed at
# +38.4 ps against release 1.1's +66.4 ps. The grade's 25 ps left two gcell edges over the reserve at
# the end of global routing, where M6 alone crosses the odd page-store bank's low macro under an M8
# stripe (run record spare_first).
export SETUP_SLACK_MARGIN = 15

# Global routing takes every net by congestion alone, not the critical ones first on their direct
# ways, so that the last one-track excesses at the macro edges can detour (run record route_1g_first).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 0 -verbose
