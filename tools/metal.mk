# metal-only ECO of release 1.4 on the spare-cell base's final layout
# The changed registers and their cones come from the patched copy as in release 1.1's ECO, are mapped
# onto the spare functions and put on the base's spares, and are wired in the base's database. Only
# the changed nets are routed, with every other net held, and their wires are spliced into the DEF.
# No cell is placed, moved, resized or removed. The stock final report and GDS merge then run in the
# level's folder.
METAL_CONFIG = flow/config_metal.mk
METAL_BASE_FINAL = $(SPARE_DIR)/final
METAL_CONE_DIR = $(METAL_DIR)/cone
METAL_MAP_DIR = $(METAL_DIR)/map
METAL_ECO_DIR = $(METAL_DIR)/eco
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_FINAL_DIR = $(METAL_DIR)/final
METAL_FINAL_CHAINS = $(METAL_FINAL_DIR)/scan_chains.txt
METAL_ASSIGNMENT = $(METAL_ECO_DIR)/assignment.tsv
METAL_NETS = $(METAL_ECO_DIR)/nets.tsv
METAL_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(METAL_CONFIG) \
	OPENROAD_EXE=$(LAYPNR) \
	NUM_CORES=$(LAYOUT_CORES) \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	SYNTH_NETLIST_FILES=$(abspath $(SPARE_SYNTH_NETLIST)) \
	SDC_FILE=$(abspath constraints/r2c_func.sdc) \
	R2C_FLOW_SDC=$(abspath constraints/r2c_func.sdc) \
	WORK_HOME=$(abspath $(METAL_LAYOUT_DIR)) \
	RESULTS_DIR=$(abspath $(METAL_LAYOUT_DIR))/results \
	REPORTS_DIR=$(abspath $(METAL_LAYOUT_DIR))/reports \
	LOG_DIR=$(abspath $(METAL_LAYOUT_DIR))/logs \
	OBJECTS_DIR=$(abspath $(METAL_LAYOUT_DIR))/objects
metal_setting = $(shell sed -n 's/^export $(1) *= *//p' $(METAL_CONFIG))
METAL_VERIFY = $(PYTHON) scripts/metal_verify.py --patched $(METAL_SYNTH_NETLIST) --registers $(METAL_CONE_DIR)/registers.txt \
	--liberty $(SPARE_MAP_PATCH_LIBERTY)

METAL_INPUTS = $(METAL_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(addprefix $(ECO_SRC)/,$(ECO_MODULE_RTL)) \
	$(addprefix $(METAL_SRC)/,$(ECO_MODULE_RTL)) $(METAL_BASE_FINAL)/r2c.odb $(METAL_BASE_FINAL)/r2c.def \
	$(METAL_BASE_FINAL)/r2c.v $(SPARE_CHAINS) $(SPARE_PLAN) $(SPARE_DIR)/layout/results/6_final.sdc \
	$(METAL_CONFIG) $(SPARE_CONFIG) flow/config.mk scripts/eco_registers.py scripts/eco_cones.py scripts/scan_shift.py \
	scripts/spare_cone.py scripts/spare_map.py scripts/eco_reuse.py scripts/metal_plan.py scripts/metal_route.py scripts/metal_verify.py \
	flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl tools/spare_map.mk tools/metal.mk

# a make with LEVEL=metal reads the final folder and leaves the stage out
ifneq ($(LEVEL),metal)
$(METAL_LAYOUT_DIR)/stamps/metal.sha: layout-inputs
	@for file in $(METAL_INPUTS); do test -f $$file || { echo "metal: $$file is missing"; exit 1; }; done
	$(call content_stamp,$(METAL_INPUTS))

$(METAL_FINAL_DIR)/r2c.gds: $(METAL_LAYOUT_DIR)/stamps/metal.sha
	rm -rf $(METAL_CONE_DIR) $(METAL_MAP_DIR) $(METAL_ECO_DIR) $(METAL_FINAL_DIR) \
	    $(METAL_LAYOUT_DIR)/results $(METAL_LAYOUT_DIR)/logs $(METAL_LAYOUT_DIR)/reports $(METAL_LAYOUT_DIR)/objects
	mkdir -p $(METAL_CONE_DIR) $(METAL_ECO_DIR) $(METAL_FINAL_DIR) $(METAL_LAYOUT_DIR)/results $(METAL_LAYOUT_DIR)/logs
	@# 0. the base must be release 1.3's layout
	echo "$(call metal_setting,METAL_BASE_DEF_SHA256)  $(METAL_BASE_FINAL)/r2c.def" | sha256sum -c \
	    || { echo "metal: $(METAL_BASE_FINAL)/r2c.def is not release 1.3's final DEF"; exit 1; }
	@# 1. changed registers and their cones, from release 1.1's RTL to release 1.4's
	$(PYTHON) scripts/eco_registers.py --top $(ECO_MODULE) --instance $(ECO_INSTANCE) \
	    --release $(addprefix $(ECO_SRC)/,$(ECO_MODULE_RTL)) --patched $(addprefix $(METAL_SRC)/,$(ECO_MODULE_RTL)) \
	    --blackbox ICGx1_ASAP7_75t_L=ENA,SE,CLK/GCLK --work $(METAL_CONE_DIR)/yosys --out $(METAL_CONE_DIR)/registers.txt
	$(PYTHON) scripts/eco_cones.py --registers $(METAL_CONE_DIR)/registers.txt --patched $(METAL_SYNTH_NETLIST) \
	    --release $(ECO_SYNTH_NETLIST) --models $(LAYOUT_PLATFORM)/verilog/stdcell \
	    --final $(METAL_BASE_FINAL)/r2c.v --bounds $(METAL_CONE_DIR)/bounds.txt --out $(METAL_CONE_DIR)/patch.tcl
	$(PYTHON) scripts/eco_reuse.py --patch $(METAL_CONE_DIR)/patch.tcl --patched $(METAL_SYNTH_NETLIST) \
	    --layout $(METAL_BASE_FINAL)/r2c.v --liberty $(SPARE_MAP_PATCH_LIBERTY) --out $(METAL_CONE_DIR)/reduced.tcl \
	    | tee $(METAL_CONE_DIR)/reduced.txt
	@# 2. the cones on spare functions and spares, nearest to the pins that they join
	$(MAKE) --no-print-directory spare-map-trial SPARE_MAP_DIR=$(METAL_MAP_DIR) SPARE_MAP_PATCH=$(METAL_CONE_DIR)/reduced.tcl \
	    SPARE_MAP_DEF=$(METAL_BASE_FINAL)/r2c.def
	@# 3. pin connections, the scan hops and the routing of each changed net
	$(PYTHON) scripts/metal_plan.py --netlist $(METAL_MAP_DIR)/mapped.v --ports $(METAL_MAP_DIR)/ports.txt \
	    --spares $(METAL_MAP_DIR)/assignment.tsv --def $(METAL_BASE_FINAL)/r2c.def --plan $(SPARE_PLAN) \
	    --chains $(SPARE_CHAINS) --tech-lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --liberty $(SPARE_MAP_LIBERTY) $(SPARE_MAP_SEQ_LIBERTY) --frozen-layers "$(call metal_setting,METAL_FROZEN_LAYERS)" \
	    --out $(METAL_ASSIGNMENT) --nets $(METAL_NETS) --chains-out $(METAL_FINAL_CHAINS) \
	    --endpoints $(METAL_ECO_DIR)/endpoints.txt | tee $(METAL_ECO_DIR)/plan.txt
	@# the plan again with another hash seed must give the same connections
	mkdir -p $(METAL_ECO_DIR)/repeat
	PYTHONHASHSEED=1 $(PYTHON) scripts/metal_plan.py --netlist $(METAL_MAP_DIR)/mapped.v --ports $(METAL_MAP_DIR)/ports.txt \
	    --spares $(METAL_MAP_DIR)/assignment.tsv --def $(METAL_BASE_FINAL)/r2c.def --plan $(SPARE_PLAN) \
	    --chains $(SPARE_CHAINS) --tech-lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --liberty $(SPARE_MAP_LIBERTY) $(SPARE_MAP_SEQ_LIBERTY) --frozen-layers "$(call metal_setting,METAL_FROZEN_LAYERS)" \
	    --out $(METAL_ECO_DIR)/repeat/assignment.tsv --nets $(METAL_ECO_DIR)/repeat/nets.tsv \
	    --chains-out $(METAL_ECO_DIR)/repeat/scan_chains.txt --endpoints $(METAL_ECO_DIR)/repeat/endpoints.txt > /dev/null
	cmp $(METAL_ASSIGNMENT) $(METAL_ECO_DIR)/repeat/assignment.tsv && cmp $(METAL_NETS) $(METAL_ECO_DIR)/repeat/nets.tsv
	@# 4. the connections in a copy of the base's database
	METAL_BASE_ODB=$(METAL_BASE_FINAL)/r2c.odb METAL_ASSIGNMENT=$(METAL_ASSIGNMENT) METAL_PATCHED_DEF=$(METAL_ECO_DIR)/patched.def \
	METAL_PATCHED_NETLIST=$(METAL_ECO_DIR)/patched.v METAL_PIN_ORDER=$(METAL_ECO_DIR)/pin_order.txt \
	    $(LAYPNR) -no_init -exit flow/metal_eco.tcl > $(METAL_ECO_DIR)/metal_eco.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/metal_eco.log; exit 1; }
	grep '^metal_eco' $(METAL_ECO_DIR)/metal_eco.log
	$(METAL_VERIFY) --layout $(METAL_ECO_DIR)/patched.v --assignment $(METAL_ASSIGNMENT)
	@# 5. the changed nets routed with every other net held, and spliced into the patched DEF
	$(PYTHON) scripts/metal_route.py held --patched $(METAL_ECO_DIR)/patched.def --nets $(METAL_NETS) \
	    --tech-lef $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef --out $(METAL_ECO_DIR)/held.def
	$(METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=6_metal_route \
	    METAL_HELD_DEF=$(abspath $(METAL_ECO_DIR))/held.def METAL_ROUTED_DEF=$(abspath $(METAL_ECO_DIR))/routed.def \
	    METAL_ROUTE_DRC=$(abspath $(METAL_ECO_DIR))/route_drc.rpt METAL_THREADS=$(LAYOUT_CORES) > $(METAL_ECO_DIR)/route.out 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/route.out; exit 1; }
	grep -E 'GRT-0014|DRT-99(10|84)|violations' $(METAL_LAYOUT_DIR)/logs/6_metal_route.log | tail -3 || true
	$(PYTHON) scripts/metal_route.py check --report $(METAL_ECO_DIR)/route_drc.rpt --nets $(METAL_NETS)
	$(PYTHON) scripts/metal_route.py splice --patched $(METAL_ECO_DIR)/patched.def --routed $(METAL_ECO_DIR)/routed.def \
	    --nets $(METAL_NETS) --pin-order $(METAL_ECO_DIR)/pin_order.txt --out $(METAL_ECO_DIR)/spliced.def
	$(PYTHON) scripts/metal_route.py lengths --routed $(METAL_ECO_DIR)/routed.def --nets $(METAL_NETS) \
	    --out $(METAL_ECO_DIR)/lengths.tsv
	@# 6. the flow's last database, its final report and the GDS merge
	$(METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/metal_final.tcl RUN_LOG_NAME_STEM=6_metal_final \
	    METAL_SPLICED_DEF=$(abspath $(METAL_ECO_DIR))/spliced.def > $(METAL_ECO_DIR)/final.out 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/final.out; exit 1; }
	cp $(SPARE_DIR)/layout/results/6_final.sdc $(METAL_LAYOUT_DIR)/results/6_1_fill.sdc
	$(METAL_FLOW) do-6_report do-gds
	for kind in odb def v gds; do cp $(METAL_LAYOUT_DIR)/results/6_final.$$kind $(METAL_FINAL_DIR)/r2c.$$kind.new; done
	for kind in odb def v; do mv $(METAL_FINAL_DIR)/r2c.$$kind.new $(METAL_FINAL_DIR)/r2c.$$kind; done
	mv $(METAL_FINAL_DIR)/r2c.gds.new $@

$(METAL_FINAL_DIR)/r2c.def $(METAL_FINAL_DIR)/r2c.v $(METAL_FINAL_DIR)/r2c.odb $(METAL_FINAL_CHAINS): $(METAL_FINAL_DIR)/r2c.gds
endif

# the base's final layout comes first, from its own level
.PHONY: metal-layout metal-stage
metal-layout: $(METAL_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	$(MAKE) --no-print-directory spare-eco
	$(MAKE) --no-print-directory metal-stage

metal-stage: $(METAL_FINAL_DIR)/r2c.gds

# the level's views, checks and sign-off on its final folder
METAL_LEVEL = $(MAKE) --no-print-directory LEVEL=metal -o $(METAL_FINAL_DIR)/r2c.gds
METAL_SIGNOFF_DIR = build/signoff/$(METAL)
METAL_PARASITICS ?= $(METAL_SIGNOFF_DIR)/parasitics

.PHONY: metal-views
metal-views: metal-layout
	$(METAL_LEVEL) views

# setup and hold at the changed registers and the two new scan hops, each mode and corner in a session
# of its own, on sign-off's parasitics
METAL_ENDPOINTS = $(METAL_FINAL_DIR)/endpoints.txt
METAL_ENDPOINT_RUNS = func:SS func:TT func:FF shift:SS shift:TT shift:FF

.PHONY: metal-endpoints
metal-endpoints: flow/metal_endpoints.tcl
	@for file in $(METAL_FINAL_DIR)/r2c.odb $(METAL_ECO_DIR)/endpoints.txt $(foreach corner,SS TT FF,$(METAL_PARASITICS)/$(corner).spef); do \
	    test -f $$file || { echo "metal-endpoints: FAIL, $$file is missing"; exit 1; }; done
	rm -f $(METAL_ENDPOINTS)
	set -e; for run in $(METAL_ENDPOINT_RUNS); do \
	    mode=$${run%%:*}; corner=$${run##*:}; \
	    ENDPOINT_ODB=$(METAL_FINAL_DIR)/r2c.odb ENDPOINT_SDC=constraints/r2c_$$mode.sdc ENDPOINT_SPEF=$(METAL_PARASITICS)/$$corner.spef \
	    ENDPOINT_LIST=$(METAL_ECO_DIR)/endpoints.txt ENDPOINT_MODE=$$mode ENDPOINT_CORNER=$$corner \
	    ENDPOINT_LIBS="$$(case $$corner in SS) echo $(call view_corner_libs,SS);; TT) echo $(call view_corner_libs,TT);; FF) echo $(call view_corner_libs,FF);; esac)" \
	    $(LAYPNR) -no_init -threads 4 -exit flow/metal_endpoints.tcl > $(METAL_FINAL_DIR)/endpoints_$${mode}_$${corner}.log 2>&1 \
	        || { tail -20 $(METAL_FINAL_DIR)/endpoints_$${mode}_$${corner}.log; exit 1; }; \
	    grep '^endpoint' $(METAL_FINAL_DIR)/endpoints_$${mode}_$${corner}.log >> $(METAL_ENDPOINTS); \
	done
	@for check in setup hold; do for corner in SS TT FF; do \
	    grep " $$corner $$check " $(METAL_ENDPOINTS) | sort -k6 -g | head -1; done; done

# the change's longest routed nets at SS: wire delay and slew from the driver to each load
METAL_CONNECTIONS = $(METAL_FINAL_DIR)/connections.txt
METAL_CONNECTION_COUNT = 6

.PHONY: metal-connections
metal-connections: flow/metal_connections.tcl
	@for file in $(METAL_FINAL_DIR)/r2c.odb $(METAL_ECO_DIR)/lengths.tsv $(METAL_PARASITICS)/SS.spef; do \
	    test -f $$file || { echo "metal-connections: FAIL, $$file is missing"; exit 1; }; done
	grep -v '^#' $(METAL_ECO_DIR)/lengths.tsv | head -$(METAL_CONNECTION_COUNT) > $(METAL_FINAL_DIR)/longest.tsv
	CONNECTION_ODB=$(METAL_FINAL_DIR)/r2c.odb CONNECTION_SDC=constraints/r2c_func.sdc CONNECTION_SPEF=$(METAL_PARASITICS)/SS.spef \
	CONNECTION_LIST=$(METAL_FINAL_DIR)/longest.tsv CONNECTION_LIBS="$(call view_corner_libs,SS)" \
	    $(LAYPNR) -no_init -threads 4 -exit flow/metal_connections.tcl > $(METAL_CONNECTIONS).log 2>&1 \
	    || { tail -20 $(METAL_CONNECTIONS).log; exit 1; }
	grep '^connection' $(METAL_CONNECTIONS).log > $(METAL_CONNECTIONS)
	cat $(METAL_CONNECTIONS)

# the next-state comparison must fail on the base's own netlist, which lacks the change
METAL_VERIFY_SELFTEST_LOG = $(METAL_DIR)/checks/metal_verify_selftest.log

.PHONY: metal-verify-selftest
metal-verify-selftest:
	@mkdir -p $(METAL_DIR)/checks
	@for file in $(METAL_BASE_FINAL)/r2c.v $(METAL_ASSIGNMENT) $(METAL_CONE_DIR)/registers.txt $(METAL_SYNTH_NETLIST); do \
	    test -f $$file || { echo "metal-verify-selftest: FAIL, $$file is missing"; exit 1; }; done
	@if $(METAL_VERIFY) --layout $(METAL_BASE_FINAL)/r2c.v --assignment $(METAL_ASSIGNMENT) > $(METAL_VERIFY_SELFTEST_LOG) 2>&1; then \
	    cat $(METAL_VERIFY_SELFTEST_LOG); echo "metal-verify-selftest: FAIL, the base's netlist passed"; exit 1; fi
	@grep -q 'u_regs.irq_level: next state differs' $(METAL_VERIFY_SELFTEST_LOG) \
	    || { cat $(METAL_VERIFY_SELFTEST_LOG); echo "metal-verify-selftest: FAIL, wrong reason"; exit 1; }
	@cat $(METAL_VERIFY_SELFTEST_LOG)
	@echo "metal-verify-selftest: PASS, the comparison fails on the base's netlist"

# the old cones' gates that the change left without a load, their inputs' load and their power at TT
METAL_DEAD = $(METAL_FINAL_DIR)/dead_gates.txt

.PHONY: metal-dead
metal-dead: flow/metal_dead.tcl scripts/metal_dead.py
	@for file in $(METAL_FINAL_DIR)/r2c.odb $(METAL_FINAL_DIR)/r2c.v $(METAL_NETS) $(METAL_PARASITICS)/TT.spef; do \
	    test -f $$file || { echo "metal-dead: FAIL, $$file is missing"; exit 1; }; done
	$(PYTHON) scripts/metal_dead.py --netlist $(METAL_FINAL_DIR)/r2c.v --nets $(METAL_NETS) --liberty $(SPARE_MAP_PATCH_LIBERTY) \
	    --out $(METAL_FINAL_DIR)/dead_gates.tsv
	DEAD_ODB=$(METAL_FINAL_DIR)/r2c.odb DEAD_LIBS="$(call view_corner_libs,TT)" DEAD_SDC=constraints/r2c_func.sdc \
	DEAD_SPEF=$(METAL_PARASITICS)/TT.spef DEAD_LIST=$(METAL_FINAL_DIR)/dead_gates.tsv DEAD_CORNER=TT \
	    $(LAYPNR) -no_init -threads 4 -exit flow/metal_dead.tcl > $(METAL_DEAD).log 2>&1 || { tail -20 $(METAL_DEAD).log; exit 1; }
	sed -n '/^Group/,/^ *[0-9.]*% /p' $(METAL_DEAD).log > $(METAL_DEAD)
	grep '^metal_dead' $(METAL_DEAD).log >> $(METAL_DEAD)
	cat $(METAL_DEAD)

# the used spares and the new wires among the macros, for example make metal-picture RUN=signoff_metal
.PHONY: metal-picture
metal-picture: flow/metal_image.tcl
	@for file in $(METAL_FINAL_DIR)/r2c.def $(METAL_ASSIGNMENT) $(METAL_NETS); do \
	    test -f $$file || { echo "metal-picture: FAIL, $$file is missing"; exit 1; }; done
	QT_QPA_PLATFORM=offscreen $(METAL_FLOW) run OPENROAD_EXE=$(OPENROAD) \
	    RUN_SCRIPT=$(CURDIR)/flow/metal_image.tcl RUN_LOG_NAME_STEM=metal_image DEF_FILE=$(abspath $(METAL_FINAL_DIR))/r2c.def \
	    METAL_ASSIGNMENT=$(abspath $(METAL_ASSIGNMENT)) METAL_NETS=$(abspath $(METAL_NETS)) \
	    IMAGE_FILE=$(abspath runs/$(RUN)_cells.png)

METAL_SIGNOFF_STEPS = \
	"metal-layout:$(MAKE) --no-print-directory metal-views metal-list" \
	"metal-signoff:$(SIGNOFF) run signoff/$(METAL).toml $(SIGNOFF_ARGS)" \
	"metal-check-handoff-sdc:$(METAL_LEVEL) check-handoff-sdc" \
	"metal-views-compare:$(METAL_LEVEL) views-compare" \
	"metal-scan-shift:$(METAL_LEVEL) scan-shift SCAN_NETLIST=$(METAL_FINAL_DIR)/r2c.v SCAN_CHAINS=$(METAL_FINAL_CHAINS)" \
	"metal-xcheck:$(MAKE) --no-print-directory metal-xcheck" \
	"metal-final-chains:$(CHECK_FLOORPLAN) --only chains --placed $(METAL_FINAL_DIR)/r2c.def --chains $(METAL_FINAL_CHAINS)" \
	"metal-check-macros:$(CHECK_MACROS) $(METAL_SYNTH_NETLIST)" \
	"metal-check-macros-gds:$(PYTHON_EXE) scripts/check_macros.py --gds $(METAL_FINAL_DIR)/r2c.gds" \
	"metal-check-lef-m7:$(METAL_LEVEL) check-lef-m7" \
	"metal-check-abstract:$(METAL_LEVEL) check-abstract" \
	"metal-check-dropin:$(MAKE) --no-print-directory metal-check-dropin" \
	"metal-check-spares:$(MAKE) --no-print-directory metal-check-spares" \
	"metal-check-spares-selftest:$(MAKE) --no-print-directory metal-check-spares-selftest" \
	"metal-verify-selftest:$(MAKE) --no-print-directory metal-verify-selftest" \
	"metal-route-check-selftest:$(MAKE) --no-print-directory metal-route-check-selftest" \
	"metal-bench-selftest:$(MAKE) --no-print-directory metal-bench-selftest" \
	"metal-check-handoff-sdc-selftest:$(METAL_LEVEL) check-handoff-sdc-selftest" \
	"metal-views-compare-selftest:$(METAL_LEVEL) views-compare-selftest" \
	"metal-final-slvt:$(CHECK_FLOORPLAN) --only vt --placed $(METAL_FINAL_DIR)/r2c.def" \
	"metal-hold-census:$(METAL_LEVEL) hold-census" \
	"metal-paths:$(METAL_LEVEL) paths" \
	"metal-endpoints:$(MAKE) --no-print-directory metal-endpoints" \
	"metal-connections:$(MAKE) --no-print-directory metal-connections" \
	"metal-dead:$(MAKE) --no-print-directory metal-dead" \
	"metal-gds-layers:$(MAKE) --no-print-directory metal-gds-layers" \
	"metal-gds-layers-selftest:$(MAKE) --no-print-directory metal-gds-layers-selftest"
