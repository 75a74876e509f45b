SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

DESIGN := r2c
comma := ,

# technology
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/asap7
PLATFORM := build/platform/asap7
WITHDRAWN_MACRO := fakeram7_256x256
export PLATFORM_DIR := $(CURDIR)/$(PLATFORM)

# sources
RTL := rtl/r2c_pkg.sv $(filter-out rtl/r2c_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RELEASE_FUNC_SDC := constraints/r2c_func.sdc
FUNC_SDC := $(RELEASE_FUNC_SDC)
SHIFT_SDC := constraints/r2c_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

SYNTH_NETLIST := build/synth/$(DESIGN).v
FINAL_GDS := build/final/$(DESIGN).gds

# content stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change, so a stage is
# redone when the content of an input changes and never for a date alone. $(1) prints the hashes.
# The new hashes go to a file of the shell's own, so that two makes in one build folder do not race.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; ( $(1) ) > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE platform synth check-macros check-macros-gds check-macros-selftest equivalence xcheck xcheck-selftest lanes-trial ci clean-platform

# platform copy without the withdrawn macro
platform: $(PLATFORM)/removed.txt

build/platform/inputs.sha: FORCE
	$(call stamp,echo $(WITHDRAWN_MACRO); cd $(PLATFORM_SOURCE) && find -L . -type f | LC_ALL=C sort | xargs sha256sum; cd $(CURDIR) && sha256sum scripts/make_platform.tcl)

$(PLATFORM)/removed.txt: build/platform/inputs.sha scripts/make_platform.tcl
	tclsh scripts/make_platform.tcl $(PLATFORM_SOURCE) $(PLATFORM) $(WITHDRAWN_MACRO)

clean-platform:
	rm -rf $(PLATFORM) build/platform/inputs.sha

# released memory shapes only
CHECK_MACROS := python3 scripts/check_macros.py

check-macros: $(SYNTH_NETLIST)
	$(CHECK_MACROS) $(SYNTH_NETLIST)

# the GDS is read through the klayout module of the kit's Python
PYTHON_EXE ?= /opt/eda/bin/python3

check-macros-gds: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_macros.py --gds $(FINAL_GDS)

check-macros-selftest:
	@mkdir -p build
	@if $(CHECK_MACROS) tests/cases/withdrawn_macro.v > build/check_macros_selftest.log 2>&1; then \
	    cat build/check_macros_selftest.log; echo "check-macros-selftest: FAIL, the withdrawn macro passed"; exit 1; fi
	@grep -q $(WITHDRAWN_MACRO) build/check_macros_selftest.log || { cat build/check_macros_selftest.log; echo "check-macros-selftest: FAIL, wrong reason"; exit 1; }
	@cat build/check_macros_selftest.log
	@echo "check-macros-selftest: PASS, the check fails on tests/cases/withdrawn_macro.v"

# functional ECO: the patches in eco/ applied to a copy of the RTL, model, testbench and cases
# The release's own files stay as they are, so that make still rebuilds its layout.
ECO_SRC ?= build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

$(ECO_SRC).sha: FORCE
	$(call stamp,sha256sum $(ECO_PATCHES) scripts/eco_design.py; find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(ECO_SRC)/design.json: $(ECO_SRC).sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do echo "patch $$patch"; patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py $(ECO_SRC)

$(ECO_RTL): $(ECO_SRC)/design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# the metal-only ECO of release 1.4: release 1.1's patches and then those of eco/metal, applied to a
# copy of their own in METAL_SRC; release 1.1's copy stays as it is
METAL := r2c_metal
METAL_DIR := build/metal
METAL_SRC ?= $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL))

$(METAL_SRC).sha: FORCE
	$(call stamp,sha256sum $(METAL_PATCHES) scripts/eco_design.py; find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(METAL_SRC)/design.json: $(METAL_SRC).sha
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	rm -rf $(METAL_SRC)/model/__pycache__
	for patch in $(METAL_PATCHES); do echo "patch $$patch"; patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py $(METAL_SRC)

$(METAL_RTL): $(METAL_SRC)/design.json

.PHONY: metal-src
metal-src: $(METAL_SRC)/design.json

# the power-recovery level of release 2.0: release 1.4's patches and then those of eco/lp, applied to a
# copy of their own in LP_SRC. The earlier levels' sources stay as they are, so that their layouts
# rebuild byte for byte (floorplan document, section "Power recovery").
LP := r2c_lp
LP_DIR := build/lp
LP_SRC ?= $(LP_DIR)/src
LP_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/lp/*.patch))
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL))

$(LP_SRC).sha: FORCE
	$(call stamp,sha256sum $(LP_PATCHES) scripts/eco_design.py; find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(LP_SRC)/design.json: $(LP_SRC).sha
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	rm -rf $(LP_SRC)/model/__pycache__
	for patch in $(LP_PATCHES); do echo "patch $$patch"; patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py $(LP_SRC)

$(LP_RTL): $(LP_SRC)/design.json

.PHONY: lp-src
lp-src: $(LP_SRC)/design.json

# release 3.1's source: release 2.0's patches and then those of eco/balance, applied to a copy of their
# own in BALANCE_SRC. Release 2.0's and 3.0's copy stays as it is, so that their layouts rebuild byte for byte.
BALANCE_SRC ?= build/balance/src
BALANCE_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/balance/*.patch))
BALANCE_RTL := $(addprefix $(BALANCE_SRC)/,$(RTL))

$(BALANCE_SRC).sha: FORCE
	$(call stamp,sha256sum $(BALANCE_PATCHES) scripts/eco_design.py; find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs sha256sum)

$(BALANCE_SRC)/design.json: $(BALANCE_SRC).sha
	rm -rf $(BALANCE_SRC)
	mkdir -p $(BALANCE_SRC)
	cp -r $(ECO_COPIED) $(BALANCE_SRC)/
	rm -rf $(BALANCE_SRC)/model/__pycache__
	for patch in $(BALANCE_PATCHES); do echo "patch $$patch"; patch -d $(BALANCE_SRC) -p1 -s --no-backup-if-mismatch < $$patch; done
	python3 scripts/eco_design.py $(BALANCE_SRC)

$(BALANCE_RTL): $(BALANCE_SRC)/design.json

# the new run of release 1.4 must fail on release 1.1's RTL, for the missing REJECTED bit
METAL_SELFTEST_DIR := $(METAL_DIR)/bench_selftest
METAL_SELFTEST_LOG := $(METAL_SELFTEST_DIR)/bench/logs/test=irq_rejected,seed=11.log

.PHONY: metal-bench-selftest
metal-bench-selftest: $(METAL_SRC)/design.json $(ECO_SRC)/design.json
	rm -rf $(METAL_SELFTEST_DIR)
	mkdir -p $(METAL_SELFTEST_DIR)/src
	cp -r $(ECO_SRC)/rtl $(METAL_SRC)/tb $(METAL_SELFTEST_DIR)/src/
	@if R2C_BENCH_DIR=$(CURDIR)/$(METAL_SELFTEST_DIR)/bench $(METAL_SELFTEST_DIR)/src/tb/run_bench.sh "+test=irq_rejected +seed=11"; then \
	    echo "metal-bench-selftest: FAIL, test=irq_rejected passed on release 1.1's RTL"; exit 1; fi
	@grep -q 'ERROR framing: read of register 03: 00000002, expected 0000000a' $(METAL_SELFTEST_LOG) \
	    || { grep ERROR $(METAL_SELFTEST_LOG) | head -20; echo "metal-bench-selftest: FAIL, wrong reason"; exit 1; }
	@grep -m 1 'ERROR framing' $(METAL_SELFTEST_LOG)
	@echo "metal-bench-selftest: PASS, test=irq_rejected fails on release 1.1's RTL"

# the new run of release 3.1 must fail on release 3.0's RTL, whose stream ports close one edge after the reset
BALANCE_SELFTEST_DIR = $(BALANCE_DIR)/bench_selftest
BALANCE_SELFTEST_LOG = $(BALANCE_SELFTEST_DIR)/bench/logs/test=reset_transfers,seed=6.log

.PHONY: balance-bench-selftest
balance-bench-selftest: $(BALANCE_SRC)/design.json $(LP_SRC)/design.json
	rm -rf $(BALANCE_SELFTEST_DIR)
	mkdir -p $(BALANCE_SELFTEST_DIR)/src
	cp -r $(LP_SRC)/rtl $(BALANCE_SRC)/tb $(BALANCE_SRC)/tests $(BALANCE_SELFTEST_DIR)/src/
	@if R2C_BENCH_DIR=$(CURDIR)/$(BALANCE_SELFTEST_DIR)/bench $(BALANCE_SELFTEST_DIR)/src/tb/run_bench.sh "+test=reset_transfers +seed=6"; then \
	    echo "balance-bench-selftest: FAIL, test=reset_transfers passed on release 3.0's RTL"; exit 1; fi
	@grep -q 'ERROR reset_transfers: page beat taken at core_clk edge 3 after core_rst_n fell' $(BALANCE_SELFTEST_LOG) \
	    && grep -q 'ERROR reset_transfers: chunk beat sent at core_clk edge 3 after core_rst_n fell' $(BALANCE_SELFTEST_LOG) \
	    || { grep ERROR $(BALANCE_SELFTEST_LOG) | head -20; echo "balance-bench-selftest: FAIL, wrong reason"; exit 1; }
	@grep -m 1 'ERROR reset_transfers: page' $(BALANCE_SELFTEST_LOG)
	@grep -m 1 'ERROR reset_transfers: chunk' $(BALANCE_SELFTEST_LOG)
	@echo "balance-bench-selftest: PASS, test=reset_transfers fails on release 3.0's RTL"

# the 1 GHz grade of release 1.1: the ECO's patched copy with core_clk at 1.0 ns, laid out on its own
# in GRADE_DIR with its own constraints and flow settings; the outline, pins, stripes and grid are
# the release's
GRADE := r2c_1g
GRADE_DIR := build/1g
GRADE_PERIOD_NS := 1.0
GRADE_CONSTRAINTS := constraints/r2c_1g
GRADE_FUNC_SDC := $(GRADE_CONSTRAINTS)/r2c_func.sdc
GRADE_SHIFT_SDC := $(GRADE_CONSTRAINTS)/r2c_shift.sdc
GRADE_SDC_EXTRA := $(filter-out $(GRADE_FUNC_SDC),$(sort $(wildcard $(GRADE_CONSTRAINTS)/*.sdc)))
GRADE_CONFIG := flow/config_1g.mk
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/$(DESIGN).v

GRADE_RELEASE_DEF = build/layout/results/3_place.def
GRADE_SIGNOFF_DIR = build/signoff/$(GRADE)
GRADE_CHAINS = $(GRADE_DIR)/layout/results/4_cts_scan_chains.txt

# a make with LEVEL=grade runs the release's rules on the grade: every folder, netlist, constraint,
# settings file and sign-off configuration is the grade's, and later assignments leave them so
ifeq ($(LEVEL),grade)
override LAYOUT_DIR = $(GRADE_DIR)/layout
override LAYOUT_NETLIST = $(GRADE_SYNTH_NETLIST)
override LAYOUT_SDC = $(GRADE_FUNC_SDC)
override LAYOUT_CONFIG = $(GRADE_CONFIG)
override LAYOUT_CONFIGS = $(GRADE_CONFIG) flow/config.mk
override LAYOUT_SDC_EXTRA = $(sort $(wildcard $(GRADE_CONSTRAINTS)/*.sdc))
override LAYOUT_FLOW_EXTRA = $(GRADE_RELEASE_DEF)
override CONSTRAINTS_DIR = $(GRADE_CONSTRAINTS)
override FUNC_SDC = $(GRADE_FUNC_SDC)
override SHIFT_SDC = $(GRADE_SHIFT_SDC)
override SIGNOFF_CONFIG = signoff/$(GRADE).toml
override SIGNOFF_LIMITS = signoff/$(GRADE).limits.toml
override ECO_SIGNOFF = build/signoff/pre_eco_$(GRADE)
override FINAL_DIR = $(GRADE_DIR)/final
override VIEWS_DIR = $(GRADE_DIR)/views
override PLACED_DEF = $(GRADE_DIR)/layout/results/3_place.def
override SIGNOFF_REPORT = $(GRADE_SIGNOFF_DIR)/report.json
override SIGNOFF_PARASITICS = $(GRADE_SIGNOFF_DIR)/parasitics
override CHECKS_DIR = $(GRADE_DIR)/checks
override CHECKS_RESULTS = $(GRADE_DIR)/layout/results
override LEF_M7_LEF = $(GRADE_DIR)/views/r2c.lef
override ABSTRACT_LEF = $(GRADE_DIR)/views/r2c.lef
override ABSTRACT_DEF = $(GRADE_DIR)/final/r2c.def
override HOLD_CENSUS = $(GRADE_DIR)/final/hold_census.txt
override PATH_REPORTS = $(GRADE_SIGNOFF_DIR)/timing
override PATH_TABLE = build/signoff/paths_$(GRADE).rst
endif

# the spare-cell base: release 1.1's function at the release's clock, laid out on its own in SPARE_DIR
# with spare cells by the plan in the floorplan document; the outline, pins, stripes, grid, constraints
# and macro placement are the release's
SPARE := r2c_spare
SPARE_DIR := build/spare
SPARE_PERIOD_NS := 1.176
SPARE_CONFIG := flow/config_spare.mk
SPARE_DESIGN := $(SPARE_DIR)/design.json
SPARE_SYNTH_DIR := $(SPARE_DIR)/synth
SPARE_SYNTH_NETLIST := $(SPARE_SYNTH_DIR)/$(DESIGN).v
SPARE_RELEASE_DEF = build/layout/results/3_place.def
SPARE_SIGNOFF_DIR = build/signoff/$(SPARE)
SPARE_CHAINS = $(SPARE_DIR)/layout/results/4_cts_scan_chains.txt
SPARE_FLOW_SCRIPTS = flow/spares.tcl flow/spares_fix.tcl flow/spare_cts.tcl scripts/spare_plan.py scripts/check_floorplan.py

# a make with LEVEL=spare runs the release's rules on the base, as LEVEL=grade does for the grade
ifeq ($(LEVEL),spare)
override LAYOUT_DIR = $(SPARE_DIR)/layout
override LAYOUT_NETLIST = $(SPARE_SYNTH_NETLIST)
override LAYOUT_CONFIG = $(SPARE_CONFIG)
override LAYOUT_CONFIGS = $(SPARE_CONFIG) flow/config.mk
override LAYOUT_FLOW_EXTRA = $(SPARE_RELEASE_DEF) $(SPARE_FLOW_SCRIPTS)
override LAYOUT_PLACE_EXTRA = $(SPARE_FLOW_SCRIPTS)
override SIGNOFF_CONFIG = signoff/$(SPARE).toml
override ECO_SIGNOFF = build/signoff/pre_eco_$(SPARE)
override FINAL_DIR = $(SPARE_DIR)/final
override VIEWS_DIR = $(SPARE_DIR)/views
override PLACED_DEF = $(SPARE_DIR)/layout/results/3_place.def
override SIGNOFF_REPORT = $(SPARE_SIGNOFF_DIR)/report.json
override SIGNOFF_PARASITICS = $(SPARE_SIGNOFF_DIR)/parasitics
override CHECKS_DIR = $(SPARE_DIR)/checks
override CHECKS_RESULTS = $(SPARE_DIR)/layout/results
override LEF_M7_LEF = $(SPARE_DIR)/views/r2c.lef
override ABSTRACT_LEF = $(SPARE_DIR)/views/r2c.lef
override ABSTRACT_DEF = $(SPARE_DIR)/final/r2c.def
override HOLD_CENSUS = $(SPARE_DIR)/final/hold_census.txt
override PATH_REPORTS = $(SPARE_SIGNOFF_DIR)/timing
override PATH_TABLE = build/signoff/paths_$(SPARE).rst
endif

# a make with LEVEL=metal runs the views and checks on the metal-only ECO's final folder, whose
# layout comes from the ECO stage of tools/metal.mk and never from the stock stages
ifeq ($(LEVEL),metal)
override LAYOUT_DIR = $(METAL_DIR)/layout
override LAYOUT_NETLIST = $(SPARE_SYNTH_NETLIST)
override LAYOUT_CONFIG = flow/config_metal.mk
override LAYOUT_CONFIGS = flow/config_metal.mk $(SPARE_CONFIG) flow/config.mk
override SIGNOFF_CONFIG = signoff/$(METAL).toml
override FINAL_DIR = $(METAL_DIR)/final
override VIEWS_DIR = $(METAL_DIR)/views
override SIGNOFF_REPORT = build/signoff/$(METAL)/report.json
override SIGNOFF_PARASITICS = build/signoff/$(METAL)/parasitics
override CHECKS_DIR = $(METAL_DIR)/checks
override CHECKS_RESULTS = $(METAL_DIR)/layout/results
override LEF_M7_LEF = $(METAL_DIR)/views/r2c.lef
override ABSTRACT_LEF = $(METAL_DIR)/views/r2c.lef
override ABSTRACT_DEF = $(METAL_DIR)/final/r2c.def
override HOLD_CENSUS = $(METAL_DIR)/final/hold_census.txt
override PATH_REPORTS = build/signoff/$(METAL)/timing
override PATH_TABLE = build/signoff/paths_$(METAL).rst
endif

# the power-recovery level: its whole layout in LP_DIR from its own netlist and flow settings, with the
# release's constraints and the spare-cell base's outline, pins, macros, grid and spare plan
LP_PERIOD_NS := 1.176
LP_CONFIG := flow/config_lp.mk
LP_DESIGN := $(LP_DIR)/design.json
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(DESIGN).v
LP_SIGNOFF_DIR = build/signoff/$(LP)
LP_CHAINS = $(LP_DIR)/layout/results/4_cts_scan_chains.txt

# a make with LEVEL=lp runs the release's rules on the power-recovery level, as LEVEL=spare does
ifeq ($(LEVEL),lp)
override LAYOUT_DIR = $(LP_DIR)/layout
override LAYOUT_NETLIST = $(LP_SYNTH_NETLIST)
override LAYOUT_CONFIG = $(LP_CONFIG)
override LAYOUT_CONFIGS = $(LP_CONFIG) $(SPARE_CONFIG) flow/config.mk
override LAYOUT_FLOW_EXTRA = $(SPARE_RELEASE_DEF) $(SPARE_FLOW_SCRIPTS)
override LAYOUT_PLACE_EXTRA = $(SPARE_FLOW_SCRIPTS)
override SIGNOFF_CONFIG = signoff/$(LP).toml
override SIGNOFF_LIMITS = signoff/$(LP).limits.toml
override ECO_SIGNOFF = build/signoff/pre_eco_$(LP)
override FINAL_DIR = $(LP_DIR)/final
override VIEWS_DIR = $(LP_DIR)/views
override PLACED_DEF = $(LP_DIR)/layout/results/3_place.def
override SIGNOFF_REPORT = $(LP_SIGNOFF_DIR)/report.json
override SIGNOFF_PARASITICS = $(LP_SIGNOFF_DIR)/parasitics
override CHECKS_DIR = $(LP_DIR)/checks
override CHECKS_RESULTS = $(LP_DIR)/layout/results
override LEF_M7_LEF = $(LP_DIR)/views/r2c.lef
override ABSTRACT_LEF = $(LP_DIR)/views/r2c.lef
override ABSTRACT_DEF = $(LP_DIR)/final/r2c.def
override HOLD_CENSUS = $(LP_DIR)/final/hold_census.txt
override PATH_REPORTS = $(LP_SIGNOFF_DIR)/timing
override PATH_TABLE = build/signoff/paths_$(LP).rst
endif

# the level's design description: release 1.4's patched copy with the level's power changes and flow files
$(LP_DESIGN): $(LP_SRC)/design.json scripts/grade_design.py $(LP_CONFIG) $(RELEASE_FUNC_SDC)
	python3 scripts/grade_design.py $(LP_SRC)/design.json $@ --period $(LP_PERIOD_NS) \
	    --config $(LP_CONFIG) --sdc $(RELEASE_FUNC_SDC)

lp-src: $(LP_DESIGN)

# the area-recovery level of release 3.0: release 2.0's patched source exactly (LP_SRC) and its
# synthesized netlist, laid out in a smaller outline of its own with its own flow settings (floorplan
# document, section "Area recovery"). Its function is release 2.0's, so it synthesizes nothing of its own.
COMPACT := r2c_compact
COMPACT_DIR ?= build/compact
COMPACT_PERIOD_NS := 1.176
COMPACT_CONFIG := flow/config_compact.mk
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_SYNTH_NETLIST := $(LP_SYNTH_NETLIST)
COMPACT_SIGNOFF_DIR = build/signoff/$(COMPACT)
COMPACT_CHAINS = $(COMPACT_DIR)/layout/results/4_cts_scan_chains.txt
COMPACT_FLOW_SCRIPTS := flow/floorplan_compact.tcl flow/macro_place_compact.tcl flow/pins_compact.tcl flow/scan_enable_split.tcl

# a make with LEVEL=compact runs the release's rules on the area-recovery level
ifeq ($(LEVEL),compact)
# four layout threads, as in the trials whose placement the level keeps, so that it repeats exactly
override LAYOUT_CORES = 4
override LAYOUT_DIR = $(COMPACT_DIR)/layout
override LAYOUT_NETLIST = $(COMPACT_SYNTH_NETLIST)
override LAYOUT_CONFIG = $(COMPACT_CONFIG)
override LAYOUT_CONFIGS = $(COMPACT_CONFIG) $(LP_CONFIG) $(SPARE_CONFIG) flow/config.mk
override LAYOUT_FLOW_EXTRA = $(SPARE_RELEASE_DEF) $(SPARE_FLOW_SCRIPTS) $(COMPACT_FLOW_SCRIPTS)
override LAYOUT_PLACE_EXTRA = $(SPARE_RELEASE_DEF) $(SPARE_FLOW_SCRIPTS) $(COMPACT_FLOW_SCRIPTS)
override SIGNOFF_CONFIG = signoff/$(COMPACT).toml
override SIGNOFF_LIMITS = signoff/$(COMPACT).limits.toml
override ECO_SIGNOFF = build/signoff/pre_eco_$(COMPACT)
override FINAL_DIR = $(COMPACT_DIR)/final
override VIEWS_DIR = $(COMPACT_DIR)/views
override PLACED_DEF = $(COMPACT_DIR)/layout/results/3_place.def
override SIGNOFF_REPORT = $(COMPACT_SIGNOFF_DIR)/report.json
override SIGNOFF_PARASITICS = $(COMPACT_SIGNOFF_DIR)/parasitics
override CHECKS_DIR = $(COMPACT_DIR)/checks
override CHECKS_RESULTS = $(COMPACT_DIR)/layout/results
override LEF_M7_LEF = $(COMPACT_DIR)/views/r2c.lef
override ABSTRACT_LEF = $(COMPACT_DIR)/views/r2c.lef
override ABSTRACT_DEF = $(COMPACT_DIR)/final/r2c.def
override HOLD_CENSUS = $(COMPACT_DIR)/final/hold_census.txt
override PATH_REPORTS = $(COMPACT_SIGNOFF_DIR)/timing
override PATH_TABLE = build/signoff/paths_$(COMPACT).rst
# the project's floorplan check takes the free edges of this arrangement, and holds the pins to release 1.1's
# names, layers and order along each edge: the placed design against release 1.0's placed DEF, whose
# pins release 1.1 keeps, and the abstract against release 1.1's abstract (the later option wins)
override CHECK_FLOORPLAN_SCRIPT = scripts/check_floorplan_compact.py
override FLOORPLAN_CHECK_ARGS = --pin-order $(SPARE_RELEASE_DEF)
override ABSTRACT_PIN_ORDER = --pin-order $(DROPIN_REFERENCE)
endif

# the level's design description: release 2.0's patched copy with the level's flow files
$(COMPACT_DESIGN): $(LP_SRC)/design.json scripts/grade_design.py $(COMPACT_CONFIG) $(RELEASE_FUNC_SDC)
	python3 scripts/grade_design.py $(LP_SRC)/design.json $@ --period $(COMPACT_PERIOD_NS) \
	    --config $(COMPACT_CONFIG) --sdc $(RELEASE_FUNC_SDC)

.PHONY: compact-src
compact-src: $(COMPACT_DESIGN)

# the balanced level of release 3.1: its own netlist from BALANCE_SRC, with release 3.0's outline, pins
# and macro arrangement, the memories' clock gates balanced against their registers and the grid's
# stacks kept off the memories' pin strips (floorplan document, sections "Clocking" and "Power grid")
BALANCE := r2c_balance
BALANCE_DIR ?= build/balance
BALANCE_CONFIG := flow/config_balance.mk
BALANCE_DESIGN := $(BALANCE_DIR)/design.json
BALANCE_SYNTH_DIR := $(BALANCE_DIR)/synth
BALANCE_SYNTH_NETLIST := $(BALANCE_SYNTH_DIR)/$(DESIGN).v
BALANCE_SIGNOFF_DIR = build/signoff/$(BALANCE)
BALANCE_CHAINS = $(BALANCE_DIR)/layout/results/4_cts_scan_chains.txt
BALANCE_FLOW_SCRIPTS := $(COMPACT_FLOW_SCRIPTS) flow/pdn_over_macros.tcl flow/layer_rc_estimate.tcl scripts/eco_references.py

ifeq ($(LEVEL),balance)
override LAYOUT_CORES = 4
override LAYOUT_DIR = $(BALANCE_DIR)/layout
override LAYOUT_NETLIST = $(BALANCE_SYNTH_NETLIST)
override LAYOUT_CONFIG = $(BALANCE_CONFIG)
override LAYOUT_CONFIGS = $(BALANCE_CONFIG) $(COMPACT_CONFIG) $(LP_CONFIG) $(SPARE_CONFIG) flow/config.mk
override LAYOUT_FLOW_EXTRA = $(SPARE_RELEASE_DEF) $(SPARE_FLOW_SCRIPTS) $(BALANCE_FLOW_SCRIPTS)
override LAYOUT_PLACE_EXTRA = $(SPARE_RELEASE_DEF) $(SPARE_FLOW_SCRIPTS) $(BALANCE_FLOW_SCRIPTS)
override SIGNOFF_CONFIG = signoff/$(BALANCE).toml
override SIGNOFF_LIMITS = signoff/$(BALANCE).limits.toml
override ECO_SIGNOFF = build/signoff/pre_eco_$(BALANCE)
override FINAL_DIR = $(BALANCE_DIR)/final
override VIEWS_DIR = $(BALANCE_DIR)/views
override PLACED_DEF = $(BALANCE_DIR)/layout/results/3_place.def
override SIGNOFF_REPORT = $(BALANCE_SIGNOFF_DIR)/report.json
override SIGNOFF_PARASITICS = $(BALANCE_SIGNOFF_DIR)/parasitics
override CHECKS_DIR = $(BALANCE_DIR)/checks
override CHECKS_RESULTS = $(BALANCE_DIR)/layout/results
override LEF_M7_LEF = $(BALANCE_DIR)/views/r2c.lef
override ABSTRACT_LEF = $(BALANCE_DIR)/views/r2c.lef
override ABSTRACT_DEF = $(BALANCE_DIR)/final/r2c.def
override HOLD_CENSUS = $(BALANCE_DIR)/final/hold_census.txt
override PATH_REPORTS = $(BALANCE_SIGNOFF_DIR)/timing
override PATH_TABLE = build/signoff/paths_$(BALANCE).rst
override CHECK_FLOORPLAN_SCRIPT = scripts/check_floorplan_compact.py
override FLOORPLAN_CHECK_ARGS = --pin-order $(SPARE_RELEASE_DEF)
override ABSTRACT_PIN_ORDER = --pin-order $(DROPIN_REFERENCE)
override ECO_REFERENCES = signoff
endif

$(BALANCE_DESIGN): $(BALANCE_SRC)/design.json scripts/grade_design.py $(BALANCE_CONFIG) $(COMPACT_CONFIG) $(RELEASE_FUNC_SDC)
	python3 scripts/grade_design.py $(BALANCE_SRC)/design.json $@ --period $(COMPACT_PERIOD_NS) \
	    --config $(BALANCE_CONFIG) --sdc $(RELEASE_FUNC_SDC)

.PHONY: balance-src
balance-src: $(BALANCE_DESIGN)

# the base's design description: release 1.1's, with the base's flow files
$(SPARE_DESIGN): $(ECO_SRC)/design.json scripts/grade_design.py $(SPARE_CONFIG) $(RELEASE_FUNC_SDC)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json $@ --period $(SPARE_PERIOD_NS) \
	    --config $(SPARE_CONFIG) --sdc $(RELEASE_FUNC_SDC)

.PHONY: spare-src
spare-src: $(SPARE_DESIGN)

# the grade's design description: release 1.1's, with the grade's clock and flow files
$(GRADE_DESIGN): $(ECO_SRC)/design.json scripts/grade_design.py $(GRADE_CONFIG) $(GRADE_FUNC_SDC)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json $@ --period $(GRADE_PERIOD_NS) \
	    --config $(GRADE_CONFIG) --sdc $(GRADE_FUNC_SDC)

.PHONY: grade-src
grade-src: $(GRADE_DESIGN)

# synthesis, equivalence and the four-state simulation
include tools/synth.mk

# floorplan, placement and the later layout stages
-include tools/layout.mk

# every hand-off view: GDS, netlist, abstract, timing models, parasitics and constraints
.PHONY: all
all: views eco-views grade-views spare-views spare-list metal-views metal-list lp-views lp-list lp-rtl compact-views \
	compact-list compact-rtl balance-views balance-list balance-rtl

# scan shift and abstract checks
-include tools/checks.mk

# the spare-cell base's mapping trial
-include tools/spare_map.mk

# the metal-only ECO of release 1.4
-include tools/metal.mk

# power of a placed or globally routed layout on the workload's activity
-include tools/power.mk

# power by kind and unit, and the workload's access and held shares
-include tools/power_shares.mk

# the ECO stage takes a patch inside one module only: a copy whose module gains a port must fail
ECO_SELFTEST_DIR := build/eco/selftest
ECO_SELFTEST_LOG := $(ECO_SELFTEST_DIR)/eco_registers.log

.PHONY: eco-registers-selftest
eco-registers-selftest: $(ECO_SRC)/design.json
	rm -rf $(ECO_SELFTEST_DIR)
	mkdir -p $(ECO_SELFTEST_DIR)/rtl
	sed -e 's/^\(  output logic  *\)irq_level,$$/&\n\1irq_spare,/' $(ECO_SRC)/$(lastword $(ECO_MODULE_RTL)) \
	    > $(ECO_SELFTEST_DIR)/$(lastword $(ECO_MODULE_RTL))
	! cmp -s $(ECO_SRC)/$(lastword $(ECO_MODULE_RTL)) $(ECO_SELFTEST_DIR)/$(lastword $(ECO_MODULE_RTL))
	@if $(PYTHON) scripts/eco_registers.py --top $(ECO_MODULE) --instance $(ECO_INSTANCE) --release $(ECO_MODULE_RTL) \
	    --patched $(addprefix $(ECO_SRC)/,$(filter-out $(lastword $(ECO_MODULE_RTL)),$(ECO_MODULE_RTL))) \
	    $(ECO_SELFTEST_DIR)/$(lastword $(ECO_MODULE_RTL)) --blackbox ICGx1_ASAP7_75t_L=ENA,SE,CLK/GCLK \
	    --work $(ECO_SELFTEST_DIR)/yosys --out $(ECO_SELFTEST_DIR)/registers.txt > $(ECO_SELFTEST_LOG) 2>&1; then \
	    cat $(ECO_SELFTEST_LOG); echo "eco-registers-selftest: FAIL, a new port passed"; exit 1; fi
	@grep -q "the ports of $(ECO_MODULE) differ" $(ECO_SELFTEST_LOG) \
	    || { cat $(ECO_SELFTEST_LOG); echo "eco-registers-selftest: FAIL, wrong reason"; exit 1; }
	@grep FAIL $(ECO_SELFTEST_LOG)
	@echo "eco-registers-selftest: PASS, the stage refuses a patch that adds a port to $(ECO_MODULE)"

# the placed design: constraints that match, endpoints that are timed, legal macros, supplies tied
CHECK_PLACED = PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit scripts/check_placed.tcl
PLACED_DEF ?= build/layout/results/3_place.def

.PHONY: check-placed check-placed-selftest
check-placed: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) SDC_FILE=$(FUNC_SDC) $(CHECK_PLACED) > $(LAYOUT_DIR)/check_placed_func.log 2>&1 \
	    || { grep -v 'STA-1212' $(LAYOUT_DIR)/check_placed_func.log; exit 1; }
	DEF_FILE=$(PLACED_DEF) SDC_FILE=$(SHIFT_SDC) $(CHECK_PLACED) > $(LAYOUT_DIR)/check_placed_shift.log 2>&1 \
	    || { grep -v 'STA-1212' $(LAYOUT_DIR)/check_placed_shift.log; exit 1; }
	@grep -h 'CHECK PLACED' $(LAYOUT_DIR)/check_placed_func.log $(LAYOUT_DIR)/check_placed_shift.log

check-placed-selftest: $(PLACED_DEF)
	@if DEF_FILE=$(PLACED_DEF) SDC_FILE=tests/cases/check_placed_unmatched.sdc $(CHECK_PLACED) > $(LAYOUT_DIR)/check_placed_selftest.log 2>&1; then \
	    echo "check-placed-selftest: FAIL, a constraint on a missing port passed"; exit 1; fi
	@grep -q "FAIL constraint.*page_tkeep" $(LAYOUT_DIR)/check_placed_selftest.log \
	    || { grep -v 'STA-1212' $(LAYOUT_DIR)/check_placed_selftest.log; echo "check-placed-selftest: FAIL, wrong reason"; exit 1; }
	@if DEF_FILE=$(PLACED_DEF) SDC_FILE=tests/cases/check_placed_shift_port.sdc $(CHECK_PLACED) > $(LAYOUT_DIR)/check_placed_selftest_shift.log 2>&1; then \
	    echo "check-placed-selftest: FAIL, scan_en held on the port passed"; exit 1; fi
	@grep -q "unconstrained endpoints" $(LAYOUT_DIR)/check_placed_selftest_shift.log \
	    || { grep -v 'STA-1212' $(LAYOUT_DIR)/check_placed_selftest_shift.log; echo "check-placed-selftest: FAIL, wrong reason"; exit 1; }
	@grep -m 1 "unconstrained endpoints" $(LAYOUT_DIR)/check_placed_selftest_shift.log
	@echo "check-placed-selftest: PASS, the check fails on tests/cases/check_placed_unmatched.sdc and check_placed_shift_port.sdc"

# integration notes: generated tables and a docutils render that fails on any warning
# The tables are read from one run's abstract, final netlist, chain listing and sign-off report, for
# example make integration-tables INTEGRATION_RUN=signoff_third, and release 3.0's with the INTEGRATION_
# variables on build/compact and INTEGRATION_OUT=doc/generated/compact. The rule has no prerequisites, so
# that it never starts a layout stage, and the generator fails when an input is missing.
INTEGRATION_LEF ?= build/views/r2c.lef
INTEGRATION_NETLIST ?= build/final/r2c.v
INTEGRATION_REPORT ?= build/signoff/r2c/report.json
INTEGRATION_COMPARE ?= build/views/compare
INTEGRATION_CHAINS ?= build/layout/results/4_cts_scan_chains.txt
INTEGRATION_LIMITS ?= signoff/r2c.limits.toml
INTEGRATION_OUT ?= doc/generated
INTEGRATION_HTML ?= build/doc/integration.html
INTEGRATION_RENDER = mkdir -p $(dir $(INTEGRATION_HTML)) && $(PYTHON) -m docutils --halt=warning doc/integration.rst $(INTEGRATION_HTML)

.PHONY: integration-tables integration-doc
integration-tables:
	$(PYTHON) scripts/integration_tables.py --run $(or $(INTEGRATION_RUN),$(error INTEGRATION_RUN names no run)) \
	    --lef $(INTEGRATION_LEF) --netlist $(INTEGRATION_NETLIST) --chains $(INTEGRATION_CHAINS) \
	    --report $(INTEGRATION_REPORT) --limits $(INTEGRATION_LIMITS) \
	    --latency $(foreach corner,SS TT FF,$(INTEGRATION_COMPARE)/compare_$(corner).txt) \
	    --tech $(LEF_M7_PLATFORM)/lef/asap7_tech_1x_201209.lef --tracks $(LEF_M7_PLATFORM)/openRoad/make_tracks.tcl \
	    --core-margin $(or $(LEF_M7_MARGIN),$(error CORE_MARGIN not found in flow/config.mk)) \
	    --out $(INTEGRATION_OUT)
	$(INTEGRATION_RENDER)

integration-doc:
	$(INTEGRATION_RENDER)

# a placed or routed layout with its cells by unit and its gcell edges over the reserve, at the scale of
# the run pictures, for example make LEVEL=compact congestion-map MAP_OUT=runs/compact_trial4.png
MAP_STAGE ?= 5_1_grt
MAP_OUT ?= $(LAYOUT_DIR)/reports/$(MAP_STAGE)_map.png
.PHONY: congestion-map
congestion-map:
	$(PYTHON_EXE) scripts/congestion_map.py --def $(LAYOUT_DIR)/results/$(MAP_STAGE).def --lef-dir $(PLATFORM)/lef \
	    --stage $(LAYOUT_DIR)/reports/congestion_post_recover_power.rpt \
	    $(if $(wildcard $(LAYOUT_DIR)/reports/5_1_grt_fresh_congestion.rpt),--fresh $(LAYOUT_DIR)/reports/5_1_grt_fresh_congestion.rpt) \
	    --out $(MAP_OUT)

# continuous integration: every step runs, and the last line counts them
.PHONY: ci
ci:
	scripts/ci.sh

# the grade's, the spare-cell base's and the metal-only ECO's abstracts against release 1.1's: a drop-in has the same size and the same pins in the same
# order, each on the same side and layer at the same position
# The rule has no prerequisites, so that it never starts a layout, and fails when an abstract is missing.
CHECK_DROPIN = $(PYTHON) scripts/check_dropin.py
DROPIN_REFERENCE = build/eco/views/r2c.lef

.PHONY: grade-check-dropin spare-check-dropin metal-check-dropin check-dropin-selftest
grade-check-dropin:
	$(CHECK_DROPIN) $(DROPIN_REFERENCE) $(GRADE_DIR)/views/r2c.lef

spare-check-dropin:
	$(CHECK_DROPIN) $(DROPIN_REFERENCE) $(SPARE_DIR)/views/r2c.lef

metal-check-dropin:
	$(CHECK_DROPIN) $(DROPIN_REFERENCE) $(METAL_DIR)/views/r2c.lef

# a pin moved by one track along its edge must fail, and the unchanged case must pass
check-dropin-selftest:
	@mkdir -p build
	$(CHECK_DROPIN) tests/cases/abstract_pins.lef tests/cases/abstract_pins.lef
	@if $(CHECK_DROPIN) tests/cases/abstract_pins.lef tests/cases/dropin_moved_pin.lef > build/check_dropin_selftest.log 2>&1; then \
	    cat build/check_dropin_selftest.log; echo "check-dropin-selftest: FAIL, the moved pin passed"; exit 1; fi
	@grep -q 'FAIL chunk_tdata\[7\]: east edge on M4 at (249.396, 87.984' build/check_dropin_selftest.log \
	    || { cat build/check_dropin_selftest.log; echo "check-dropin-selftest: FAIL, wrong reason"; exit 1; }
	@cat build/check_dropin_selftest.log
	@echo "check-dropin-selftest: PASS, the check fails on tests/cases/dropin_moved_pin.lef"

# the power breakdown: a run whose instance powers do not add up to its report, a run with a line that
# cannot be read and a run without files must each fail for their own reason, and the good case must pass
POWER_BREAKDOWN_SELFTEST_DIR := build/power/breakdown_selftest
POWER_BREAKDOWN_CASE = $(PYTHON) scripts/power_breakdown.py --lef-dir $(PLATFORM)/lef --liberty-dir $(PLATFORM)/lib/NLDM \
	--netlist tests/cases/power_breakdown_netlist.v --limits signoff/r2c.limits.toml

define power_breakdown_case
	@if $(POWER_BREAKDOWN_CASE) --run tests/cases/power_breakdown_$(1) --table $(POWER_BREAKDOWN_SELFTEST_DIR)/$(1).rst \
	    --tsv $(POWER_BREAKDOWN_SELFTEST_DIR)/$(1).tsv > $(POWER_BREAKDOWN_SELFTEST_DIR)/$(1).log 2>&1; then \
	    cat $(POWER_BREAKDOWN_SELFTEST_DIR)/$(1).log; echo "power-breakdown-selftest: FAIL, tests/cases/power_breakdown_$(1) passed"; exit 1; fi
	@grep -q '$(2)' $(POWER_BREAKDOWN_SELFTEST_DIR)/$(1).log \
	    || { cat $(POWER_BREAKDOWN_SELFTEST_DIR)/$(1).log; echo "power-breakdown-selftest: FAIL, wrong reason for tests/cases/power_breakdown_$(1)"; exit 1; }
	@grep '^FAIL' $(POWER_BREAKDOWN_SELFTEST_DIR)/$(1).log
endef

.PHONY: power-breakdown-selftest
power-breakdown-selftest:
	@rm -rf $(POWER_BREAKDOWN_SELFTEST_DIR)
	@mkdir -p $(POWER_BREAKDOWN_SELFTEST_DIR)
	@$(POWER_BREAKDOWN_CASE) --run tests/cases/power_breakdown_run --table $(POWER_BREAKDOWN_SELFTEST_DIR)/run.rst \
	    --tsv $(POWER_BREAKDOWN_SELFTEST_DIR)/run.tsv > $(POWER_BREAKDOWN_SELFTEST_DIR)/run.log 2>&1 \
	    || { cat $(POWER_BREAKDOWN_SELFTEST_DIR)/run.log; echo "power-breakdown-selftest: FAIL, the good case fails"; exit 1; }
	$(call power_breakdown_case,sum,^FAIL .*the instances. total power is 2.4707 mW$(comma) the report.s 2.4507 mW)
	$(call power_breakdown_case,line,^FAIL instances: .*instances.tsv line 7 cannot be read)
	$(call power_breakdown_case,missing,^FAIL report: .*No such file)
	$(call power_breakdown_case,negative,^FAIL instances: .*instances.tsv line 7 cannot be read .a power that is negative)
	@echo "power-breakdown-selftest: PASS, the breakdown fails on tests/cases/power_breakdown_sum, _line, _negative and a missing run"

# the base's spare cells against the spare plan, in the final DEF and netlist, with the placed DEF as the
# reference for their places
# The rules have no prerequisites, so that they never start a layout, and the check fails on a missing file.
SPARE_PLAN = $(SPARE_DIR)/layout/results/spare_plan.json
SPARE_PLACED_DEF = $(SPARE_DIR)/layout/results/3_place.def
SPARE_CHECKS_DIR = $(SPARE_DIR)/checks
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --config $(SPARE_CONFIG) --plan $(SPARE_PLAN) --lef-dir $(PLATFORM)/lef

.PHONY: spare-check-spares spare-check-spares-placed spare-check-spares-selftest spare-list
spare-check-spares:
	$(CHECK_SPARES) --def $(SPARE_DIR)/final/r2c.def --netlist $(SPARE_DIR)/final/r2c.v --chains $(SPARE_CHAINS) \
	    --reference $(SPARE_PLACED_DEF)

spare-check-spares-placed:
	$(CHECK_SPARES) --def $(SPARE_PLACED_DEF) --chains $(SPARE_DIR)/layout/results/scan_chains.txt

# each case of tests/cases turns the placed DEF into a bad one, which must fail for its own reason and
# the unchanged DEF must not give that reason; $(3) is the level's placed DEF, $(4) its checks folder,
# $(5) its check command and $(6) the rule's name
define spare_selftest_case
	sed -f tests/cases/$(1).sed $(3) > $(4)/$(1).def
	! cmp -s $(3) $(4)/$(1).def
	@if $(5) --def $(4)/$(1).def > $(4)/$(1).log 2>&1; then \
	    cat $(4)/$(1).log; echo "$(6): FAIL, tests/cases/$(1).sed passed"; exit 1; fi
	@grep -q '$(2)' $(4)/$(1).log \
	    || { cat $(4)/$(1).log; echo "$(6): FAIL, wrong reason for tests/cases/$(1).sed"; exit 1; }
	@if grep -q '$(2)' $(4)/unchanged.log; then \
	    echo "$(6): FAIL, the unchanged DEF gives the reason of tests/cases/$(1).sed"; exit 1; fi
	@grep -h -e '^FAIL' -e '^check_spares' $(4)/$(1).log
endef

spare-check-spares-selftest:
	@mkdir -p $(SPARE_CHECKS_DIR)
	test -f $(SPARE_PLACED_DEF)
	$(CHECK_SPARES) --def $(SPARE_PLACED_DEF) > $(SPARE_CHECKS_DIR)/unchanged.log 2>&1 || true
	$(call spare_selftest_case,spare_output_loaded,^FAIL outputs: .*spare_c01_nand2x1_0 Y on ,$(SPARE_PLACED_DEF),$(SPARE_CHECKS_DIR),$(CHECK_SPARES),spare-check-spares-selftest)
	$(call spare_selftest_case,spare_missing,^FAIL count: .*missing spare_c01_nand2x1_0,$(SPARE_PLACED_DEF),$(SPARE_CHECKS_DIR),$(CHECK_SPARES),spare-check-spares-selftest)
	@echo "spare-check-spares-selftest: PASS, the check fails on tests/cases/spare_output_loaded.sed and tests/cases/spare_missing.sed"

# the power-recovery level's spare cells against its own spare plan, as the base's
LP_SPARE_PLAN = $(LP_DIR)/layout/results/spare_plan.json
LP_PLACED_DEF = $(LP_DIR)/layout/results/3_place.def
LP_CHECKS_DIR = $(LP_DIR)/checks
CHECK_LP_SPARES = $(PYTHON) scripts/check_spares.py --config $(SPARE_CONFIG) --plan $(LP_SPARE_PLAN) --lef-dir $(PLATFORM)/lef

.PHONY: lp-check-spares lp-check-spares-placed lp-check-spares-selftest lp-list lp-check-dropin
lp-check-spares:
	$(CHECK_LP_SPARES) --def $(LP_DIR)/final/r2c.def --netlist $(LP_DIR)/final/r2c.v --chains $(LP_CHAINS) \
	    --reference $(LP_PLACED_DEF)

lp-check-spares-placed:
	$(CHECK_LP_SPARES) --def $(LP_PLACED_DEF) --chains $(LP_DIR)/layout/results/scan_chains.txt

lp-check-spares-selftest:
	@mkdir -p $(LP_CHECKS_DIR)
	test -f $(LP_PLACED_DEF)
	$(CHECK_LP_SPARES) --def $(LP_PLACED_DEF) > $(LP_CHECKS_DIR)/unchanged.log 2>&1 || true
	$(call spare_selftest_case,spare_output_loaded,^FAIL outputs: .*spare_c01_nand2x1_0 Y on ,$(LP_PLACED_DEF),$(LP_CHECKS_DIR),$(CHECK_LP_SPARES),lp-check-spares-selftest)
	$(call spare_selftest_case,spare_missing,^FAIL count: .*missing spare_c01_nand2x1_0,$(LP_PLACED_DEF),$(LP_CHECKS_DIR),$(CHECK_LP_SPARES),lp-check-spares-selftest)
	@echo "lp-check-spares-selftest: PASS, the check fails on tests/cases/spare_output_loaded.sed and tests/cases/spare_missing.sed"

# the gated memories and registers against release 1.4's logic on the free clock: the page store, the
# dispatcher and the column store with and without their gates, the gate's latch, and checkers bound
# into the drain path's and the top-level testbenches
.PHONY: lp-gates-bench
lp-gates-bench: $(LP_SRC)/design.json
	tb/power/run_gates.sh $(LP_SRC) $(LP_DIR)/gates

# a copy whose 256x128 memories take no test enable must fail, since their gates then stop in shift
LP_GATES_SELFTEST_DIR := $(LP_DIR)/gates_selftest

.PHONY: lp-gates-bench-selftest
lp-gates-bench-selftest: $(LP_SRC)/design.json
	rm -rf $(LP_GATES_SELFTEST_DIR)
	mkdir -p $(LP_GATES_SELFTEST_DIR)/src
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/tests $(LP_GATES_SELFTEST_DIR)/src/
	sed -e 's/^\(      \.test_enable (\)test_enable),/\11'"'"'b0),/' $(LP_SRC)/rtl/r2c_sram_256x128.sv > $(LP_GATES_SELFTEST_DIR)/src/rtl/r2c_sram_256x128.sv
	! cmp -s $(LP_SRC)/rtl/r2c_sram_256x128.sv $(LP_GATES_SELFTEST_DIR)/src/rtl/r2c_sram_256x128.sv
	@if tb/power/run_gates.sh $(LP_GATES_SELFTEST_DIR)/src $(LP_GATES_SELFTEST_DIR)/bench > $(LP_GATES_SELFTEST_DIR)/run.log 2>&1; then \
	    tail -5 $(LP_GATES_SELFTEST_DIR)/run.log; echo "lp-gates-bench-selftest: FAIL, the memories without a test enable passed"; exit 1; fi
	@grep -q '^FAIL  r2c_gates_store_tb' $(LP_GATES_SELFTEST_DIR)/run.log \
	    || { tail -20 $(LP_GATES_SELFTEST_DIR)/run.log; echo "lp-gates-bench-selftest: FAIL, wrong reason"; exit 1; }
	@grep -m 3 -e '^FAIL' $(LP_GATES_SELFTEST_DIR)/run.log
	@echo "lp-gates-bench-selftest: PASS, the gate testbenches fail on memories whose gates take no test enable"

# the level's abstract against release 1.1's
lp-check-dropin:
	$(CHECK_DROPIN) $(DROPIN_REFERENCE) $(LP_DIR)/views/r2c.lef

# the level's spare list; the views rule empties the folder first
lp-list: | lp-views
	$(PYTHON) scripts/spare_list.py --def $(LP_DIR)/final/r2c.def --plan $(LP_SPARE_PLAN) --out $(LP_DIR)/views/r2c_spares.txt

# the area-recovery level's spare plan, spare list and memory gates, as the power-recovery level's
COMPACT_SPARE_PLAN = $(COMPACT_DIR)/layout/results/spare_plan.json
COMPACT_PLACED_DEF = $(COMPACT_DIR)/layout/results/3_place.def
COMPACT_CHECKS_DIR = $(COMPACT_DIR)/checks
CHECK_COMPACT_SPARES = $(PYTHON) scripts/check_spares.py --config $(SPARE_CONFIG) --plan $(COMPACT_SPARE_PLAN) --lef-dir $(PLATFORM)/lef

.PHONY: compact-check-spares compact-check-spares-placed compact-check-spares-selftest compact-list compact-check-memory-gates
compact-check-spares:
	$(CHECK_COMPACT_SPARES) --def $(COMPACT_DIR)/final/r2c.def --netlist $(COMPACT_DIR)/final/r2c.v --chains $(COMPACT_CHAINS) \
	    --reference $(COMPACT_PLACED_DEF)

compact-check-spares-placed:
	$(CHECK_COMPACT_SPARES) --def $(COMPACT_PLACED_DEF) --chains $(COMPACT_DIR)/layout/results/scan_chains.txt

compact-check-spares-selftest:
	@mkdir -p $(COMPACT_CHECKS_DIR)
	test -f $(COMPACT_PLACED_DEF)
	$(CHECK_COMPACT_SPARES) --def $(COMPACT_PLACED_DEF) > $(COMPACT_CHECKS_DIR)/unchanged.log 2>&1 || true
	$(call spare_selftest_case,spare_output_loaded,^FAIL outputs: .*spare_c01_nand2x1_0 Y on ,$(COMPACT_PLACED_DEF),$(COMPACT_CHECKS_DIR),$(CHECK_COMPACT_SPARES),compact-check-spares-selftest)
	$(call spare_selftest_case,spare_missing,^FAIL count: .*missing spare_c01_nand2x1_0,$(COMPACT_PLACED_DEF),$(COMPACT_CHECKS_DIR),$(CHECK_COMPACT_SPARES),compact-check-spares-selftest)
	@echo "compact-check-spares-selftest: PASS, the check fails on tests/cases/spare_output_loaded.sed and tests/cases/spare_missing.sed"

compact-list: | compact-views
	$(PYTHON) scripts/spare_list.py --def $(COMPACT_DIR)/final/r2c.def --plan $(COMPACT_SPARE_PLAN) --out $(COMPACT_DIR)/views/r2c_spares.txt

compact-check-memory-gates:
	$(CHECK_MEMORY_GATES) --memories $(LP_MEMORIES) $(COMPACT_DIR)/final/r2c.v

# the balanced level's spare plan, spare list and memory gates, as release 3.0's
BALANCE_SPARE_PLAN = $(BALANCE_DIR)/layout/results/spare_plan.json
BALANCE_PLACED_DEF = $(BALANCE_DIR)/layout/results/3_place.def
CHECK_BALANCE_SPARES = $(PYTHON) scripts/check_spares.py --config $(SPARE_CONFIG) --plan $(BALANCE_SPARE_PLAN) --lef-dir $(PLATFORM)/lef

.PHONY: balance-check-spares balance-check-spares-placed balance-list balance-check-memory-gates balance-check-dropin
balance-check-spares:
	$(CHECK_BALANCE_SPARES) --def $(BALANCE_DIR)/final/r2c.def --netlist $(BALANCE_DIR)/final/r2c.v --chains $(BALANCE_CHAINS) \
	    --reference $(BALANCE_PLACED_DEF)

balance-check-spares-placed:
	$(CHECK_BALANCE_SPARES) --def $(BALANCE_PLACED_DEF) --chains $(BALANCE_DIR)/layout/results/scan_chains.txt

balance-list: | balance-views
	$(PYTHON) scripts/spare_list.py --def $(BALANCE_DIR)/final/r2c.def --plan $(BALANCE_SPARE_PLAN) --out $(BALANCE_DIR)/views/r2c_spares.txt

balance-check-memory-gates:
	$(CHECK_MEMORY_GATES) --memories $(LP_MEMORIES) $(BALANCE_DIR)/final/r2c.v

# release 3.1 drops in for release 3.0: the same pins on the same layers and places, and the same stripes
balance-check-dropin:
	$(CHECK_DROPIN) $(COMPACT_DIR)/views/r2c.lef $(BALANCE_DIR)/views/r2c.lef

# the RTL of releases 2.0, 3.0 and 3.1, a stack of patches on release 1.0's source, as files in each
# release's views: the patched tree and its file list in compile order, top module r2c
# $(1) the level's folder, $(2) its patched sources
define release_rtl
	rm -rf $(1)/views/rtl $(1)/views/r2c.f
	mkdir -p $(1)/views/rtl
	cp $(2) $(1)/views/rtl/
	printf '%s\n' $(RTL) > $(1)/views/r2c.f
	cd $(1)/views && for file in $$(cat r2c.f); do test -f $$file || { echo "release RTL: $$file is missing"; exit 1; }; done
	@echo "release RTL: $$(wc -l < $(1)/views/r2c.f) files in $(1)/views/rtl, listed in $(1)/views/r2c.f"
endef

.PHONY: lp-rtl compact-rtl balance-rtl
lp-rtl: $(LP_SRC)/design.json | lp-views
	$(call release_rtl,$(LP_DIR),$(LP_RTL))

compact-rtl: $(LP_SRC)/design.json | compact-views
	$(call release_rtl,$(COMPACT_DIR),$(LP_RTL))

balance-rtl: $(BALANCE_SRC)/design.json | balance-views
	$(call release_rtl,$(BALANCE_DIR),$(BALANCE_RTL))

# the level's memories, each clocked through a clock gate of its own that its access enables
# The rules have no prerequisites, so that they never start a synthesis or a layout, and the check fails on
# a missing netlist.
CHECK_MEMORY_GATES = $(PYTHON) scripts/check_memory_gates.py
LP_MEMORIES = 14
MEMORY_GATES_SELFTEST_DIR = build/memory_gates_selftest

.PHONY: lp-check-memory-gates lp-check-memory-gates-synth check-memory-gates-selftest
lp-check-memory-gates:
	$(CHECK_MEMORY_GATES) --memories $(LP_MEMORIES) $(LP_DIR)/final/r2c.v

lp-check-memory-gates-synth:
	$(CHECK_MEMORY_GATES) --memories $(LP_MEMORIES) $(LP_SYNTH_NETLIST)

# $(1) names the case's log, $(2) is its netlist, $(3) the memories expected and $(4) the reason that it
# must fail for
define memory_gates_selftest_case
	@if $(CHECK_MEMORY_GATES) --memories $(3) $(2) > $(MEMORY_GATES_SELFTEST_DIR)/$(1).log 2>&1; then \
	    cat $(MEMORY_GATES_SELFTEST_DIR)/$(1).log; echo "check-memory-gates-selftest: FAIL, $(2) passed"; exit 1; fi
	@grep -q '$(4)' $(MEMORY_GATES_SELFTEST_DIR)/$(1).log || { cat $(MEMORY_GATES_SELFTEST_DIR)/$(1).log; \
	    echo "check-memory-gates-selftest: FAIL, wrong reason for $(2) with $(3) memories"; exit 1; }
	@grep -h '^FAIL' $(MEMORY_GATES_SELFTEST_DIR)/$(1).log
endef

# the case with every gate in place must pass, and each bad case must fail for its own reason
check-memory-gates-selftest:
	@mkdir -p $(MEMORY_GATES_SELFTEST_DIR)
	$(CHECK_MEMORY_GATES) --memories 3 tests/cases/memory_gates.v
	$(call memory_gates_selftest_case,bypassed,tests/cases/memory_gate_bypassed.v,3,^FAIL gate: u_high.u_macro clk net core_clk is driven by input port core_clk)
	$(call memory_gates_selftest_case,shared,tests/cases/memory_gate_shared.v,3,^FAIL shared: u_high.u_macro gate u_low.g_gate.u_clock_gate.u_icg also clocks u_low.u_macro)
	$(call memory_gates_selftest_case,enable,tests/cases/memory_gate_enable.v,3,^FAIL enable: u_valid.u_macro gate u_valid.g_gate.u_clock_gate.u_icg ENA access_buffered traces to access from)
	$(call memory_gates_selftest_case,inverted,tests/cases/memory_gate_inverted.v,3,^FAIL enable: u_valid.u_macro gate u_valid.g_gate.u_clock_gate.u_icg ENA valid_access_n is the inverse of ce_in)
	$(call memory_gates_selftest_case,clock,tests/cases/memory_gate_clock.v,3,^FAIL clock: u_valid.u_macro gate u_valid.g_gate.u_clock_gate.u_icg CLK register_clk .* from ICGx1_ASAP7_75t_L u_regs.u_gate.u_icg GCLK)
	$(call memory_gates_selftest_case,scan,tests/cases/memory_gate_scan.v,3,^FAIL scan: u_low.u_macro gate u_low.g_gate.u_clock_gate.u_icg SE .* to constant)
	$(call memory_gates_selftest_case,count,tests/cases/memory_gates.v,4,^FAIL count: r2c holds 3 memories)
	$(call memory_gates_selftest_case,hierarchy,tests/cases/withdrawn_macro.v,14,^FAIL netlist: tests/cases/withdrawn_macro.v 2 modules)
	$(call memory_gates_selftest_case,missing,tests/cases/memory_gates_missing.v,3,^FAIL netlist: .*No such file)
	@echo "check-memory-gates-selftest: PASS, the check fails on tests/cases/memory_gate_*.v for their own reasons"

# the metal-only ECO's spares: those of the assignment connected as it says, every other one as planned
# The rules have no prerequisites, so that they never start a layout, and the check fails on a missing file.
METAL_CHECKS_DIR = $(METAL_DIR)/checks
METAL_DEF = $(METAL_DIR)/final/r2c.def
CHECK_METAL_SPARES = $(CHECK_SPARES) --assignment $(METAL_DIR)/eco/assignment.tsv --chains $(METAL_DIR)/final/scan_chains.txt \
	--reference $(SPARE_PLACED_DEF)

.PHONY: metal-check-spares metal-check-spares-selftest metal-list
metal-check-spares:
	$(CHECK_METAL_SPARES) --def $(METAL_DEF) --netlist $(METAL_DIR)/final/r2c.v

# each case turns the level's final DEF into a bad one by the assignment, which must fail for its own
# reason, and the unchanged DEF must pass
define metal_selftest_case
	$(PYTHON) tests/cases/$(1).py $(METAL_DIR)/eco/assignment.tsv < $(METAL_DEF) > $(METAL_CHECKS_DIR)/$(1).def
	! cmp -s $(METAL_DEF) $(METAL_CHECKS_DIR)/$(1).def
	@if $(CHECK_METAL_SPARES) --def $(METAL_CHECKS_DIR)/$(1).def > $(METAL_CHECKS_DIR)/$(1).log 2>&1; then \
	    cat $(METAL_CHECKS_DIR)/$(1).log; echo "metal-check-spares-selftest: FAIL, tests/cases/$(1).sed passed"; exit 1; fi
	@grep -q '$(2)' $(METAL_CHECKS_DIR)/$(1).log \
	    || { cat $(METAL_CHECKS_DIR)/$(1).log; echo "metal-check-spares-selftest: FAIL, wrong reason for tests/cases/$(1).sed"; exit 1; }
	@grep -h -e '^FAIL' -e '^check_spares' $(METAL_CHECKS_DIR)/$(1).log
endef

metal-check-spares-selftest:
	@mkdir -p $(METAL_CHECKS_DIR)
	test -f $(METAL_DEF)
	@$(CHECK_METAL_SPARES) --def $(METAL_DEF) > $(METAL_CHECKS_DIR)/unchanged.log 2>&1 \
	    || { cat $(METAL_CHECKS_DIR)/unchanged.log; echo "metal-check-spares-selftest: FAIL, the unchanged DEF fails"; exit 1; }
	$(call metal_selftest_case,metal_unassigned_connected,^FAIL ties: .* is on [^ ]*$(comma) spare_c[0-9]*_tie0 wanted)
	$(call metal_selftest_case,metal_assigned_open,^FAIL assignment: .*/Y is on no net)
	$(call metal_selftest_case,metal_free_output_net,^FAIL outputs: .* a net of its own)
	@echo "metal-check-spares-selftest: PASS, the check fails on each of tests/cases/metal_*.py"

# the router's report with a short between two nets at a branch's tap must fail the stage's check
.PHONY: metal-route-check-selftest
metal-route-check-selftest:
	@mkdir -p $(METAL_CHECKS_DIR)
	@if $(PYTHON) scripts/metal_route.py check --report tests/cases/metal_route_hidden_short.rpt \
	    --nets tests/cases/metal_route_nets.tsv > $(METAL_CHECKS_DIR)/route_check_selftest.log 2>&1; then \
	    cat $(METAL_CHECKS_DIR)/route_check_selftest.log; echo "metal-route-check-selftest: FAIL, the short passed"; exit 1; fi
	@grep -q 'violation Short _025304_ _025305_' $(METAL_CHECKS_DIR)/route_check_selftest.log \
	    || { cat $(METAL_CHECKS_DIR)/route_check_selftest.log; echo "metal-route-check-selftest: FAIL, wrong reason"; exit 1; }
	@cat $(METAL_CHECKS_DIR)/route_check_selftest.log
	@echo "metal-route-check-selftest: PASS, the check fails on tests/cases/metal_route_hidden_short.rpt"

# the mask layers that the metal-only change needs: its GDS against the base's, layer by layer outside
# the library cells, which must be the same cells in the same places
METAL_GDS_LAYERS = $(METAL_DIR)/final/gds_layers.txt
GDS_LAYERS = $(PYTHON_EXE) scripts/gds_layers.py --technology $(PLATFORM)/KLayout/asap7.lyt

.PHONY: metal-gds-layers metal-gds-layers-selftest
metal-gds-layers:
	$(GDS_LAYERS) $(SPARE_DIR)/final/r2c.gds $(METAL_DIR)/final/r2c.gds > $(METAL_GDS_LAYERS).log 2>&1 \
	    || { cat $(METAL_GDS_LAYERS).log; exit 1; }
	mv $(METAL_GDS_LAYERS).log $(METAL_GDS_LAYERS)
	cat $(METAL_GDS_LAYERS)

# release 1.1's layout has other cells than the base, which must fail the comparison
metal-gds-layers-selftest:
	@mkdir -p $(METAL_CHECKS_DIR)
	@if $(GDS_LAYERS) $(SPARE_DIR)/final/r2c.gds build/eco/final/r2c.gds > $(METAL_CHECKS_DIR)/gds_layers_selftest.log 2>&1; then \
	    cat $(METAL_CHECKS_DIR)/gds_layers_selftest.log; echo "metal-gds-layers-selftest: FAIL, release 1.1's GDS passed"; exit 1; fi
	@grep -q '^gds_layers: FAIL, the placed library cells differ' $(METAL_CHECKS_DIR)/gds_layers_selftest.log \
	    || { cat $(METAL_CHECKS_DIR)/gds_layers_selftest.log; echo "metal-gds-layers-selftest: FAIL, wrong reason"; exit 1; }
	@tail -3 $(METAL_CHECKS_DIR)/gds_layers_selftest.log
	@echo "metal-gds-layers-selftest: PASS, the comparison fails on release 1.1's GDS against the base's"

# the level's spare list, each spare marked used or free
metal-list: | metal-views
	$(PYTHON) scripts/spare_list.py --def $(METAL_DEF) --plan $(SPARE_PLAN) --assignment $(METAL_DIR)/eco/assignment.tsv \
	    --out $(METAL_DIR)/views/r2c_spares.txt

# the list of spare and tie cells among the base's views; the views rule empties the folder first
spare-list: | spare-views
	$(PYTHON) scripts/spare_list.py --def $(SPARE_DIR)/final/r2c.def --plan $(SPARE_PLAN) --out $(SPARE_DIR)/views/r2c_spares.txt
