LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PYTHON   ?= python3

LAYOUT_DIR      ?= build/layout
LAYOUT_NETLIST  ?= build/synth/r2c.v
LAYOUT_SDC      ?= constraints/r2c_func.sdc
LAYOUT_PLATFORM ?= build/platform/asap7

LAYOUT_RESULTS = $(LAYOUT_DIR)/results
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports
LAYOUT_STAMPS  = $(LAYOUT_DIR)/stamps

# the stock flow runs serially, because its stage lists are not ordered by prerequisites
LAYOUT_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=4 \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	RESULTS_DIR=$(abspath $(LAYOUT_RESULTS)) \
	REPORTS_DIR=$(abspath $(LAYOUT_REPORTS)) \
	LOG_DIR=$(abspath $(LAYOUT_DIR))/logs \
	OBJECTS_DIR=$(abspath $(LAYOUT_DIR))/objects

.DELETE_ON_ERROR:

LAYOUT_WRITE_DEF = $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

# the last netlist of the flow, for the equivalence check
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_place.v

# a stage runs again when the content of its inputs changes, whatever their dates
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(sort $(LAYOUT_SDC) $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl flow/config.mk \
	flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/m7_reserve.tcl flow/pdn.tcl
PLACE_INPUTS = $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/2_floorplan.sdc flow/config.mk \
	flow/scan_stitch.tcl flow/pins.tcl
REPORT_INPUTS = $(LAYOUT_RESULTS)/3_place.odb flow/place_timing.tcl flow/place_congestion.tcl flow/place_ir.tcl \
	flow/layer_rc.tcl flow/save_image.tcl

define content_stamp
	@mkdir -p $(@D)
	@$(LAYPNR) -version > $@.new
	@sha256sum $(1) >> $@.new
	@cd $(LAYOUT_PLATFORM) && find . -type f | LC_ALL=C sort | xargs sha256sum >> $(abspath $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: layout-inputs
layout-inputs:

$(LAYOUT_STAMPS)/floorplan.sha: $(LAYOUT_NETLIST) layout-inputs
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_STAMPS)/place.sha: $(LAYOUT_RESULTS)/2_floorplan.def layout-inputs
	$(call content_stamp,$(PLACE_INPUTS))

$(LAYOUT_STAMPS)/place_reports.sha: $(LAYOUT_RESULTS)/3_place.def layout-inputs
	$(call content_stamp,$(REPORT_INPUTS))

# floorplan: outline, scan flops, macros, taps, M7 stripes and the grid
$(LAYOUT_RESULTS)/2_floorplan.def: $(LAYOUT_STAMPS)/floorplan.sha
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[2-6]_*
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	ODB_FILE=$(LAYOUT_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(LAYOUT_WRITE_DEF)

# placement: chains stitched after the first global placement, pins, timing-driven placement
$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_STAMPS)/place.sha
	rm -f $(LAYOUT_RESULTS)/[3-6]_* $(LAYOUT_RESULTS)/scan_chains.txt
	$(LAYOUT_FLOW) do-place
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT_WRITE_DEF)
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb VERILOG_FILE=$(PLACED_NETLIST) \
		$(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_place.def

$(LAYOUT_REPORTS)/%_timing.rpt: $(LAYOUT_STAMPS)/place_reports.sha
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=$*_timing PLACE_STAGE=$*

$(LAYOUT_REPORTS)/3_place_congestion.rpt: $(LAYOUT_STAMPS)/place_reports.sha
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_congestion.tcl RUN_LOG_NAME_STEM=3_place_congestion

$(LAYOUT_REPORTS)/3_place_ir.rpt: $(LAYOUT_STAMPS)/place_reports.sha
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/place_ir.tcl RUN_LOG_NAME_STEM=3_place_ir

# pictures come from the DEF, because openroad cannot read the router's database
$(LAYOUT_REPORTS)/%.png: $(LAYOUT_RESULTS)/%.def flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
		RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=$*_image \
		DEF_FILE=$(abspath $<) IMAGE_STEM=$(abspath $(LAYOUT_REPORTS))/$*

.PHONY: floorplan place
floorplan: $(LAYOUT_RESULTS)/2_floorplan.def $(LAYOUT_REPORTS)/2_floorplan.png

place: $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_REPORTS)/3_place.png \
	$(LAYOUT_REPORTS)/3_3_place_gp_timing.rpt $(LAYOUT_REPORTS)/3_5_place_dp_timing.rpt \
	$(LAYOUT_REPORTS)/3_place_congestion.rpt $(LAYOUT_REPORTS)/3_place_ir.rpt

# the project's own check of the placed design against the floorplan and scan targets
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef-dir $(LAYOUT_PLATFORM)/lef

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) --config flow/config.mk \
		--floorplan $(LAYOUT_RESULTS)/2_floorplan.def \
		--placed $(LAYOUT_RESULTS)/3_place.def \
		--chains $(LAYOUT_RESULTS)/scan_chains.txt

# each case must fail for its own reason, and the pin case passes before its pin is moved
CHECK_FLOORPLAN_KIT = $(PYTHON) scripts/check_floorplan.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef
SELFTEST_LOG = $(LAYOUT_DIR)/check_floorplan_selftest.log

define expect_failure
	@mkdir -p $(LAYOUT_DIR)
	@if $(CHECK_FLOORPLAN_KIT) $(1) > $(SELFTEST_LOG) 2>&1; then \
	    cat $(SELFTEST_LOG); echo "check-floorplan-selftest: FAIL, the check passed $(1)"; exit 1; fi
	@grep -q "$(2)" $(SELFTEST_LOG) || { cat $(SELFTEST_LOG); echo "check-floorplan-selftest: FAIL, wrong reason"; exit 1; }
	@grep '^FAIL' $(SELFTEST_LOG)
endef

check-floorplan-selftest:
	$(CHECK_FLOORPLAN_KIT) --placed tests/cases/floorplan_pins.def --only pins
	$(call expect_failure,--placed tests/cases/floorplan_pin_side.def --only pins,chunk_tdata\[7\] on the south edge)
	$(call expect_failure,--config tests/cases/floorplan_layers.mk --only layers,MAX_ROUTING_LAYER is M9)
	$(call expect_failure,--chains tests/cases/floorplan_chain_end.txt --only chains,ends on synchroniser stage)
	@echo "check-floorplan-selftest: PASS, the check fails on each case in tests/cases"
