POPPY ?= poppy
LAYPNR ?= $(shell command -v laypnr)
PYTHON ?= python3

# power of a placed or globally routed layout on the workload's activity, for example
# make power-estimate POWER_STAGE=5_1_grt or make spare-power-estimate POWER_STAGE=3_place
# POWER_STAGE=final reads the level's final database with sign-off's typical parasitics.
POWER_STAGE ?= 3_place
POWER_MIN_ANNOTATED ?= 95
ESTIMATE_DIR = $(LAYOUT_REPORTS)/power
ESTIMATE_VCD = $(ESTIMATE_DIR)/$(POWER_STAGE).vcd
ESTIMATE_NETLIST = $(ESTIMATE_DIR)/$(POWER_STAGE).v
ESTIMATE_REPORT = $(LAYOUT_REPORTS)/$(POWER_STAGE)_power.rpt
ESTIMATE_INSTANCES = $(LAYOUT_REPORTS)/$(POWER_STAGE)_power_instances.tsv

ifeq ($(POWER_STAGE),final)
ESTIMATE_ODB = $(FINAL_DIR)/r2c.odb
ESTIMATE_SPEF = $(SIGNOFF_PARASITICS)/TT.spef
else
ESTIMATE_ODB = $(LAYOUT_RESULTS)/$(POWER_STAGE).odb
ESTIMATE_SPEF =
endif

# the level's own copy of the bench, memory models and test cases
ESTIMATE_SRC = .
ifneq ($(filter spare grade,$(LEVEL)),)
ESTIMATE_SRC = $(ECO_SRC)
endif
ifneq ($(filter lp compact,$(LEVEL)),)
ESTIMATE_SRC = $(LP_SRC)
endif
ifeq ($(LEVEL),balance)
ESTIMATE_SRC = $(BALANCE_SRC)
endif

# The workload runs core_clk at the SDC's period. Memories and registers without reset start at
# random values, as in silicon: in four states they stay unknown for the first 3 us and toggle
# nothing there.
ESTIMATE_PERIOD_NS = $(shell awk '/^set core_period / {print $$3 / 1000}' $(FUNC_SDC))
ESTIMATE_PLUSARGS = +test=workload +period_ns=$(ESTIMATE_PERIOD_NS)
ESTIMATE_SCOPE = r2c_power_tb/bench/dut
ESTIMATE_SIM = $(POPPY) sim -nospecify --timescale 1ns/1ps --seed 1 --threads 4 --build-threads 4 --top r2c_power_tb \
	--two-state=random:1 --two-state-scope r2c_power_tb.bench.dut

ESTIMATE_SIM_INPUTS = $(ESTIMATE_ODB) $(ESTIMATE_SRC)/tb/r2c_tb.sv $(sort $(wildcard $(ESTIMATE_SRC)/tb/models/*.sv)) \
	$(sort $(wildcard $(ESTIMATE_SRC)/tests/cases/workload/*)) tb/power/r2c_power_tb.sv scripts/power_activity.py
ESTIMATE_REPORT_INPUTS = $(ESTIMATE_ODB) $(ESTIMATE_SPEF) $(LAYOUT_SDC_FILES) /opt/signoff/sdc.tcl $(SIGNOFF_LIMITS) \
	$(LAYOUT_PLATFORM)/setRC.tcl flow/power_report.tcl

# the report's session: $(1) the activity, $(2) the report, $(3) the instance table, $(4) the log's name
estimate_run = $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/power_report.tcl RUN_LOG_NAME_STEM=$(4) \
	LOG_DIR=$(abspath $(ESTIMATE_DIR)) NUM_CORES=4 POWER_STAGE=$(POWER_STAGE) POWER_ODB=$(abspath $(ESTIMATE_ODB)) \
	POWER_SPEF=$(abspath $(ESTIMATE_SPEF)) POWER_SDC=$(abspath $(FUNC_SDC)) POWER_LIMITS=$(abspath $(SIGNOFF_LIMITS)) \
	POWER_SCOPE=$(ESTIMATE_SCOPE) POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_ACTIVITY=$(abspath $(1)) \
	POWER_REPORT=$(abspath $(2)) POWER_INSTANCES=$(abspath $(3))

.PHONY: power-estimate power-estimate-selftest
power-estimate: $(ESTIMATE_REPORT)
	@grep -h -e '^annotated' -e '^clock network' -e '_mw ' $(ESTIMATE_REPORT)

# the rules have no layout stage as a prerequisite, so that they never start one
$(ESTIMATE_DIR)/$(POWER_STAGE)_activity.sha: FORCE
	@for file in $(ESTIMATE_ODB) $(ESTIMATE_SRC)/tb/r2c_tb.sv $(FUNC_SDC); do \
	    test -f $$file || { echo "power-estimate: FAIL, $$file is missing"; exit 1; }; done
	$(call stamp,$(POPPY) --version; echo '$(ESTIMATE_SIM) $(ESTIMATE_PLUSARGS)'; sha256sum $(ESTIMATE_SIM_INPUTS))

$(ESTIMATE_DIR)/$(POWER_STAGE)_report.sha: FORCE
	@for file in $(ESTIMATE_ODB) $(ESTIMATE_SPEF) $(SIGNOFF_LIMITS); do \
	    test -f $$file || { echo "power-estimate: FAIL, $$file is missing"; exit 1; }; done
	$(call stamp,$(LAYPNR) -version; echo $(POWER_MIN_ANNOTATED); sha256sum $(ESTIMATE_REPORT_INPUTS))

# the netlist is written from the database that the report reads
$(ESTIMATE_VCD): $(ESTIMATE_DIR)/$(POWER_STAGE)_activity.sha
	ODB_FILE=$(ESTIMATE_ODB) VERILOG_FILE=$(abspath $(ESTIMATE_NETLIST)) $(LAYPNR) -no_init -exit $(FLOW_HOME)/scripts/write_verilog.tcl \
	    > $(ESTIMATE_DIR)/$(POWER_STAGE)_netlist.log 2>&1 || { cat $(ESTIMATE_DIR)/$(POWER_STAGE)_netlist.log; exit 1; }
	$(PYTHON) scripts/power_activity.py --netlist $(ESTIMATE_NETLIST) --source $(ESTIMATE_SRC) \
	    --cells $(LAYOUT_PLATFORM)/verilog/stdcell --simulator "$(ESTIMATE_SIM)" --plusargs "$(ESTIMATE_PLUSARGS)" \
	    --vcd $@ --work $(ESTIMATE_DIR)

$(ESTIMATE_REPORT): $(ESTIMATE_VCD) $(ESTIMATE_DIR)/$(POWER_STAGE)_report.sha
	$(call estimate_run,$(ESTIMATE_VCD),$@,$(ESTIMATE_INSTANCES),$(POWER_STAGE)_power) > $(ESTIMATE_DIR)/$(POWER_STAGE)_power.out 2>&1 \
	    || { grep -v '^read ' $(ESTIMATE_DIR)/$(POWER_STAGE)_power.out | tail -20; exit 1; }
	grep '^power_report:' $(ESTIMATE_DIR)/$(POWER_STAGE)_power.out

$(ESTIMATE_INSTANCES): $(ESTIMATE_REPORT)

# each bad activity must fail for its own reason: a missing file, a dump of the ports alone and the
# stage's own dump with core_clk stopped
ESTIMATE_SELFTEST_DIR = $(ESTIMATE_DIR)/selftest

# $(1) the case, $(2) the activity, $(3) the reason
define estimate_expect_failure
	@if $(call estimate_run,$(2),$(ESTIMATE_SELFTEST_DIR)/$(1).rpt,$(ESTIMATE_SELFTEST_DIR)/$(1).tsv,selftest_$(1)) \
	    > $(ESTIMATE_SELFTEST_DIR)/$(1).out 2>&1; then \
	    grep '^power_report' $(ESTIMATE_SELFTEST_DIR)/$(1).out; echo "power-estimate-selftest: FAIL, the report passed $(2)"; exit 1; fi
	@grep -q "$(3)" $(ESTIMATE_SELFTEST_DIR)/$(1).out \
	    || { grep -v '^read ' $(ESTIMATE_SELFTEST_DIR)/$(1).out | tail -20; echo "power-estimate-selftest: FAIL, wrong reason for $(2)"; exit 1; }
	@grep -h -e '^power_report: [a-z]' -e 'power_report: FAIL' $(ESTIMATE_SELFTEST_DIR)/$(1).out | sed -e 's/^Error: [^ ]* [0-9]* //'
endef

power-estimate-selftest:
	@for file in $(ESTIMATE_ODB) $(ESTIMATE_VCD); do \
	    test -f $$file || { echo "power-estimate-selftest: FAIL, $$file is missing, run power-estimate first"; exit 1; }; done
	rm -rf $(ESTIMATE_SELFTEST_DIR)
	mkdir -p $(ESTIMATE_SELFTEST_DIR)
	$(call estimate_expect_failure,missing,$(ESTIMATE_SELFTEST_DIR)/missing.vcd,power_report: FAIL$(comma) the activity file .* is missing)
	$(call estimate_expect_failure,ports_only,tests/cases/power_ports_only.vcd,power_report: FAIL$(comma) .* fewer than $(POWER_MIN_ANNOTATED)%)
	awk -f tests/cases/power_clock_stopped.awk $(ESTIMATE_VCD) > $(ESTIMATE_SELFTEST_DIR)/clock_stopped.vcd
	! cmp -s $(ESTIMATE_VCD) $(ESTIMATE_SELFTEST_DIR)/clock_stopped.vcd
	$(call estimate_expect_failure,clock_stopped,$(ESTIMATE_SELFTEST_DIR)/clock_stopped.vcd,power_report: FAIL$(comma) .* take the clock's rate and not the dump's)
	rm -f $(ESTIMATE_SELFTEST_DIR)/clock_stopped.vcd
	@echo "power-estimate-selftest: PASS, the report fails on a missing activity, on tests/cases/power_ports_only.vcd and on $(POWER_STAGE)'s dump with core_clk stopped"
