R2C_HOME ?= $(abspath $(dir $(DESIGN_CONFIG))..)
FLOW_SCRIPTS = $(R2C_HOME)/flow

# design
export DESIGN_NAME         = r2c
export DESIGN_NICKNAME     = r2c
export PLATFORM            = asap7
export PLATFORM_DIR       ?= $(R2C_HOME)/build/platform/asap7
export SYNTH_NETLIST_FILES ?= $(R2C_HOME)/build/synth/r2c.v
export SDC_FILE           ?= $(R2C_HOME)/constraints/r2c_func.sdc

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export NUM_CORES ?= 4

# floorplan
export CORE_UTILIZATION  = 52
export CORE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export PRE_PDN_TCL = $(FLOW_SCRIPTS)/m7_reserve.tcl
export PDN_TCL     = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl

# clock tree, routing and finish, kept apart so that a change there leaves the placement standing
include $(FLOW_SCRIPTS)/backend.mk
