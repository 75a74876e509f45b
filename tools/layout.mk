LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PYTHON   ?= python3

LAYOUT_DIR      ?= build/layout
LAYOUT_NETLIST  ?= build/synth/r2c.v
LAYOUT_SDC      ?= constraints/r2c_func.sdc
LAYOUT_PLATFORM ?= build/platform/asap7
# the flow settings file, and every settings file that it includes
LAYOUT_CONFIG   ?= flow/config.mk
LAYOUT_CONFIGS  ?= $(LAYOUT_CONFIG)
# constraint files beyond constraints/*.sdc, and flow scripts beyond the release's, that a grade's
# stages read
LAYOUT_SDC_EXTRA  ?=
LAYOUT_FLOW_EXTRA ?=
LAYOUT_SDC_FILES   = $(sort $(wildcard constraints/*.sdc)) $(LAYOUT_SDC_EXTRA)
# the folder of the mode constraints r2c_func.sdc and r2c_shift.sdc
CONSTRAINTS_DIR ?= constraints
# the sign-off configuration and limits that the repair ECO and the views follow
SIGNOFF_CONFIG  ?= signoff/r2c.toml
SIGNOFF_LIMITS  ?= signoff/r2c.limits.toml

LAYOUT_CORES    ?= 8

LAYOUT_RESULTS = $(LAYOUT_DIR)/results
FINAL_DIR      = build/final
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports
LAYOUT_STAMPS  = $(LAYOUT_DIR)/stamps

# the stock flow runs serially, because its stage lists are not ordered by prerequisites
# $(1) is the work folder, so that the ECO can run the stock finish in a folder of its own
LAYOUT_FLOW_IN = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_CORES) \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	R2C_FLOW_SDC=$(abspath $(LAYOUT_SDC)) \
	WORK_HOME=$(abspath $(1)) \
	RESULTS_DIR=$(abspath $(1))/results \
	REPORTS_DIR=$(abspath $(1))/reports \
	LOG_DIR=$(abspath $(1))/logs \
	OBJECTS_DIR=$(abspath $(1))/objects
LAYOUT_FLOW = $(call LAYOUT_FLOW_IN,$(LAYOUT_DIR))

.DELETE_ON_ERROR:

LAYOUT_WRITE_DEF = $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

# the last netlist of the flow, for the equivalence check
PLACED_NETLIST = $(LAYOUT_RESULTS)/3_place.v

# a stage runs again when the content of its inputs changes, whatever their dates
FLOORPLAN_INPUTS = $(LAYOUT_NETLIST) $(sort $(LAYOUT_SDC) $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl $(LAYOUT_CONFIGS) \
	flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/m7_reserve.tcl flow/pdn.tcl $(LAYOUT_SDC_EXTRA) $(LAYOUT_FLOW_EXTRA)
PLACE_INPUTS = $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/2_floorplan.sdc $(LAYOUT_CONFIGS) \
	flow/scan_stitch.tcl flow/pins.tcl $(LAYOUT_PLACE_EXTRA)
CTS_INPUTS = $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_RESULTS)/3_place.sdc $(sort $(LAYOUT_SDC) $(wildcard constraints/*.sdc)) \
	/opt/signoff/sdc.tcl $(LAYOUT_CONFIGS) flow/backend.mk flow/cts_setup.tcl flow/cts_repair.tcl flow/hold_repair.tcl flow/port_buffers.tcl flow/scan_stitch.tcl \
	$(LAYOUT_SDC_EXTRA) $(LAYOUT_FLOW_EXTRA)
GRT_INPUTS = $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/4_cts.sdc $(LAYOUT_CONFIGS) flow/backend.mk \
	flow/grt_setup.tcl flow/grt_report.tcl flow/hold_repair.tcl $(LAYOUT_FLOW_EXTRA)
ROUTE_INPUTS = $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_RESULTS)/5_1_grt.sdc $(LAYOUT_CONFIGS) flow/backend.mk $(LAYOUT_FLOW_EXTRA)
FINAL_INPUTS = $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_RESULTS)/5_route.sdc $(LAYOUT_CONFIGS) flow/backend.mk flow/layer_rc.tcl \
	$(LAYOUT_FLOW_EXTRA)
ECO_INPUTS = $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc $(LAYOUT_RESULTS)/6_final.gds \
	$(LAYOUT_CONFIGS) flow/backend.mk flow/eco.tcl flow/port_buffers.tcl flow/layer_rc.tcl $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) \
	$(LAYOUT_SDC_FILES) /opt/signoff/sdc.tcl $(LAYOUT_FLOW_EXTRA)
VIEW_INPUTS = $(FINAL_DIR)/r2c.odb $(LAYOUT_SDC_FILES) /opt/signoff/sdc.tcl \
	flow/view_timing.tcl flow/view_lef.tcl
REPORT_INPUTS = $(LAYOUT_RESULTS)/3_place.odb flow/place_timing.tcl flow/place_congestion.tcl flow/place_ir.tcl \
	flow/layer_rc.tcl flow/save_image.tcl

# A stage that runs again deletes the later stages' results and stamps, so that an unchanged stamp
# never stands for a result that is gone.
later_stamps = $(foreach stage,$(1),$(LAYOUT_STAMPS)/$(stage).sha)

define content_stamp
	@mkdir -p $(@D)
	@new=$(abspath $@).new.$$$$; $(LAYPNR) -version > $$new; sha256sum $(1) >> $$new; \
	    (cd $(LAYOUT_PLATFORM) && find . -type f | LC_ALL=C sort | xargs sha256sum) >> $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: layout-inputs
layout-inputs:

$(LAYOUT_STAMPS)/floorplan.sha: $(LAYOUT_NETLIST) layout-inputs
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_STAMPS)/place.sha: $(LAYOUT_RESULTS)/2_floorplan.def layout-inputs
	$(call content_stamp,$(PLACE_INPUTS))

$(LAYOUT_STAMPS)/place_reports.sha: $(LAYOUT_RESULTS)/3_place.def layout-inputs
	$(call content_stamp,$(REPORT_INPUTS))

$(LAYOUT_STAMPS)/cts.sha: $(LAYOUT_RESULTS)/3_place.def layout-inputs
	$(call content_stamp,$(CTS_INPUTS))

$(LAYOUT_STAMPS)/grt.sha: $(LAYOUT_RESULTS)/4_cts.def layout-inputs
	$(call content_stamp,$(GRT_INPUTS))

$(LAYOUT_STAMPS)/route.sha: $(LAYOUT_RESULTS)/5_1_grt.def layout-inputs
	$(call content_stamp,$(ROUTE_INPUTS))

$(LAYOUT_STAMPS)/final.sha: $(LAYOUT_RESULTS)/5_route.def layout-inputs
	$(call content_stamp,$(FINAL_INPUTS))

$(LAYOUT_STAMPS)/eco.sha: $(LAYOUT_RESULTS)/6_final.gds layout-inputs
	$(call content_stamp,$(ECO_INPUTS))

$(LAYOUT_STAMPS)/views.sha: $(FINAL_DIR)/r2c.gds layout-inputs
	$(call content_stamp,$(VIEW_INPUTS))

# floorplan: outline, scan flops, macros, taps, M7 stripes and the grid
$(LAYOUT_RESULTS)/2_floorplan.def: $(LAYOUT_STAMPS)/floorplan.sha
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[2-6]_* $(call later_stamps,place place_reports cts grt route final eco views)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	echo "source $(abspath $(LAYOUT_SDC))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth do-floorplan
	ODB_FILE=$(LAYOUT_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(LAYOUT_WRITE_DEF)

# placement: chains stitched after the first global placement, pins, timing-driven placement
$(LAYOUT_RESULTS)/3_place.def: $(LAYOUT_STAMPS)/place.sha
	rm -f $(LAYOUT_RESULTS)/[3-6]_* $(LAYOUT_RESULTS)/scan_chains.txt $(call later_stamps,place_reports cts grt route final eco views)
	$(LAYOUT_FLOW) do-place
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb DEF_FILE=$@ $(LAYOUT_WRITE_DEF)
	ODB_FILE=$(LAYOUT_RESULTS)/3_place.odb VERILOG_FILE=$(PLACED_NETLIST) \
		$(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl

$(PLACED_NETLIST): $(LAYOUT_RESULTS)/3_place.def

# clock tree: memories on the register tree, then the constraints again and timing repair
$(LAYOUT_RESULTS)/4_cts.def: $(LAYOUT_STAMPS)/cts.sha
	rm -f $(LAYOUT_RESULTS)/[4-6]_* $(call later_stamps,grt route final eco views)
	$(LAYOUT_FLOW) do-cts
	ODB_FILE=$(LAYOUT_RESULTS)/4_cts.odb DEF_FILE=$@ $(LAYOUT_WRITE_DEF)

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

# worst setup paths of a clock at a stage, one line each, for example make path-table PATH_STAGE=3_place
PATH_STAGE ?= 3_place
PATH_CLOCK ?= core_clk
PATH_COUNT ?= 50
.PHONY: path-table
path-table: $(LAYOUT_RESULTS)/$(PATH_STAGE).odb flow/path_table.tcl
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/path_table.tcl RUN_LOG_NAME_STEM=$(PATH_STAGE)_path_table \
	    PATH_STAGE=$(PATH_STAGE) PATH_CLOCK=$(PATH_CLOCK) PATH_COUNT=$(PATH_COUNT) \
	    PATH_TABLE_FILE=$(abspath $(LAYOUT_REPORTS))/$(PATH_STAGE)_paths_$(PATH_CLOCK).txt

# a fresh global route of the global-route stage's database, without timing: the congestion report
# lists one marker for each gcell edge over the reserve
GRT_FRESH_REPORT = $(LAYOUT_REPORTS)/5_1_grt_fresh_congestion.rpt
# the congestion report at the stage's end: that of the last incremental route, after timing repair
# and power recovery (congestion.rpt is the first route's, before any repair)
GRT_STAGE_REPORT = $(LAYOUT_REPORTS)/congestion_post_recover_power.rpt
.PHONY: grt-fresh
grt-fresh: $(LAYOUT_RESULTS)/5_1_grt.odb flow/grt_fresh.tcl flow/grt_setup.tcl
	rm -f $(GRT_FRESH_REPORT)
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/grt_fresh.tcl RUN_LOG_NAME_STEM=5_1_grt_fresh \
	    GRT_FRESH_REPORT=$(abspath $(GRT_FRESH_REPORT)) > $(LAYOUT_DIR)/logs/5_1_grt_fresh.out 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/5_1_grt_fresh.out; exit 1; }
	test -f $(GRT_FRESH_REPORT)
	grep -E 'GRT-(9010|9038|0096)' $(LAYOUT_DIR)/logs/5_1_grt_fresh.log | tail -3 || true
	@echo "grt-fresh: $$(grep -c '^violation type' $(GRT_FRESH_REPORT)) gcell edges over the reserve in a fresh global route of $(LAYOUT_RESULTS)/5_1_grt.odb"

# the nets at each gcell edge over the reserve, at the global-route stage's end and in its fresh
# route, with the memory that each edge lies over or beside and whether each net crosses it
# (flow/congestion_nets.tcl); the self-test gives it a report with an unreadable line, which it
# must refuse
CONGESTION_NETS = $(LAYOUT_REPORTS)/congestion_nets.txt
.PHONY: congestion-nets congestion-nets-selftest
congestion-nets: $(LAYOUT_RESULTS)/5_1_grt.odb flow/congestion_nets.tcl
	test -f $(GRT_STAGE_REPORT)
	test -f $(GRT_FRESH_REPORT) || $(MAKE) --no-print-directory grt-fresh
	CONGESTION_DB=$(LAYOUT_RESULTS)/5_1_grt.odb \
	    CONGESTION_REPORTS="stage=$(GRT_STAGE_REPORT) fresh=$(GRT_FRESH_REPORT)" \
	    $(LAYPNR) -no_init -exit flow/congestion_nets.tcl > $(CONGESTION_NETS).log 2>&1 \
	    || { tail -5 $(CONGESTION_NETS).log; exit 1; }
	grep -e '^edge' -e '^  net' -e '^congestion_nets' $(CONGESTION_NETS).log > $(CONGESTION_NETS)
	grep -e '^edge' -e '^congestion_nets' $(CONGESTION_NETS)

congestion-nets-selftest: $(LAYOUT_RESULTS)/5_1_grt.odb flow/congestion_nets.tcl tests/cases/congestion_unparsed.rpt
	if CONGESTION_DB=$(LAYOUT_RESULTS)/5_1_grt.odb CONGESTION_REPORTS="case=tests/cases/congestion_unparsed.rpt" \
	    $(LAYPNR) -no_init -exit flow/congestion_nets.tcl > $(CONGESTION_NETS)_selftest.log 2>&1; then \
	    echo "congestion-nets-selftest: FAIL, tests/cases/congestion_unparsed.rpt was read"; exit 1; fi
	grep -q 'congestion_nets: unparsed line in tests/cases/congestion_unparsed.rpt' $(CONGESTION_NETS)_selftest.log \
	    || { echo "congestion-nets-selftest: FAIL, the refusal is not the unread line"; tail -3 $(CONGESTION_NETS)_selftest.log; exit 1; }
	@echo "congestion-nets-selftest: PASS, tests/cases/congestion_unparsed.rpt refused"

# the layout after global routing with its gcells over the reserve marked, for example
# make congestion-picture CONGESTION_IMAGE=runs/route_1g_first_congestion.png
CONGESTION_IMAGE ?= $(LAYOUT_REPORTS)/5_1_grt_congestion.png
.PHONY: congestion-picture
congestion-picture: $(LAYOUT_RESULTS)/5_1_grt.def flow/congestion_image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
	    RUN_SCRIPT=$(CURDIR)/flow/congestion_image.tcl RUN_LOG_NAME_STEM=5_1_grt_congestion_image \
	    DEF_FILE=$(abspath $<) CONGESTION_REPORT=$(abspath $(GRT_STAGE_REPORT)) IMAGE_FILE=$(abspath $(CONGESTION_IMAGE))

.PHONY: floorplan place cts grt route final eco gds views
floorplan: $(LAYOUT_RESULTS)/2_floorplan.def $(LAYOUT_REPORTS)/2_floorplan.png

place: $(LAYOUT_RESULTS)/3_place.def $(LAYOUT_REPORTS)/3_place.png \
	$(LAYOUT_REPORTS)/3_3_place_gp_timing.rpt $(LAYOUT_REPORTS)/3_5_place_dp_timing.rpt \
	$(LAYOUT_REPORTS)/3_place_congestion.rpt $(LAYOUT_REPORTS)/3_place_ir.rpt

cts: $(LAYOUT_RESULTS)/4_cts.def

# global route, with repair on its parasitics and the timing report that decides on detailed routing
$(LAYOUT_RESULTS)/5_1_grt.def: $(LAYOUT_STAMPS)/grt.sha
	rm -f $(LAYOUT_RESULTS)/5_* $(LAYOUT_RESULTS)/6_* $(call later_stamps,route final eco views)
	$(LAYOUT_FLOW) do-5_1_grt
	ODB_FILE=$(LAYOUT_RESULTS)/5_1_grt.odb DEF_FILE=$@ $(LAYOUT_WRITE_DEF)
	@grep -E 'GRT-0(096|097|098)|Total|overflow' $(LAYOUT_DIR)/logs/5_1_grt.log | tail -6 || true
	@test -f $(GRT_STAGE_REPORT) || { echo "grt: FAIL, $(GRT_STAGE_REPORT) is missing"; exit 1; }
	@echo "grt: $$(grep -c '^violation type' $(GRT_STAGE_REPORT)) gcell edges over the reserve at the stage's end ($(GRT_STAGE_REPORT))"
	@head -4 $(LAYOUT_REPORTS)/5_1_grt_timing.rpt

grt: $(LAYOUT_RESULTS)/5_1_grt.def

# detailed route, antenna check and fill cells
$(LAYOUT_RESULTS)/5_route.def: $(LAYOUT_STAMPS)/route.sha
	rm -f $(LAYOUT_RESULTS)/5_2_* $(LAYOUT_RESULTS)/5_3_* $(LAYOUT_RESULTS)/5_route.* $(LAYOUT_RESULTS)/6_* $(call later_stamps,final eco views)
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(LAYOUT_RESULTS)/5_route.odb DEF_FILE=$@ $(LAYOUT_WRITE_DEF)

route: $(LAYOUT_RESULTS)/5_route.def

# finish: database, DEF and netlist written before extraction, then the GDS merged with the cells by KLayout
$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_STAMPS)/final.sha
	rm -f $(LAYOUT_RESULTS)/6_* $(call later_stamps,eco views)
	$(LAYOUT_FLOW) do-finish do-gds

$(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v $(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/6_final.gds

final: $(LAYOUT_RESULTS)/6_final.gds

# ECO on the routed design against sign-off's own extraction
# The finished layout is first put in the final folder and timed by sign-off's quick checks, whose
# parasitics the repair reads. The stock final report and GDS merge then run in the ECO folder, and
# their results become the final layout.
# With ECO_REFERENCES = signoff the port budgets count from the registers that sign-off's own
# sessions chose, the fast corner's for hold and the slow corner's for setup (scripts/eco_references.py).
ECO_DIR = $(LAYOUT_DIR)/eco
ECO_SIGNOFF ?= build/signoff/pre_eco
ECO_FLOW = $(call LAYOUT_FLOW_IN,$(ECO_DIR))
SIGNOFF ?= signoff
SIGNOFF_QUICK = slack,electrical

$(FINAL_DIR)/r2c.gds: $(LAYOUT_STAMPS)/eco.sha
	rm -rf $(ECO_DIR) $(FINAL_DIR) $(ECO_SIGNOFF)
	mkdir -p $(ECO_DIR)/results $(FINAL_DIR)
	for kind in def v gds; do cp $(LAYOUT_RESULTS)/6_final.$$kind $(FINAL_DIR)/r2c.$$kind; done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(SIGNOFF_QUICK) --out $(ECO_SIGNOFF) > $(ECO_DIR)/pre_eco_signoff.log 2>&1 || true
	tail -3 $(ECO_DIR)/pre_eco_signoff.log
	test -s $(ECO_SIGNOFF)/parasitics/SS.spef -a -s $(ECO_SIGNOFF)/parasitics/FF.spef \
	    || { echo "eco: sign-off wrote no parasitics, see $(ECO_DIR)/pre_eco_signoff.log"; exit 1; }
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_DIR)/results/6_routed.odb
	$(if $(filter signoff,$(ECO_REFERENCES)),$(PYTHON) scripts/eco_references.py $(LAYOUT_RESULTS)/6_final.sdc \
	    --hold $(ECO_SIGNOFF)/timing/func/FF/effective.sdc --setup $(ECO_SIGNOFF)/timing/func/SS/effective.sdc \
	    --out $(ECO_DIR)/results/6_routed.sdc,cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_DIR)/results/6_routed.sdc)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SPEF="slow $(abspath $(ECO_SIGNOFF))/parasitics/SS.spef fast $(abspath $(ECO_SIGNOFF))/parasitics/FF.spef"
	grep '^eco' $(ECO_DIR)/logs/6_eco.log
	$(ECO_FLOW) do-6_report do-gds
	for kind in odb def v gds; do cp $(ECO_DIR)/results/6_final.$$kind $(FINAL_DIR)/r2c.$$kind.new; done
	for kind in odb def v; do mv $(FINAL_DIR)/r2c.$$kind.new $(FINAL_DIR)/r2c.$$kind; done
	mv $(FINAL_DIR)/r2c.gds.new $@

$(FINAL_DIR)/r2c.def $(FINAL_DIR)/r2c.v $(FINAL_DIR)/r2c.odb: $(FINAL_DIR)/r2c.gds

eco gds: $(FINAL_DIR)/r2c.gds

# functional ECO on the release's final database
# The registers whose next state the patch changes are found on the RTL of the one module that it
# touches, their cones are taken from the patched netlist, and flow/eco_patch.tcl puts them into a
# copy of the final database. The stock final report and GDS merge then run in the ECO's folder.
ECO_MODULE = r2c_regs
ECO_INSTANCE = u_regs
ECO_MODULE_RTL = rtl/r2c_pkg.sv rtl/r2c_sync.sv rtl/r2c_clock_gate.sv rtl/r2c_regs_counter.sv rtl/r2c_regs.sv
ECO_CONE_DIR = build/eco/cone
ECO_LAYOUT_DIR = build/eco/layout
ECO_FINAL_DIR = build/eco/final
ECO_FINAL_CHAINS = $(ECO_FINAL_DIR)/scan_chains.txt
ECO_PATCH_FLOW = $(call LAYOUT_FLOW_IN,$(ECO_LAYOUT_DIR))
ECO_PATCH_INPUTS = $(FINAL_DIR)/r2c.odb $(LAYOUT_RESULTS)/6_final.sdc $(FINAL_CHAINS) $(ECO_CONE_DIR)/patch.tcl \
	flow/config.mk flow/backend.mk flow/eco_patch.tcl

# the ECO's own views and checks run in a make of their own with FINAL_DIR set to the ECO's folder,
# where these rules stay out
ifeq ($(FINAL_DIR),build/final)
$(ECO_CONE_DIR)/inputs.sha: FORCE $(ECO_SRC)/design.json $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(FINAL_DIR)/r2c.v
	$(call stamp,sha256sum $(ECO_MODULE_RTL) $(addprefix $(ECO_SRC)/,$(ECO_MODULE_RTL)) $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) \
	    $(FINAL_DIR)/r2c.v \
	    scripts/eco_registers.py scripts/eco_cones.py scripts/scan_shift.py)

# the patch may change only the last file of ECO_MODULE_RTL
$(ECO_CONE_DIR)/patch.tcl: $(ECO_CONE_DIR)/inputs.sha
	changed=$$(for file in $(RTL); do cmp -s $$file $(ECO_SRC)/$$file || echo $$file; done); \
	test "$$changed" = "$(lastword $(ECO_MODULE_RTL))" \
	    || { echo "eco: the patch changes '$$changed', and the ECO stage takes $(lastword $(ECO_MODULE_RTL)) alone"; exit 1; }
	$(PYTHON) scripts/eco_registers.py --top $(ECO_MODULE) --instance $(ECO_INSTANCE) \
	    --release $(ECO_MODULE_RTL) --patched $(addprefix $(ECO_SRC)/,$(ECO_MODULE_RTL)) \
	    --blackbox ICGx1_ASAP7_75t_L=ENA,SE,CLK/GCLK --work $(ECO_CONE_DIR)/yosys --out $(ECO_CONE_DIR)/registers.txt
	$(PYTHON) scripts/eco_cones.py --registers $(ECO_CONE_DIR)/registers.txt --patched $(ECO_SYNTH_NETLIST) \
	    --release $(SYNTH_NETLIST) --models $(LAYOUT_PLATFORM)/verilog/stdcell \
	    --final $(FINAL_DIR)/r2c.v --bounds $(ECO_CONE_DIR)/bounds.txt --out $@

$(ECO_LAYOUT_DIR)/stamps/patch.sha: $(ECO_CONE_DIR)/patch.tcl $(FINAL_DIR)/r2c.gds layout-inputs
	$(call content_stamp,$(ECO_PATCH_INPUTS))

$(ECO_FINAL_DIR)/r2c.gds: $(ECO_LAYOUT_DIR)/stamps/patch.sha
	rm -rf $(ECO_LAYOUT_DIR)/results $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports $(ECO_FINAL_DIR)
	mkdir -p $(ECO_LAYOUT_DIR)/results $(ECO_FINAL_DIR)
	cp $(FINAL_DIR)/r2c.odb $(ECO_LAYOUT_DIR)/results/6_routed.odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_LAYOUT_DIR)/results/6_routed.sdc
	$(ECO_PATCH_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco_patch \
	    ECO_PATCH=$(abspath $(ECO_CONE_DIR))/patch.tcl ECO_CHAINS_IN=$(abspath $(FINAL_CHAINS)) \
	    ECO_CHAINS_OUT=$(abspath $(ECO_FINAL_DIR))/scan_chains.txt ECO_SUMMARY=$(abspath $(ECO_FINAL_DIR))/eco_summary.txt
	grep '^eco' $(ECO_LAYOUT_DIR)/logs/6_eco_patch.log
	$(ECO_PATCH_FLOW) do-6_report do-gds
	for kind in odb def v gds; do cp $(ECO_LAYOUT_DIR)/results/6_final.$$kind $(ECO_FINAL_DIR)/r2c.$$kind.new; done
	for kind in odb def v; do mv $(ECO_FINAL_DIR)/r2c.$$kind.new $(ECO_FINAL_DIR)/r2c.$$kind; done
	mv $(ECO_FINAL_DIR)/r2c.gds.new $@

$(ECO_FINAL_DIR)/r2c.def $(ECO_FINAL_DIR)/r2c.v $(ECO_FINAL_DIR)/r2c.odb $(ECO_FINAL_CHAINS): $(ECO_FINAL_DIR)/r2c.gds

.PHONY: eco-cones eco-layout
eco-cones: $(ECO_CONE_DIR)/patch.tcl
eco-layout: $(ECO_FINAL_DIR)/r2c.gds
endif

# hand-off views: abstract, a timing model and SPEF for each corner, and the constraints
VIEWS_DIR = build/views
# the functional constraints without set_driving_cell, in the views' copy of the constraints folder
MODEL_SDC_FUNC = $(patsubst constraints/%,%,$(CONSTRAINTS_DIR)/r2c_func.sdc)
# sign-off's corner names and the platform's lists of their libraries
VIEW_CORNERS = SS:WC TT:TC FF:BC
VIEW_FLOW = $(LAYOUT_FLOW) run OPENROAD_EXE=$(LAYPNR) VIEW_ODB=$(abspath $(FINAL_DIR)/r2c.odb)

$(VIEWS_DIR)/r2c.lef: $(LAYOUT_STAMPS)/views.sha
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/model_sdc
	for file in $(LAYOUT_SDC_FILES); do \
	    mkdir -p $(VIEWS_DIR)/model_sdc/$$(dirname $${file#constraints/}); \
	    sed -e '/^set_driving_cell/d' $$file > $(VIEWS_DIR)/model_sdc/$${file#constraints/}; done
	! grep -rq set_driving_cell $(VIEWS_DIR)/model_sdc
	set -e; for pair in $(VIEW_CORNERS); do \
	    corner=$${pair%:*}; \
	    libs=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	        PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) print-$${pair#*:}_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -e 's/^[A-Z_]*: //'); \
	    $(VIEW_FLOW) RUN_SCRIPT=$(CURDIR)/flow/view_timing.tcl RUN_LOG_NAME_STEM=7_view_$$corner \
	        VIEW_CORNER=$$corner VIEW_LIBS="$$(echo $$libs)" \
	        VIEW_SDC=$(abspath $(VIEWS_DIR))/model_sdc/$(MODEL_SDC_FUNC) \
	        VIEW_SPEF=$(abspath $(VIEWS_DIR))/r2c_$$corner.spef VIEW_LIB=$(abspath $(VIEWS_DIR))/r2c_$$corner.lib; \
	done
	$(VIEW_FLOW) RUN_SCRIPT=$(CURDIR)/flow/view_lef.tcl RUN_LOG_NAME_STEM=7_view_lef VIEW_LEF=$(abspath $@)

# hand-off constraints: each mode at each view corner in plain SDC, port budgets resolved on the final layout
HANDOFF_DIR = $(VIEWS_DIR)/sdc
HANDOFF_MODES = func shift
HANDOFF_CORNERS = $(foreach pair,$(VIEW_CORNERS),$(firstword $(subst :, ,$(pair))))
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/r2c_$(mode)_$(corner).sdc))
SIGNOFF_REPORT ?= build/signoff/r2c/report.json
SIGNOFF_PARASITICS ?= build/signoff/r2c/parasitics

# the platform's libraries of a view corner, $(1) being SS, TT or FF, as a shell substitution
view_corner_libs = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	print-$(patsubst $(1):%,%,$(filter $(1):%,$(VIEW_CORNERS)))_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
	| sed -e 's/^[A-Z_]*: //')

# r2c_MODE_CORNER.sdc
$(HANDOFF_DIR)/r2c_%.sdc: $(VIEWS_DIR)/r2c.lef flow/handoff_sdc.tcl $(LAYOUT_SDC_FILES) /opt/signoff/sdc.tcl
	mkdir -p $(@D)
	HANDOFF_LIBS="$(call view_corner_libs,$(lastword $(subst _, ,$*)))" \
	HANDOFF_ODB=$(abspath $(FINAL_DIR)/r2c.odb) \
	HANDOFF_SPEF=$(abspath $(VIEWS_DIR))/r2c_$(lastword $(subst _, ,$*)).spef \
	HANDOFF_SDC=$(abspath $(CONSTRAINTS_DIR)/r2c_$(firstword $(subst _, ,$*)).sdc) \
	HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_OUT=$(abspath $@) \
	$(LAYPNR) -no_init -exit flow/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 || { tail -20 $(@:.sdc=.log); exit 1; }

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-selftest
handoff-sdc: $(HANDOFF_SDCS)

# the views with their constraints, once the list of hand-off files is known
views: $(VIEWS_DIR)/r2c.lef $(HANDOFF_SDCS)

# each file read in a fresh session on sign-off's own extraction, its slacks held to sign-off's within
# the record tolerance
# $(1) mode, $(2) corner, $(3) the hand-off SDC, $(4) the DEF that sign-off read, if not the final one
check_handoff = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(abspath $(3)) \
	CHECK_LIBS="$(call view_corner_libs,$(2))" \
	CHECK_NETLIST=$(abspath $(FINAL_DIR)/r2c.v) CHECK_DEF=$(abspath $(or $(4),$(FINAL_DIR)/r2c.def)) \
	CHECK_SPEF=$(abspath $(SIGNOFF_PARASITICS))/$(2).spef CHECK_REPORT=$(abspath $(SIGNOFF_REPORT)) \
	$(LAYPNR) -no_init -exit scripts/check_handoff_sdc.tcl

$(HANDOFF_DIR)/r2c_%.check: $(HANDOFF_DIR)/r2c_%.sdc scripts/check_handoff_sdc.tcl $(SIGNOFF_REPORT)
	$(call check_handoff,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$<) > $@.log 2>&1 \
	    || { grep -v '^read ' $@.log; exit 1; }
	mv $@.log $@

check-handoff-sdc: $(HANDOFF_SDCS:.sdc=.check)
	@grep -h '^check_handoff_sdc: [a-z]* [A-Z]* setup' $^

# each case must fail for its own reason, at corner SS
# $(1) the hand-off SDC, $(2) the reason, $(3) the mode, $(4) the DEF
HANDOFF_SELFTEST_LOG = $(HANDOFF_DIR)/check_handoff_sdc_selftest.log
define expect_handoff_failure
	@mkdir -p $(HANDOFF_DIR)
	@if $(call check_handoff,$(3),SS,$(1),$(4)) > $(HANDOFF_SELFTEST_LOG) 2>&1; then \
	    grep -v '^read ' $(HANDOFF_SELFTEST_LOG); echo "check-handoff-sdc-selftest: FAIL, the check passed $(1)"; exit 1; fi
	@grep -q "$(2)" $(HANDOFF_SELFTEST_LOG) \
	    || { grep -v '^read ' $(HANDOFF_SELFTEST_LOG); echo "check-handoff-sdc-selftest: FAIL, wrong reason for $(1)"; exit 1; }
	@grep '^FAIL' $(HANDOFF_SELFTEST_LOG)
endef

check-handoff-sdc-selftest: $(HANDOFF_DIR)/r2c_func_SS.sdc scripts/check_handoff_sdc.tcl $(SIGNOFF_REPORT)
	@$(call check_handoff,func,SS,$<) > $(HANDOFF_SELFTEST_LOG) 2>&1 \
	    || { grep -v '^read ' $(HANDOFF_SELFTEST_LOG); echo "check-handoff-sdc-selftest: FAIL, the check failed $<"; exit 1; }
	$(call expect_handoff_failure,tests/cases/handoff_misspelled_port.sdc,port 'page_tredy' not found,func)
	$(call expect_handoff_failure,tests/cases/handoff_port_delay.sdc,func SS setup slack .* from sign-off,func)
	$(call expect_handoff_failure,tests/cases/handoff_variable.sdc,is not plain SDC: set core_period,func)
	$(call expect_handoff_failure,tests/cases/handoff_unnamed.sdc,does not say in its first lines,func)
	$(call expect_handoff_failure,$<,is not of .*/floorplan_pins.def,func,tests/cases/floorplan_pins.def)
	$(call expect_handoff_failure,$<,has no setup_slack_scan_SS_ns,scan)
	@echo "check-handoff-sdc-selftest: PASS, the check fails on each case and passes $<"

# timing models against the flat block, each corner in sessions of its own, with the clock latency
MODEL_CHECK_DIR = $(VIEWS_DIR)/compare
MODEL_CHECK_CORNERS = $(foreach pair,$(VIEW_CORNERS),$(firstword $(subst :, ,$(pair))))
MODEL_CHECK = $(CURDIR)/scripts/compare_models.tcl
MODEL_SESSION = MODEL_SDC=$(abspath $(VIEWS_DIR))/model_sdc/$(MODEL_SDC_FUNC) $(LAYPNR) -no_init -threads 4 -exit $(MODEL_CHECK)
MODEL_COMPARE = MODEL_STEP=compare tclsh $(MODEL_CHECK)
# the platform's libraries of a corner, with the memories
model_libs = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) print-$(lastword $(subst :, ,$(filter $(1):%,$(VIEW_CORNERS))))_NLDM_LIB_FILES \
	print-ADDITIONAL_LIBS | sed -e 's/^[A-Z_]*: //' | tr '\n' ' ')

$(MODEL_CHECK_DIR)/flat_%.rpt: $(VIEWS_DIR)/r2c.lef $(MODEL_CHECK)
	mkdir -p $(@D)
	MODEL_STEP=flat MODEL_CORNER=$* MODEL_LIBS="$(call model_libs,$*)" MODEL_ODB=$(abspath $(FINAL_DIR))/r2c.odb \
	    MODEL_SPEF=$(abspath $(VIEWS_DIR))/r2c_$*.spef MODEL_REPORT=$(abspath $@) $(MODEL_SESSION) > $(@D)/flat_$*.log 2>&1 \
	    || { tail -20 $(@D)/flat_$*.log; exit 1; }

$(MODEL_CHECK_DIR)/model_%.rpt: $(VIEWS_DIR)/r2c.lef $(MODEL_CHECK)
	mkdir -p $(@D)
	MODEL_STEP=model MODEL_CORNER=$* MODEL_LIBS="$(call model_libs,$*)" MODEL_LIB=$(abspath $(VIEWS_DIR))/r2c_$*.lib \
	    MODEL_REPORT=$(abspath $@) \
	    $(MODEL_SESSION) > $(@D)/model_$*.log 2>&1 || { tail -20 $(@D)/model_$*.log; exit 1; }

.SECONDARY: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/flat_$(corner).rpt $(MODEL_CHECK_DIR)/model_$(corner).rpt)

# the table stays in compare_CORNER.log when the comparison fails
$(MODEL_CHECK_DIR)/compare_%.txt: $(MODEL_CHECK_DIR)/flat_%.rpt $(MODEL_CHECK_DIR)/model_%.rpt
	$(MODEL_COMPARE) $^ > $(@D)/compare_$*.log || { cat $(@D)/compare_$*.log; exit 1; }
	mv $(@D)/compare_$*.log $@
	cat $@

# each broken copy of the typical model must fail for its own reason
MODEL_SELFTEST_LOG = $(MODEL_CHECK_DIR)/selftest.log

define model_expect_failure
	awk -f tests/cases/$(1).awk $(VIEWS_DIR)/r2c_TT.lib > $(MODEL_CHECK_DIR)/$(1).lib
	MODEL_STEP=model MODEL_CORNER=TT MODEL_LIBS="$(call model_libs,TT)" MODEL_LIB=$(abspath $(MODEL_CHECK_DIR))/$(1).lib \
	    MODEL_REPORT=$(abspath $(MODEL_CHECK_DIR))/$(1).rpt $(MODEL_SESSION) > $(MODEL_CHECK_DIR)/$(1).log 2>&1
	@if $(MODEL_COMPARE) $(MODEL_CHECK_DIR)/flat_TT.rpt $(MODEL_CHECK_DIR)/$(1).rpt > $(MODEL_SELFTEST_LOG) 2>&1; then \
	    cat $(MODEL_SELFTEST_LOG); echo "views-compare-selftest: FAIL, the comparison passed $(1)"; exit 1; fi
	@grep -q "$(2)" $(MODEL_SELFTEST_LOG) || { cat $(MODEL_SELFTEST_LOG); echo "views-compare-selftest: FAIL, wrong reason"; exit 1; }
	@sed -n '/FAILED/,$$p' $(MODEL_SELFTEST_LOG)
endef

.PHONY: views-compare views-compare-selftest
views-compare: $(foreach corner,$(MODEL_CHECK_CORNERS),$(MODEL_CHECK_DIR)/compare_$(corner).txt)

views-compare-selftest: $(MODEL_CHECK_DIR)/flat_TT.rpt
	$(call model_expect_failure,models_no_register_outputs,register_outputs max: [0-9]* ports have a path in the flat block and none in the model)
	$(call model_expect_failure,models_slow_chunk_tvalid,chunk_outputs c2o_max: 1 of [0-9]* ports over the bound)
	@echo "views-compare-selftest: PASS, the comparison fails on each model edit in tests/cases"

# final picture for the run records, for example make picture RUN=route_first; a level in a smaller
# outline keeps the scale of the others with a narrower picture (PICTURE_WIDTH)
RUN ?= final
PICTURE_WIDTH ?= 600
runs/$(RUN).png: $(FINAL_DIR)/r2c.def flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
		RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl RUN_LOG_NAME_STEM=final_image \
		DEF_FILE=$(abspath $<) IMAGE_STEM=$(abspath $(FINAL_DIR))/r2c IMAGE_WIDTH=$(PICTURE_WIDTH)
	cp $(FINAL_DIR)/r2c.png $@

.PHONY: picture
picture: runs/$(RUN).png

# the spare cells and macros of the final layout alone, for example make spare-cells-picture RUN=signoff_spare
.PHONY: cells-picture
cells-picture: $(FINAL_DIR)/r2c.def flow/spare_image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
	    RUN_SCRIPT=$(CURDIR)/flow/spare_image.tcl RUN_LOG_NAME_STEM=spare_image \
	    DEF_FILE=$(abspath $(FINAL_DIR))/r2c.def IMAGE_FILE=$(abspath runs/$(RUN)_cells.png)

# the clock gates' enable slack and the memories' clock arrival of the final layout, on sign-off's
# parasitics, each mode and corner in a session of its own
GATE_SLACK = $(FINAL_DIR)/gate_slack.txt
GATE_SLACK_RUNS = func:SS func:TT func:FF shift:SS shift:FF
.PHONY: gate-slack
gate-slack: $(FINAL_DIR)/r2c.odb flow/gate_slack.tcl
	rm -f $(GATE_SLACK)
	set -e; for run in $(GATE_SLACK_RUNS); do \
	    mode=$${run%%:*}; corner=$${run##*:}; \
	    test -f $(SIGNOFF_PARASITICS)/$$corner.spef || { echo "gate-slack: FAIL, $(SIGNOFF_PARASITICS)/$$corner.spef is missing"; exit 1; }; \
	    GATE_ODB=$(FINAL_DIR)/r2c.odb GATE_SDC=$(CONSTRAINTS_DIR)/r2c_$$mode.sdc GATE_SPEF=$(SIGNOFF_PARASITICS)/$$corner.spef \
	    GATE_MODE=$$mode GATE_CORNER=$$corner \
	    GATE_LIBS="$$(case $$corner in SS) echo $(call view_corner_libs,SS);; TT) echo $(call view_corner_libs,TT);; FF) echo $(call view_corner_libs,FF);; esac)" \
	    $(LAYPNR) -no_init -exit flow/gate_slack.tcl > $(FINAL_DIR)/gate_slack_$${mode}_$${corner}.log 2>&1 \
	        || { tail -20 $(FINAL_DIR)/gate_slack_$${mode}_$${corner}.log; exit 1; }; \
	    grep -e '^gate' -e '^memory' $(FINAL_DIR)/gate_slack_$${mode}_$${corner}.log >> $(GATE_SLACK); \
	done
	@awk '$$1 == "gate" {k = $$2 " " $$3 " " $$4; if (!(k in s) || $$7 < s[k]) s[k] = $$7; if (!(k in h) || $$9 < h[k]) h[k] = $$9} \
	    END {for (k in s) printf "gate-slack: %s gates, least setup %.1f ps, least hold %.1f ps\n", k, s[k], h[k]}' $(GATE_SLACK) | sort

# the macros and the memories' own clock gates of the final layout, for example make lp-gates-picture RUN=signoff_lp
.PHONY: gates-picture
gates-picture: $(FINAL_DIR)/r2c.def flow/gates_image.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) \
	    RUN_SCRIPT=$(CURDIR)/flow/gates_image.tcl RUN_LOG_NAME_STEM=gates_image \
	    DEF_FILE=$(abspath $(FINAL_DIR))/r2c.def IMAGE_FILE=$(abspath runs/$(RUN)_gates.png)

# the whole sign-off: every stage from the netlist, the command and the project's own checks
# Each step runs even when an earlier one failed, and the target fails at the end if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run.
SIGNOFF_STATUS = build/signoff/make_signoff.txt
FINAL_CHAINS = $(LAYOUT_RESULTS)/4_cts_scan_chains.txt
SIGNOFF_STEPS = \
	"layout:$(MAKE) --no-print-directory eco views" \
	"signoff:$(SIGNOFF) run signoff/r2c.toml $(SIGNOFF_ARGS)" \
	"check-handoff-sdc:$(MAKE) --no-print-directory check-handoff-sdc" \
	"views-compare:$(MAKE) --no-print-directory views-compare" \
	"scan-shift:$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_DIR)/r2c.v SCAN_CHAINS=$(FINAL_CHAINS)" \
	"xcheck:$(MAKE) --no-print-directory xcheck" \
	"check-floorplan:$(MAKE) --no-print-directory check-floorplan" \
	"final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(FINAL_DIR)/r2c.def --chains $(FINAL_CHAINS)" \
	"check-macros:$(MAKE) --no-print-directory check-macros" \
	"check-macros-gds:$(MAKE) --no-print-directory check-macros-gds" \
	"check-lef-m7:$(MAKE) --no-print-directory check-lef-m7" \
	"check-abstract:$(MAKE) --no-print-directory check-abstract" \
	"check-handoff-sdc-selftest:$(MAKE) --no-print-directory check-handoff-sdc-selftest" \
	"views-compare-selftest:$(MAKE) --no-print-directory views-compare-selftest" \
	"final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(FINAL_DIR)/r2c.def" \
	"hold-census:$(MAKE) --no-print-directory hold-census" \
	"paths:$(MAKE) --no-print-directory paths"

# the functional ECO as a level of its own: its views, sign-off and the own checks on its layout
# ECO_LEVEL runs a target of this file on the ECO's final folder, its views and its sign-off run. The
# floorplan, placement and the checks' self-tests are the release's and are not run again.
ECO_VIEWS_DIR = build/eco/views
ECO_SIGNOFF_DIR = build/signoff/r2c_eco
ECO_LEVEL = $(MAKE) --no-print-directory -o $(ECO_FINAL_DIR)/r2c.gds FINAL_DIR=$(ECO_FINAL_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json SIGNOFF_PARASITICS=$(ECO_SIGNOFF_DIR)/parasitics \
	CHECKS_DIR=build/eco/checks LEF_M7_LEF=$(ECO_VIEWS_DIR)/r2c.lef ABSTRACT_LEF=$(ECO_VIEWS_DIR)/r2c.lef \
	ABSTRACT_DEF=$(ECO_FINAL_DIR)/r2c.def HOLD_CENSUS=$(ECO_FINAL_DIR)/hold_census.txt \
	PATH_REPORTS=$(ECO_SIGNOFF_DIR)/timing PATH_TABLE=build/signoff/paths_eco.rst

.PHONY: eco-views
eco-views: $(ECO_FINAL_DIR)/r2c.gds
	$(ECO_LEVEL) views

# the ECO's cells highlighted in their part of the layout, for example make eco-picture ECO_RUN=eco_overflow_irq
ECO_RUN ?= eco
.PHONY: eco-picture
eco-picture: $(ECO_FINAL_DIR)/r2c.def flow/eco_image.tcl
	QT_QPA_PLATFORM=offscreen $(call LAYOUT_FLOW_IN,$(ECO_LAYOUT_DIR)) run OPENROAD_EXE=$(OPENROAD) \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_image.tcl RUN_LOG_NAME_STEM=eco_image DEF_FILE=$(abspath $(ECO_FINAL_DIR))/r2c.def \
	    ECO_SUMMARY=$(abspath $(ECO_FINAL_DIR))/eco_summary.txt IMAGE_FILE=$(abspath runs/$(ECO_RUN)_cells.png)

# slack at the changed registers and around the new scan cells, from the ECO's sign-off parasitics
ECO_ENDPOINTS = $(ECO_FINAL_DIR)/endpoints.txt
ECO_ENDPOINT_RUNS = func:SS:setup func:FF:hold shift:FF:hold
ECO_ENDPOINT_PARASITICS ?= $(ECO_SIGNOFF_DIR)/parasitics

.PHONY: eco-endpoints
eco-endpoints: $(ECO_FINAL_DIR)/r2c.odb flow/eco_endpoints.tcl
	rm -f $(ECO_ENDPOINTS)
	set -e; for run in $(ECO_ENDPOINT_RUNS); do \
	    mode=$${run%%:*}; corner=$$(echo $$run | cut -d: -f2); check=$${run##*:}; \
	    ENDPOINT_ODB=$(ECO_FINAL_DIR)/r2c.odb ENDPOINT_SDC=constraints/r2c_$$mode.sdc \
	    ENDPOINT_SPEF=$(ECO_ENDPOINT_PARASITICS)/$$corner.spef ENDPOINT_REGISTERS=$(ECO_CONE_DIR)/registers.txt \
	    ENDPOINT_SUMMARY=$(ECO_FINAL_DIR)/eco_summary.txt ENDPOINT_MODE=$$mode ENDPOINT_CORNER=$$corner ENDPOINT_CHECK=$$check \
	    ENDPOINT_LIBS="$$(case $$corner in SS) echo $(call view_corner_libs,SS);; FF) echo $(call view_corner_libs,FF);; esac)" \
	    $(LAYPNR) -no_init -exit flow/eco_endpoints.tcl > $(ECO_FINAL_DIR)/endpoints_$${mode}_$${corner}.log 2>&1 \
	        || { tail -20 $(ECO_FINAL_DIR)/endpoints_$${mode}_$${corner}.log; exit 1; }; \
	    grep '^endpoint' $(ECO_FINAL_DIR)/endpoints_$${mode}_$${corner}.log >> $(ECO_ENDPOINTS); \
	done
	sort -k6 -g $(ECO_ENDPOINTS) | head -8

ECO_SIGNOFF_STEPS = \
	"eco-layout:$(MAKE) --no-print-directory eco-layout eco-views" \
	"eco-signoff:$(SIGNOFF) run signoff/r2c_eco.toml $(SIGNOFF_ARGS)" \
	"eco-check-handoff-sdc:$(ECO_LEVEL) check-handoff-sdc" \
	"eco-views-compare:$(ECO_LEVEL) views-compare" \
	"eco-scan-shift:$(ECO_LEVEL) scan-shift SCAN_NETLIST=$(ECO_FINAL_DIR)/r2c.v SCAN_CHAINS=$(ECO_FINAL_CHAINS)" \
	"eco-xcheck:$(MAKE) --no-print-directory eco-xcheck" \
	"eco-final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(ECO_FINAL_DIR)/r2c.def --chains $(ECO_FINAL_CHAINS)" \
	"eco-check-macros:$(CHECK_MACROS) $(ECO_SYNTH_NETLIST)" \
	"eco-check-macros-gds:$(PYTHON_EXE) scripts/check_macros.py --gds $(ECO_FINAL_DIR)/r2c.gds" \
	"eco-check-lef-m7:$(ECO_LEVEL) check-lef-m7" \
	"eco-check-abstract:$(ECO_LEVEL) check-abstract" \
	"eco-final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(ECO_FINAL_DIR)/r2c.def" \
	"eco-hold-census:$(ECO_LEVEL) hold-census" \
	"eco-paths:$(ECO_LEVEL) paths" \
	"eco-endpoints:$(MAKE) --no-print-directory eco-endpoints"

# the 1 GHz grade as a level of its own: its whole layout in GRADE_DIR from its own netlist, constraints
# and flow settings, its views, sign-off and own checks
# GRADE_LEVEL runs a target of this file with every folder, netlist, constraint and settings file
# set to the grade's. The grade takes the outline and pins of the release's placed DEF.
# LEVEL=grade sets every folder and file of the grade (Makefile), so that no value with a space
# has to pass through the quoted step lists below
GRADE_LEVEL = $(MAKE) --no-print-directory LEVEL=grade

# each stage of the grade alone, for example make grade-place; the release's placement comes first,
# since the grade takes its outline and pins
GRADE_STAGES = floorplan place cts grt route final eco views path-table check-placed check-floorplan picture congestion-picture
.PHONY: $(addprefix grade-,$(GRADE_STAGES))
$(addprefix grade-,$(GRADE_STAGES)): grade-%: $(GRADE_RELEASE_DEF) $(GRADE_DESIGN)
	$(GRADE_LEVEL) $*

GRADE_SIGNOFF_STEPS = \
	"grade-layout:$(MAKE) --no-print-directory grade-eco grade-views" \
	"grade-signoff:$(SIGNOFF) run signoff/$(GRADE).toml $(SIGNOFF_ARGS)" \
	"grade-check-handoff-sdc:$(GRADE_LEVEL) check-handoff-sdc" \
	"grade-views-compare:$(GRADE_LEVEL) views-compare" \
	"grade-scan-shift:$(GRADE_LEVEL) scan-shift SCAN_NETLIST=$(GRADE_DIR)/final/r2c.v SCAN_CHAINS=$(GRADE_CHAINS)" \
	"grade-xcheck:$(MAKE) --no-print-directory eco-xcheck" \
	"grade-check-floorplan:$(GRADE_LEVEL) check-floorplan" \
	"grade-check-placed:$(GRADE_LEVEL) check-placed" \
	"grade-final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(GRADE_DIR)/final/r2c.def --chains $(GRADE_CHAINS)" \
	"grade-check-macros:$(CHECK_MACROS) $(GRADE_SYNTH_NETLIST)" \
	"grade-check-macros-gds:$(PYTHON_EXE) scripts/check_macros.py --gds $(GRADE_DIR)/final/r2c.gds" \
	"grade-check-lef-m7:$(GRADE_LEVEL) check-lef-m7" \
	"grade-check-abstract:$(GRADE_LEVEL) check-abstract" \
	"grade-check-dropin:$(MAKE) --no-print-directory grade-check-dropin" \
	"grade-check-handoff-sdc-selftest:$(GRADE_LEVEL) check-handoff-sdc-selftest" \
	"grade-views-compare-selftest:$(GRADE_LEVEL) views-compare-selftest" \
	"grade-final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(GRADE_DIR)/final/r2c.def" \
	"grade-hold-census:$(GRADE_LEVEL) hold-census" \
	"grade-paths:$(GRADE_LEVEL) paths"

# the spare-cell base as a level of its own, as the grade: its whole layout in SPARE_DIR from its own
# netlist and flow settings, with the release's constraints, its views, sign-off and own checks
SPARE_LEVEL = $(MAKE) --no-print-directory LEVEL=spare

SPARE_STAGES = floorplan place cts grt route final eco views path-table check-placed check-floorplan picture congestion-picture \
	grt-fresh cells-picture power-estimate
.PHONY: $(addprefix spare-,$(SPARE_STAGES))
$(addprefix spare-,$(SPARE_STAGES)): spare-%: $(SPARE_RELEASE_DEF) $(SPARE_DESIGN)
	$(SPARE_LEVEL) $*

SPARE_SIGNOFF_STEPS = \
	"spare-layout:$(MAKE) --no-print-directory spare-eco spare-views spare-list" \
	"spare-signoff:$(SIGNOFF) run signoff/$(SPARE).toml $(SIGNOFF_ARGS)" \
	"spare-check-handoff-sdc:$(SPARE_LEVEL) check-handoff-sdc" \
	"spare-views-compare:$(SPARE_LEVEL) views-compare" \
	"spare-scan-shift:$(SPARE_LEVEL) scan-shift SCAN_NETLIST=$(SPARE_DIR)/final/r2c.v SCAN_CHAINS=$(SPARE_CHAINS)" \
	"spare-xcheck:$(MAKE) --no-print-directory eco-xcheck" \
	"spare-check-floorplan:$(SPARE_LEVEL) check-floorplan" \
	"spare-check-placed:$(SPARE_LEVEL) check-placed" \
	"spare-final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(SPARE_DIR)/final/r2c.def --chains $(SPARE_CHAINS)" \
	"spare-check-macros:$(CHECK_MACROS) $(SPARE_SYNTH_NETLIST)" \
	"spare-check-macros-gds:$(PYTHON_EXE) scripts/check_macros.py --gds $(SPARE_DIR)/final/r2c.gds" \
	"spare-check-lef-m7:$(SPARE_LEVEL) check-lef-m7" \
	"spare-check-abstract:$(SPARE_LEVEL) check-abstract" \
	"spare-check-dropin:$(MAKE) --no-print-directory spare-check-dropin" \
	"spare-check-spares:$(MAKE) --no-print-directory spare-check-spares" \
	"spare-check-spares-selftest:$(MAKE) --no-print-directory spare-check-spares-selftest" \
	"spare-map-trial:$(MAKE) --no-print-directory spare-map-trial" \
	"spare-map-selftest:$(MAKE) --no-print-directory spare-map-selftest" \
	"spare-power:$(MAKE) --no-print-directory spare-power" \
	"spare-check-handoff-sdc-selftest:$(SPARE_LEVEL) check-handoff-sdc-selftest" \
	"spare-views-compare-selftest:$(SPARE_LEVEL) views-compare-selftest" \
	"spare-final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(SPARE_DIR)/final/r2c.def" \
	"spare-hold-census:$(SPARE_LEVEL) hold-census" \
	"spare-paths:$(SPARE_LEVEL) paths"

# the power-recovery level as a level of its own, as the spare-cell base: its whole layout in LP_DIR
# from its own netlist and flow settings, with the release's constraints, its views, sign-off and own checks
LP_LEVEL = $(MAKE) --no-print-directory LEVEL=lp

LP_STAGES = floorplan place cts grt route final eco views path-table check-placed check-floorplan picture congestion-picture \
	grt-fresh cells-picture power-estimate gates-picture gate-slack congestion-nets congestion-nets-selftest
.PHONY: $(addprefix lp-,$(LP_STAGES))
$(addprefix lp-,$(LP_STAGES)): lp-%: $(SPARE_RELEASE_DEF) $(LP_DESIGN)
	$(LP_LEVEL) $*

LP_SIGNOFF_STEPS = \
	"lp-layout:$(MAKE) --no-print-directory lp-eco lp-views lp-list" \
	"lp-signoff:$(SIGNOFF) run signoff/$(LP).toml $(SIGNOFF_ARGS)" \
	"lp-check-handoff-sdc:$(LP_LEVEL) check-handoff-sdc" \
	"lp-views-compare:$(LP_LEVEL) views-compare" \
	"lp-scan-shift:$(LP_LEVEL) scan-shift SCAN_NETLIST=$(LP_DIR)/final/r2c.v SCAN_CHAINS=$(LP_CHAINS)" \
	"lp-xcheck:$(MAKE) --no-print-directory lp-xcheck" \
	"lp-check-floorplan:$(LP_LEVEL) check-floorplan" \
	"lp-check-placed:$(LP_LEVEL) check-placed" \
	"lp-final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(LP_DIR)/final/r2c.def --chains $(LP_CHAINS)" \
	"lp-check-macros:$(CHECK_MACROS) $(LP_SYNTH_NETLIST)" \
	"lp-check-macros-gds:$(PYTHON_EXE) scripts/check_macros.py --gds $(LP_DIR)/final/r2c.gds" \
	"lp-check-lef-m7:$(LP_LEVEL) check-lef-m7" \
	"lp-check-abstract:$(LP_LEVEL) check-abstract" \
	"lp-check-dropin:$(MAKE) --no-print-directory lp-check-dropin" \
	"lp-check-spares:$(MAKE) --no-print-directory lp-check-spares" \
	"lp-check-spares-selftest:$(MAKE) --no-print-directory lp-check-spares-selftest" \
	"lp-check-handoff-sdc-selftest:$(LP_LEVEL) check-handoff-sdc-selftest" \
	"lp-views-compare-selftest:$(LP_LEVEL) views-compare-selftest" \
	"lp-gates-bench:$(MAKE) --no-print-directory lp-gates-bench" \
	"lp-gates-bench-selftest:$(MAKE) --no-print-directory lp-gates-bench-selftest" \
	"lp-check-memory-gates:$(MAKE) --no-print-directory lp-check-memory-gates" \
	"lp-check-memory-gates-selftest:$(MAKE) --no-print-directory check-memory-gates-selftest" \
	"lp-power-estimate:$(LP_LEVEL) power-estimate POWER_STAGE=final" \
	"lp-power-estimate-selftest:$(LP_LEVEL) power-estimate-selftest POWER_STAGE=final" \
	"lp-power-breakdown:$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(LP_SIGNOFF_DIR) POWER_NETLIST=$(LP_DIR)/final/r2c.v POWER_LIMITS=signoff/$(LP).limits.toml" \
	"power-breakdown-selftest:$(MAKE) --no-print-directory power-breakdown-selftest" \
	"lp-final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(LP_DIR)/final/r2c.def" \
	"lp-hold-census:$(LP_LEVEL) hold-census" \
	"lp-paths:$(LP_LEVEL) paths"

# the area-recovery level as a level of its own: its whole layout in COMPACT_DIR from release 2.0's
# netlist and its own flow settings, with the release's constraints, its views, sign-off and own checks
COMPACT_LEVEL = $(MAKE) --no-print-directory LEVEL=compact

COMPACT_STAGES = floorplan place cts grt route final eco views path-table check-placed check-floorplan picture \
	congestion-picture grt-fresh cells-picture power-estimate gates-picture gate-slack congestion-nets
.PHONY: $(addprefix compact-,$(COMPACT_STAGES))
$(addprefix compact-,$(COMPACT_STAGES)): compact-%: $(SPARE_RELEASE_DEF) $(COMPACT_DESIGN)
	$(COMPACT_LEVEL) $*

COMPACT_SIGNOFF_STEPS = \
	"compact-layout:$(MAKE) --no-print-directory compact-eco compact-views compact-list" \
	"compact-signoff:$(SIGNOFF) run signoff/$(COMPACT).toml $(SIGNOFF_ARGS)" \
	"compact-check-handoff-sdc:$(COMPACT_LEVEL) check-handoff-sdc" \
	"compact-views-compare:$(COMPACT_LEVEL) views-compare" \
	"compact-scan-shift:$(COMPACT_LEVEL) scan-shift SCAN_NETLIST=$(COMPACT_DIR)/final/r2c.v SCAN_CHAINS=$(COMPACT_CHAINS)" \
	"compact-xcheck:$(MAKE) --no-print-directory lp-xcheck" \
	"compact-check-floorplan:$(COMPACT_LEVEL) check-floorplan" \
	"compact-check-placed:$(COMPACT_LEVEL) check-placed" \
	"compact-final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(COMPACT_DIR)/final/r2c.def --chains $(COMPACT_CHAINS)" \
	"compact-check-macros:$(CHECK_MACROS) $(COMPACT_SYNTH_NETLIST)" \
	"compact-check-macros-gds:$(PYTHON_EXE) scripts/check_macros.py --gds $(COMPACT_DIR)/final/r2c.gds" \
	"compact-check-lef-m7:$(COMPACT_LEVEL) check-lef-m7" \
	"compact-check-abstract:$(COMPACT_LEVEL) check-abstract" \
	"compact-check-spares:$(MAKE) --no-print-directory compact-check-spares" \
	"compact-check-spares-selftest:$(MAKE) --no-print-directory compact-check-spares-selftest" \
	"compact-check-handoff-sdc-selftest:$(COMPACT_LEVEL) check-handoff-sdc-selftest" \
	"compact-views-compare-selftest:$(COMPACT_LEVEL) views-compare-selftest" \
	"compact-gates-bench:$(MAKE) --no-print-directory lp-gates-bench" \
	"compact-gates-bench-selftest:$(MAKE) --no-print-directory lp-gates-bench-selftest" \
	"compact-check-memory-gates:$(MAKE) --no-print-directory compact-check-memory-gates" \
	"compact-check-memory-gates-selftest:$(MAKE) --no-print-directory check-memory-gates-selftest" \
	"compact-gate-slack:$(COMPACT_LEVEL) gate-slack" \
	"compact-power-estimate:$(COMPACT_LEVEL) power-estimate POWER_STAGE=final" \
	"compact-power-breakdown:$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(COMPACT_SIGNOFF_DIR) POWER_NETLIST=$(COMPACT_DIR)/final/r2c.v POWER_LIMITS=signoff/$(COMPACT).limits.toml" \
	"compact-final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(COMPACT_DIR)/final/r2c.def" \
	"compact-grt-fresh:$(COMPACT_LEVEL) grt-fresh" \
	"compact-hold-census:$(COMPACT_LEVEL) hold-census" \
	"compact-paths:$(COMPACT_LEVEL) paths"

# the balanced level of release 3.1, as release 3.0's with its own folder and settings
BALANCE_LEVEL = $(MAKE) --no-print-directory LEVEL=balance

.PHONY: $(addprefix balance-,$(COMPACT_STAGES) memory-hold-trace memory-hold-trace-selftest)
$(addprefix balance-,$(COMPACT_STAGES) memory-hold-trace memory-hold-trace-selftest): balance-%: $(SPARE_RELEASE_DEF) $(BALANCE_DESIGN)
	$(BALANCE_LEVEL) $*

BALANCE_SIGNOFF_STEPS = \
	"balance-layout:$(MAKE) --no-print-directory balance-eco balance-views balance-list" \
	"balance-signoff:$(SIGNOFF) run signoff/$(BALANCE).toml $(SIGNOFF_ARGS)" \
	"balance-check-handoff-sdc:$(BALANCE_LEVEL) check-handoff-sdc" \
	"balance-views-compare:$(BALANCE_LEVEL) views-compare" \
	"balance-scan-shift:$(BALANCE_LEVEL) scan-shift SCAN_NETLIST=$(BALANCE_DIR)/final/r2c.v SCAN_CHAINS=$(BALANCE_CHAINS)" \
	"balance-xcheck:$(MAKE) --no-print-directory balance-xcheck" \
	"balance-check-floorplan:$(BALANCE_LEVEL) check-floorplan" \
	"balance-check-placed:$(BALANCE_LEVEL) check-placed" \
	"balance-final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(BALANCE_DIR)/final/r2c.def --chains $(BALANCE_CHAINS)" \
	"balance-check-macros:$(CHECK_MACROS) $(BALANCE_SYNTH_NETLIST)" \
	"balance-check-macros-gds:$(PYTHON_EXE) scripts/check_macros.py --gds $(BALANCE_DIR)/final/r2c.gds" \
	"balance-check-lef-m7:$(BALANCE_LEVEL) check-lef-m7" \
	"balance-check-abstract:$(BALANCE_LEVEL) check-abstract" \
	"balance-check-dropin:$(MAKE) --no-print-directory balance-check-dropin" \
	"balance-check-spares:$(MAKE) --no-print-directory balance-check-spares" \
	"balance-check-spares-selftest:$(MAKE) --no-print-directory compact-check-spares-selftest COMPACT_DIR=$(BALANCE_DIR)" \
	"balance-check-handoff-sdc-selftest:$(BALANCE_LEVEL) check-handoff-sdc-selftest" \
	"balance-views-compare-selftest:$(BALANCE_LEVEL) views-compare-selftest" \
	"balance-gates-bench:$(MAKE) --no-print-directory lp-gates-bench" \
	"balance-gates-bench-selftest:$(MAKE) --no-print-directory lp-gates-bench-selftest" \
	"balance-check-memory-gates:$(MAKE) --no-print-directory balance-check-memory-gates" \
	"balance-check-memory-gates-selftest:$(MAKE) --no-print-directory check-memory-gates-selftest" \
	"balance-gate-slack:$(BALANCE_LEVEL) gate-slack" \
	"balance-power-estimate:$(BALANCE_LEVEL) power-estimate POWER_STAGE=final" \
	"balance-power-breakdown:$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(BALANCE_SIGNOFF_DIR) POWER_NETLIST=$(BALANCE_DIR)/final/r2c.v POWER_LIMITS=signoff/$(BALANCE).limits.toml" \
	"balance-final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(BALANCE_DIR)/final/r2c.def" \
	"balance-grt-fresh:$(BALANCE_LEVEL) grt-fresh" \
	"balance-hold-census:$(BALANCE_LEVEL) hold-census" \
	"balance-memory-hold-trace:$(BALANCE_LEVEL) memory-hold-trace" \
	"balance-paths:$(BALANCE_LEVEL) paths"

# the spares' leakage and clock power at TT on sign-off's parasitics, against the cells' leakage
SPARE_POWER = $(SPARE_DIR)/final/spare_power.txt
.PHONY: spare-power
spare-power: flow/spare_power.tcl
	@for file in $(SPARE_DIR)/final/r2c.odb $(SPARE_SIGNOFF_DIR)/parasitics/TT.spef; do \
	    test -f $$file || { echo "spare-power: FAIL, $$file is missing"; exit 1; }; done
	SPARE_PREFIX=$$(sed -n 's/^export SPARE_PREFIX *= *//p' $(SPARE_CONFIG)) SPARE_POWER_ODB=$(SPARE_DIR)/final/r2c.odb \
	SPARE_POWER_LIBS="$(call view_corner_libs,TT)" SPARE_POWER_SDC=constraints/r2c_func.sdc \
	SPARE_POWER_SPEF=$(SPARE_SIGNOFF_DIR)/parasitics/TT.spef SPARE_POWER_CORNER=TT SPARE_POWER_VOLTAGE=0.7 \
	    $(LAYPNR) -no_init -threads 4 -exit flow/spare_power.tcl > $(SPARE_POWER).log 2>&1 || { tail -20 $(SPARE_POWER).log; exit 1; }
	sed -n '/^Group/,/^ *[0-9.]*% /p' $(SPARE_POWER).log > $(SPARE_POWER)
	grep '^spare_power' $(SPARE_POWER).log >> $(SPARE_POWER)
	cat $(SPARE_POWER)

# the ECO's port budget references: the script must put sign-off's registers in and fail where sign-off
# gives a clock no reference
.PHONY: eco-references-selftest
eco-references-selftest:
	@mkdir -p build/checks
	$(PYTHON) scripts/eco_references.py tests/cases/eco_references_routed.sdc --hold tests/cases/eco_references_hold.sdc \
	    --setup tests/cases/eco_references_setup.sdc --out build/checks/eco_references.sdc
	@grep -q -- '-min -add_delay -reference_pin \[get_pins {u_reg_port.reg_irq$$_SDFF_PP0_/CLK}\] \[get_ports {reg_addr\[0\]}\]' \
	    build/checks/eco_references.sdc || { echo "eco-references-selftest: FAIL, the hold reference was not put in"; exit 1; }
	@if $(PYTHON) scripts/eco_references.py tests/cases/eco_references_routed.sdc --hold tests/cases/eco_references_hold_missing.sdc \
	    --setup tests/cases/eco_references_setup.sdc --out build/checks/eco_references_missing.sdc > build/checks/eco_references.log 2>&1; then \
	    echo "eco-references-selftest: FAIL, a clock without sign-off's reference passed"; exit 1; fi
	@grep -q 'gives no -min reference for clock reg_clk' build/checks/eco_references.log \
	    || { cat build/checks/eco_references.log; echo "eco-references-selftest: FAIL, wrong reason"; exit 1; }
	@echo "eco-references-selftest: PASS, the script fails on tests/cases/eco_references_hold_missing.sdc"

# the grid's pin strips: a strip wider than the straps' pitch must stop the grid stage where it takes a
# supply's last stacks off a memory (6.5 um on the validity memory, whose VDD pairs stand 0.27 and 6.46 um
# from its pin edge)
PDN_STRIP_SELFTEST_ODB ?= $(LAYOUT_RESULTS)/2_4_floorplan_pdn.odb
.PHONY: pdn-strip-selftest
pdn-strip-selftest:
	@test -f $(PDN_STRIP_SELFTEST_ODB) || { echo "pdn-strip-selftest: FAIL, $(PDN_STRIP_SELFTEST_ODB) is missing"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	printf 'read_db %s\nsource %s\n' $(abspath $(PDN_STRIP_SELFTEST_ODB)) $(CURDIR)/flow/pdn_over_macros.tcl \
	    > $(CHECKS_DIR)/pdn_strip_selftest.tcl
	@if PDN_PIN_EDGE_UM=6.5 $(LAYPNR) -no_init -exit $(CHECKS_DIR)/pdn_strip_selftest.tcl > $(CHECKS_DIR)/pdn_strip_selftest.log 2>&1; then \
	    echo "pdn-strip-selftest: FAIL, a 6.5 um strip passed"; exit 1; fi
	@grep -q 'u_valid_sram.u_macro keeps no grid stack of VDD outside its 6.5 um pin strip' $(CHECKS_DIR)/pdn_strip_selftest.log \
	    || { tail -5 $(CHECKS_DIR)/pdn_strip_selftest.log; echo "pdn-strip-selftest: FAIL, wrong reason"; exit 1; }
	@echo "pdn-strip-selftest: PASS, the grid stage fails on a 6.5 um strip"

# the registers' clock arrival at each stage of a level's layout, one corner (flow/clock_spread.tcl),
# for example make LEVEL=balance clock-spread: the placement estimate at the tree, the global route,
# the detailed route and the final layout, then the final layout on the views' SPEF, and the clock
# nets where the final layout's estimate and SPEF part (scripts/clock_spread_compare.py); the
# self-test gives the trace a missing database and the comparison dumps that differ, which must fail
SPREAD_CORNER ?= SS
CLOCK_SPREAD = $(FINAL_DIR)/clock_spread_$(SPREAD_CORNER).txt
SPREAD_DUMP_ESTIMATE = $(FINAL_DIR)/clock_spread_$(SPREAD_CORNER)_estimate.dump
SPREAD_DUMP_SPEF = $(FINAL_DIR)/clock_spread_$(SPREAD_CORNER)_spef.dump
SPREAD_LIB_LIST = $(patsubst $(SPREAD_CORNER):%,%,$(filter $(SPREAD_CORNER):%,$(VIEW_CORNERS)))
SPREAD_STAGES = 4_cts:$(LAYOUT_RESULTS)/4_cts.odb:: 5_1_grt:$(LAYOUT_RESULTS)/5_1_grt.odb:: \
	5_route:$(LAYOUT_RESULTS)/5_route.odb:: final:$(FINAL_DIR)/r2c.odb::$(SPREAD_DUMP_ESTIMATE) \
	final:$(FINAL_DIR)/r2c.odb:$(VIEWS_DIR)/r2c_$(SPREAD_CORNER).spef:$(SPREAD_DUMP_SPEF)
clock_spread_run = libs=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) print-$(SPREAD_LIB_LIST)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -e 's/^[A-Z_]*: //'); \
	SPREAD_ODB=$(1) SPREAD_SPEF=$(2) SPREAD_STAGE=$(3) SPREAD_DUMP=$(4) SPREAD_LIBS="$$(echo $$libs)" \
	    SPREAD_SDC=$(VIEWS_DIR)/model_sdc/$(MODEL_SDC_FUNC) SPREAD_CORNER=$(SPREAD_CORNER) \
	    PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) $(LAYPNR) -no_init -exit flow/clock_spread.tcl > $(5) 2>&1
.PHONY: clock-spread clock-spread-selftest
clock-spread: flow/clock_spread.tcl scripts/clock_spread_compare.py
	@test -n "$(SPREAD_LIB_LIST)" || { echo "clock-spread: FAIL, no corner $(SPREAD_CORNER) in $(VIEW_CORNERS)"; exit 1; }
	@rm -f $(CLOCK_SPREAD) $(SPREAD_DUMP_ESTIMATE) $(SPREAD_DUMP_SPEF)
	@for stage in $(SPREAD_STAGES); do \
	    name=$${stage%%:*}; rest=$${stage#*:}; odb=$${rest%%:*}; rest=$${rest#*:}; spef=$${rest%%:*}; dump=$${rest#*:}; \
	    $(call clock_spread_run,$$odb,$$spef,$$name,$$dump,$(CLOCK_SPREAD).log) \
	        || { grep -e 'clock_spread' -e 'Error' $(CLOCK_SPREAD).log | tail -5; exit 1; }; \
	    grep '^clock_spread' $(CLOCK_SPREAD).log >> $(CLOCK_SPREAD); done
	$(PYTHON) scripts/clock_spread_compare.py --before $(SPREAD_DUMP_ESTIMATE) --after $(SPREAD_DUMP_SPEF) >> $(CLOCK_SPREAD)
	cat $(CLOCK_SPREAD)

clock-spread-selftest: flow/clock_spread.tcl scripts/clock_spread_compare.py
	@mkdir -p $(FINAL_DIR)
	@if $(call clock_spread_run,$(FINAL_DIR)/missing.odb,,selftest,,$(CLOCK_SPREAD)_selftest.log); then \
	    echo "clock-spread-selftest: FAIL, the trace ran without a database"; exit 1; fi
	@grep -q 'clock_spread: FAIL, $(FINAL_DIR)/missing.odb is missing' $(CLOCK_SPREAD)_selftest.log \
	    || { tail -3 $(CLOCK_SPREAD)_selftest.log; echo "clock-spread-selftest: FAIL, wrong reason"; exit 1; }
	$(PYTHON) scripts/clock_spread_compare.py --before tests/cases/clock_spread_before.dump \
	    --after tests/cases/clock_spread_after.dump --min-registers 2
	@if $(PYTHON) scripts/clock_spread_compare.py --before tests/cases/clock_spread_before.dump \
	    --after tests/cases/clock_spread_after_missing.dump > $(CLOCK_SPREAD)_selftest.log 2>&1; then \
	    echo "clock-spread-selftest: FAIL, the comparison passed dumps with other registers"; exit 1; fi
	@grep -q 'the dumps differ in 1 registers' $(CLOCK_SPREAD)_selftest.log \
	    || { cat $(CLOCK_SPREAD)_selftest.log; echo "clock-spread-selftest: FAIL, wrong reason"; exit 1; }
	@echo "clock-spread-selftest: PASS, the trace fails on a missing database and the comparison on other registers"

# hold buffers of the final layout, on scan and on functional paths
HOLD_CENSUS ?= build/final/hold_census.txt
.PHONY: hold-census
hold-census: $(FINAL_DIR)/r2c.odb flow/hold_census.tcl
	CENSUS_ODB=$(abspath $<) $(LAYPNR) -no_init -exit flow/hold_census.tcl > $(HOLD_CENSUS).log 2>&1 \
	    || { tail -20 $(HOLD_CENSUS).log; exit 1; }
	grep '^census' $(HOLD_CENSUS).log > $(HOLD_CENSUS)
	cat $(HOLD_CENSUS)

# hold buffers in front of each memory's write data traced to the clock at one corner, on the views'
# parasitics and model constraints (flow/memory_hold_trace.tcl), for example
# make LEVEL=compact memory-hold-trace; the self-test gives it a missing parasitics file, which must fail it
TRACE_CORNER ?= FF
MEMORY_HOLD_TRACE = $(FINAL_DIR)/memory_hold_trace_$(TRACE_CORNER).txt
TRACE_LIB_LIST = $(patsubst $(TRACE_CORNER):%,%,$(filter $(TRACE_CORNER):%,$(VIEW_CORNERS)))
memory_hold_trace_run = libs=$$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) print-$(TRACE_LIB_LIST)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed -e 's/^[A-Z_]*: //'); \
	TRACE_ODB=$(FINAL_DIR)/r2c.odb TRACE_LIBS="$$(echo $$libs)" TRACE_SDC=$(VIEWS_DIR)/model_sdc/$(MODEL_SDC_FUNC) \
	    TRACE_SPEF=$(1) TRACE_CORNER=$(TRACE_CORNER) $(LAYPNR) -no_init -exit flow/memory_hold_trace.tcl > $(2) 2>&1
.PHONY: memory-hold-trace memory-hold-trace-selftest
memory-hold-trace: flow/memory_hold_trace.tcl
	@test -n "$(TRACE_LIB_LIST)" || { echo "memory-hold-trace: FAIL, no corner $(TRACE_CORNER) in $(VIEW_CORNERS)"; exit 1; }
	@for file in $(FINAL_DIR)/r2c.odb $(VIEWS_DIR)/r2c_$(TRACE_CORNER).spef $(VIEWS_DIR)/model_sdc/$(MODEL_SDC_FUNC); do \
	    test -f $$file || { echo "memory-hold-trace: FAIL, $$file is missing"; exit 1; }; done
	$(call memory_hold_trace_run,$(VIEWS_DIR)/r2c_$(TRACE_CORNER).spef,$(MEMORY_HOLD_TRACE).log) \
	    || { grep -e 'memory_hold_trace' -e 'Error' $(MEMORY_HOLD_TRACE).log | tail -5; exit 1; }
	grep '^memory_hold_trace' $(MEMORY_HOLD_TRACE).log > $(MEMORY_HOLD_TRACE)
	cat $(MEMORY_HOLD_TRACE)

memory-hold-trace-selftest: flow/memory_hold_trace.tcl
	@test -f $(FINAL_DIR)/r2c.odb || { echo "memory-hold-trace-selftest: FAIL, $(FINAL_DIR)/r2c.odb is missing"; exit 1; }
	@if $(call memory_hold_trace_run,$(FINAL_DIR)/missing.spef,$(MEMORY_HOLD_TRACE)_selftest.log); then \
	    echo "memory-hold-trace-selftest: FAIL, the trace ran without parasitics"; exit 1; fi
	@grep -q 'memory_hold_trace: FAIL, $(FINAL_DIR)/missing.spef is missing' $(MEMORY_HOLD_TRACE)_selftest.log \
	    || { tail -3 $(MEMORY_HOLD_TRACE)_selftest.log; echo "memory-hold-trace-selftest: FAIL, wrong reason"; exit 1; }
	@echo "memory-hold-trace-selftest: PASS, the trace fails on a missing parasitics file"

# the worst paths of the sign-off run: setup at SS in func, hold at FF in each mode, the worst shift path
PATH_REPORTS = build/signoff/r2c/timing
PATH_TABLE = build/signoff/paths.rst
.PHONY: paths
paths:
	$(PYTHON) scripts/path_summary.py "func SS setup=$(PATH_REPORTS)/func/SS/setup.rpt" \
	    "func FF hold=$(PATH_REPORTS)/func/FF/hold.rpt" "shift FF hold=$(PATH_REPORTS)/shift/FF/hold.rpt" > $(PATH_TABLE)
	$(PYTHON) scripts/path_summary.py --count 1 "shift SS setup=$(PATH_REPORTS)/shift/SS/setup.rpt" >> $(PATH_TABLE)
	cat $(PATH_TABLE)

# the levels that make signoff runs: release 1.0, the functional ECO (release 1.1), the 1 GHz grade, the
# spare-cell base, the metal-only ECO (release 1.4), the power-recovery level (release 2.0), the
# area-recovery level (release 3.0) and the balanced level (release 3.1); one alone, for example
# make signoff SIGNOFF_LEVELS=spare
SIGNOFF_LEVELS ?= release eco grade spare metal lp compact balance
SIGNOFF_LEVEL_STEPS = $(if $(filter release,$(SIGNOFF_LEVELS)),$(SIGNOFF_STEPS)) \
	$(if $(filter eco,$(SIGNOFF_LEVELS)),$(ECO_SIGNOFF_STEPS)) $(if $(filter grade,$(SIGNOFF_LEVELS)),$(GRADE_SIGNOFF_STEPS)) \
	$(if $(filter spare,$(SIGNOFF_LEVELS)),$(SPARE_SIGNOFF_STEPS)) $(if $(filter metal,$(SIGNOFF_LEVELS)),$(METAL_SIGNOFF_STEPS)) \
	$(if $(filter lp,$(SIGNOFF_LEVELS)),$(LP_SIGNOFF_STEPS)) $(if $(filter compact,$(SIGNOFF_LEVELS)),$(COMPACT_SIGNOFF_STEPS)) \
	$(if $(filter balance,$(SIGNOFF_LEVELS)),$(BALANCE_SIGNOFF_STEPS))

.PHONY: signoff
signoff:
	$(if $(strip $(SIGNOFF_LEVEL_STEPS)),,$(error SIGNOFF_LEVELS '$(SIGNOFF_LEVELS)' names no level))
	@mkdir -p $(dir $(SIGNOFF_STATUS))
	@rm -f $(SIGNOFF_STATUS)
	@for step in $(SIGNOFF_LEVEL_STEPS); do \
	    name=$${step%%:*}; \
	    echo "== $$name: $${step#*:}"; \
	    start=$$SECONDS; \
	    if eval "$${step#*:}"; then result=PASS; else result=FAIL; fi; \
	    echo "$$name $$result $$((SECONDS - start)) s" >> $(SIGNOFF_STATUS); \
	done; \
	echo "== make signoff, levels $(SIGNOFF_LEVELS), $(LAYOUT_CORES) layout threads, $$(nproc) cores"; cat $(SIGNOFF_STATUS); \
	! grep -q ' FAIL ' $(SIGNOFF_STATUS)

# the project's own check of the placed design against the floorplan and scan targets
CHECK_FLOORPLAN_SCRIPT ?= scripts/check_floorplan.py
CHECK_FLOORPLAN = $(PYTHON) $(CHECK_FLOORPLAN_SCRIPT) --lef-dir $(LAYOUT_PLATFORM)/lef $(FLOORPLAN_CHECK_ARGS)

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(LAYOUT_RESULTS)/3_place.def
	$(CHECK_FLOORPLAN) --config $(LAYOUT_CONFIG) \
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
