POPPY ?= poppy
LAYPNR ?= $(shell command -v laypnr)

CHECKS_RESULTS ?= build/layout/results
CHECKS_DIR := build/checks

.PHONY: scan-shift scan-shift-selftest check-lef-m7 check-lef-m7-selftest checks-selftest

# scan shift through every chain of the final netlist
SCAN_NETLIST ?= build/final/r2c.v
SCAN_CHAINS ?= $(CHECKS_RESULTS)/scan_chains.txt
SCAN_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --models $(SCAN_MODELS) --timeout 300 \
	--simulator "$(POPPY) sim -nospecify --timescale 1ns/10ps --seed 1 --threads 4 --build-threads 4 --top r2c_scan_tb"

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan

# an earlier stage's netlist, for example make scan-shift SCAN_NETLIST=build/checks/3_place.v
$(CHECKS_DIR)/%.v: $(CHECKS_RESULTS)/%.odb
	mkdir -p $(@D)
	ODB_FILE=$< VERILOG_FILE=$(abspath $@) $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl > $(@D)/$*_netlist.log 2>&1 \
	    || { cat $(@D)/$*_netlist.log; exit 1; }

# one flop of chain 5 takes the scan input of the flop before it, so the chain is one flop short
SCAN_CUT_CHAIN := 5
SCAN_CUT_DIR := $(CHECKS_DIR)/scan_cut

scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(SCAN_CUT_DIR)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --cut $(SCAN_CUT_CHAIN) --cut-netlist $(SCAN_CUT_DIR)/cut.v
	if $(SCAN_SHIFT) --netlist $(SCAN_CUT_DIR)/cut.v --work $(SCAN_CUT_DIR) > $(SCAN_CUT_DIR)/check.log 2>&1; then \
	    cat $(SCAN_CUT_DIR)/check.log; echo "scan-shift-selftest: FAIL, the cut chain passed"; exit 1; fi
	grep -q 'SCAN chain $(SCAN_CUT_CHAIN) FAIL' $(SCAN_CUT_DIR)/check.log \
	    || { cat $(SCAN_CUT_DIR)/check.log; echo "scan-shift-selftest: FAIL, the simulation did not catch chain $(SCAN_CUT_CHAIN)"; exit 1; }
	test "$$(grep -c '^scan_shift: SCAN chain [0-9]* PASS' $(SCAN_CUT_DIR)/check.log)" -eq 15 \
	    || { cat $(SCAN_CUT_DIR)/check.log; echo "scan-shift-selftest: FAIL, other chains failed too"; exit 1; }
	@grep -E 'FAIL|trace chain $(SCAN_CUT_CHAIN) ' $(SCAN_CUT_DIR)/check.log
	@echo "scan-shift-selftest: PASS, the check fails on a copy with chain $(SCAN_CUT_CHAIN) cut"

# free M7 tracks over the core in the block's abstract
LEF_M7_LEF ?= build/views/r2c.lef
LEF_M7_PLATFORM := $(firstword $(wildcard build/platform/asap7) $(FLOW_HOME)/platforms/asap7)
LEF_M7_MARGIN := $(shell sed -n 's/^export CORE_MARGIN *= *//p' flow/config.mk)
CHECK_LEF_M7 = python3 scripts/check_lef_m7.py --tech $(LEF_M7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	--tracks $(LEF_M7_PLATFORM)/openRoad/make_tracks.tcl

check-lef-m7: $(LEF_M7_LEF)
	$(CHECK_LEF_M7) --core-margin $(or $(LEF_M7_MARGIN),$(error CORE_MARGIN not found in flow/config.mk)) $(LEF_M7_LEF)

# the stock abstract, with M7 obstructed over the whole block, must fail
check-lef-m7-selftest:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_LEF_M7) --core-margin 1.08 tests/cases/lef_m7_striped.lef
	if $(CHECK_LEF_M7) --core-margin 1.08 tests/cases/lef_m7_blocked.lef > $(CHECKS_DIR)/lef_m7_blocked.log 2>&1; then \
	    cat $(CHECKS_DIR)/lef_m7_blocked.log; echo "check-lef-m7-selftest: FAIL, the blocked LEF passed"; exit 1; fi
	grep -q 'fewer than a third' $(CHECKS_DIR)/lef_m7_blocked.log \
	    || { cat $(CHECKS_DIR)/lef_m7_blocked.log; echo "check-lef-m7-selftest: FAIL, wrong reason"; exit 1; }
	@cat $(CHECKS_DIR)/lef_m7_blocked.log
	@echo "check-lef-m7-selftest: PASS, the check fails on tests/cases/lef_m7_blocked.lef"

.PHONY: check-abstract check-abstract-selftest

# the abstract read over the technology LEF in a fresh session, and its pins against the final layout
ABSTRACT_LEF ?= build/views/r2c.lef
ABSTRACT_DEF ?= build/final/r2c.def
ABSTRACT_TECH_LEF = $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef
ABSTRACT_READ_LOG = $(CHECKS_DIR)/check_abstract_read.log
# $(1) the abstract, $(2) the technology LEF
check_abstract_read = CHECK_ABSTRACT=$(1) CHECK_TECH_LEF=$(2) $(LAYPNR) -no_init -exit scripts/check_abstract_read.tcl

check-abstract: $(ABSTRACT_LEF) $(ABSTRACT_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(call check_abstract_read,$(ABSTRACT_LEF),$(ABSTRACT_TECH_LEF)) > $(ABSTRACT_READ_LOG) 2>&1 \
	    || { cat $(ABSTRACT_READ_LOG); exit 1; }
	@grep '^check_abstract_read:' $(ABSTRACT_READ_LOG)
	$(CHECK_FLOORPLAN) --only pins --placed $(ABSTRACT_DEF) --abstract $(ABSTRACT_LEF) $(ABSTRACT_PIN_ORDER)

# each case must fail for its own reason, and abstract_pins.lef, the twin of floorplan_pins.def, passes both
ABSTRACT_KIT_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
abstract_read_kit = $(call check_abstract_read,$(1),$(ABSTRACT_KIT_TECH_LEF))
ABSTRACT_PINS_KIT = $(PYTHON) scripts/check_floorplan.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	--only pins --placed tests/cases/floorplan_pins.def --abstract
ABSTRACT_SELFTEST_LOG = $(CHECKS_DIR)/check_abstract_selftest.log

# $(1) the command, $(2) the case, $(3) the reason
define expect_abstract_failure
	@if $(1) > $(ABSTRACT_SELFTEST_LOG) 2>&1; then \
	    cat $(ABSTRACT_SELFTEST_LOG); echo "check-abstract-selftest: FAIL, the check passed $(2)"; exit 1; fi
	@grep -q "$(3)" $(ABSTRACT_SELFTEST_LOG) \
	    || { cat $(ABSTRACT_SELFTEST_LOG); echo "check-abstract-selftest: FAIL, wrong reason for $(2)"; exit 1; }
	@grep '^FAIL' $(ABSTRACT_SELFTEST_LOG)
endef

check-abstract-selftest:
	@mkdir -p $(CHECKS_DIR)
	$(call abstract_read_kit,tests/cases/abstract_pins.lef) > $(ABSTRACT_SELFTEST_LOG) 2>&1 \
	    || { cat $(ABSTRACT_SELFTEST_LOG); echo "check-abstract-selftest: FAIL, the read failed tests/cases/abstract_pins.lef"; exit 1; }
	@grep '^check_abstract_read:' $(ABSTRACT_SELFTEST_LOG)
	$(ABSTRACT_PINS_KIT) tests/cases/abstract_pins.lef
	$(call expect_abstract_failure,$(call abstract_read_kit,tests/cases/abstract_syntax.lef),tests/cases/abstract_syntax.lef,error while reading the abstract: .*abstract_syntax.lef)
	$(call expect_abstract_failure,$(call abstract_read_kit,tests/cases/abstract_unknown_layer.lef),tests/cases/abstract_unknown_layer.lef,warning while reading the abstract: .*(M10))
	$(call expect_abstract_failure,$(call abstract_read_kit,tests/cases/abstract_macro_name.lef),tests/cases/abstract_macro_name.lef,holds no macro r2c)
	$(call expect_abstract_failure,$(ABSTRACT_PINS_KIT) tests/cases/abstract_pin_side.lef,tests/cases/abstract_pin_side.lef,chunk_tdata\[7\] on the south edge)
	$(call expect_abstract_failure,$(ABSTRACT_PINS_KIT) tests/cases/abstract_pin_layer.lef,tests/cases/abstract_pin_layer.lef,page_tdata\[0\] on the west edge .* on M3)
	$(call expect_abstract_failure,$(ABSTRACT_PINS_KIT) tests/cases/abstract_size.lef,tests/cases/abstract_size.lef,abstract size: SIZE 249.48 BY 172.26 um)
	$(call expect_abstract_failure,$(ABSTRACT_PINS_KIT) tests/cases/abstract_pin_list.lef,tests/cases/abstract_pin_list.lef,only in the abstract: scan_in\[1\]; only in the DEF: scan_in\[0\])
	@echo "check-abstract-selftest: PASS, each case in tests/cases fails and tests/cases/abstract_pins.lef passes"

checks-selftest: scan-shift-selftest check-lef-m7-selftest check-abstract-selftest
