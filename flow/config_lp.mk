# Flow settings of the power-recovery level of release 2.0
# Release 1.4's function with the power changes of the floorplan document's section "Power recovery",
# laid out in full on the spare-cell base's settings: the outline, pins, macro placement, M7 stripes,
# grid, spare plan and routing are the base's. The level's own settings follow, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config_spare.mk

# clock tree
# Each memory's own clock gate takes the place of its clock buffer, sized to drive the memory's
# 25 fF clock pin in about 40 ps at the slow corner, as the buffer did (run record lp_levers).
export MEMORY_GATE_CELL = ICGx8DC_ASAP7_75t_L

# timing repair
# Hold repair mends the ends that miss hold and pads none that meet it (flow/hold_repair.tcl). In
# the trials it otherwise kept on padding ends that met hold narrowly once every miss was mended,
# and that was most of the 1,900 hold buffers that the base took after global routing. Setup repair
# changes no cell's threshold voltage, where the base swapped 15,446 cells after the tree and 5,195
# after global routing for a few dozen failing ends (run record lp_levers).
export HOLD_MISSED_ONLY  = 1
export SKIP_VT_SWAP      = 1
export SKIP_CRIT_VT_SWAP = 1
