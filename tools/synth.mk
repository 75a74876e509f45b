GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DIR := build/synth

# slow corner libraries
# RVT comes first because the first library sets the units, and the macros come last.
LIBERTY_DIR := $(PLATFORM)/lib/NLDM
SYNTH_LIBERTY := $(foreach vt,R L SL,$(addprefix $(LIBERTY_DIR)/asap7sc7p5t_,\
    AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
    SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib)) \
    $(addprefix $(LIBERTY_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)

# synthesis of one RTL variant: $(1) folder, $(2) sources, $(3) the functional SDC and the files
# that it sources beyond the common ones, when not the release's
define synthesis
$(1)/inputs.sha: FORCE $(PLATFORM)/removed.txt $(2) $(3)
	$$(call stamp,$(GATESYN) --version; sha256sum $(2) $(SDC_FILES) $(3) $(SYNTH_SCRIPT) build/platform/inputs.sha)

$(1)/$(DESIGN).v: $(1)/inputs.sha
	rm -rf $(1)/stages
	@echo "$(GATESYN) $(SYNTH_SCRIPT) > $(1)/synth.log"
	@SYNTH_DIR=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(or $(firstword $(3)),$(RELEASE_FUNC_SDC)) SYNTH_SDC_DIRS="$(CURDIR)/constraints" SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	    $(GATESYN) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { grep -E 'ERROR|FLOW' $(1)/synth.log; exit 1; }
	@grep -E 'ERROR|FLOW-04[0-2]' $(1)/synth.log || true
	@cat $(1)/netlist_report.txt
endef

synth: $(SYNTH_NETLIST)

$(eval $(call synthesis,$(SYNTH_DIR),$(RTL)))

# the functional ECO's patched copy, synthesized by the same script
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(eval $(call synthesis,$(ECO_SYNTH_DIR),$(ECO_RTL)))

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# the 1 GHz grade: release 1.1's patched copy at the grade's period
$(eval $(call synthesis,$(GRADE_SYNTH_DIR),$(ECO_RTL),$(GRADE_FUNC_SDC) $(GRADE_SDC_EXTRA)))

.PHONY: grade-synth
grade-synth: $(GRADE_SYNTH_NETLIST)

# the spare-cell base: release 1.1's patched copy at the release's period, in a folder of its own
$(eval $(call synthesis,$(SPARE_SYNTH_DIR),$(ECO_RTL)))

.PHONY: spare-synth spare-netlist
spare-synth: $(SPARE_SYNTH_NETLIST)

# the base's netlist against the one that the ECO's sign-off takes as its reference
spare-netlist: $(SPARE_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	sha256sum $(SPARE_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)
	@if cmp -s $(SPARE_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST); then echo "spare-netlist: the base's netlist equals the ECO's reference"; \
	    else echo "spare-netlist: the base's netlist differs from the ECO's reference"; fi

# the metal-only ECO: release 1.4's patched copy at the release's period
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(DESIGN).v

$(eval $(call synthesis,$(METAL_SYNTH_DIR),$(METAL_RTL)))

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_NETLIST)

# the power-recovery level: release 1.4's function with the level's power changes, at the release's period
$(eval $(call synthesis,$(LP_SYNTH_DIR),$(LP_RTL)))

.PHONY: lp-synth
lp-synth: $(LP_SYNTH_NETLIST)

# release 3.1: release 2.0's source with the patches of eco/balance
$(eval $(call synthesis,$(BALANCE_SYNTH_DIR),$(BALANCE_RTL)))

.PHONY: balance-synth
balance-synth: $(BALANCE_SYNTH_NETLIST)

# lane count trial on a copy of the package
LANES3_DIR := build/synth_lanes3

$(LANES3_DIR)/r2c_pkg.sv: rtl/r2c_pkg.sv
	mkdir -p $(@D)
	sed -e 's/localparam int LANES = 4;/localparam int LANES = 3;/' $< > $@
	grep -q 'localparam int LANES = 3;' $@

$(eval $(call synthesis,$(LANES3_DIR),$(LANES3_DIR)/r2c_pkg.sv $(filter-out rtl/r2c_pkg.sv,$(RTL))))

lanes-trial: $(SYNTH_NETLIST) $(LANES3_DIR)/$(DESIGN).v
	@for run in $(SYNTH_DIR) $(LANES3_DIR); do echo "$$run:"; cat $$run/netlist_report.txt; done

# equivalence of the last netlist of the flow with the RTL
# The placed netlist is taken once the layout include names it as PLACED_NETLIST, else the
# synthesized one. Scan outputs are taken off both sides and scan_en is held low.
EQCHECK_NETLIST ?= $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))
EQCHECK_DIR := build/eqcheck
EQCHECK_FILES := tools/eqcheck/r2c.yaml tools/eqcheck/prepare_netlist.py

equivalence: $(EQCHECK_DIR)/passed.txt

.SECONDEXPANSION:
$(EQCHECK_DIR)/inputs.sha: FORCE $$(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	$(call stamp,$(GATESYN) --version; $(EQCHECK) --version; sha256sum $(RTL) $(EQCHECK_NETLIST) $(SYNTH_NETLIST) $(EQCHECK_FILES) build/platform/inputs.sha)

$(EQCHECK_DIR)/passed.txt: $(EQCHECK_DIR)/inputs.sha
	@rm -rf $(EQCHECK_DIR)/in $(EQCHECK_DIR)/job.yaml $(EQCHECK_DIR)/eqcheck.log $(EQCHECK_DIR)/report.json
	@mkdir -p $(EQCHECK_DIR)/in
	@echo "$(GATESYN) ref > $(EQCHECK_DIR)/in/reference.v"
	@$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/reference.v $(RTL) > $(EQCHECK_DIR)/reference.log 2>&1 \
	    || { grep ERROR $(EQCHECK_DIR)/reference.log; exit 1; }
	python3 tools/eqcheck/prepare_netlist.py --top $(DESIGN) --drop-port scan_out \
	    --drop-cells 'TAPCELL*' --drop-cells 'FILLER*' --drop-cells 'DECAP*' $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	@# the checker refuses paths through links, so the libraries go by their real folder
	@liberty=$$(cd $(LIBERTY_DIR) && pwd -P); \
	list=$$(for file in $(notdir $(SYNTH_LIBERTY)); do printf "'%s/%s', " $$liberty $$file; done); \
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(EQCHECK_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|[$${list%, }]|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck/r2c.yaml > $(EQCHECK_DIR)/job.yaml
	@echo "$(EQCHECK) --config $(EQCHECK_DIR)/job.yaml on $(EQCHECK_NETLIST)"
	@cd "$$(cd $(EQCHECK_DIR) && pwd -P)" && $(EQCHECK) --config job.yaml > run.log 2>&1 \
	    || { tail -20 run.log; echo "eqcheck: $(EQCHECK_NETLIST) is not proved equal to the RTL"; exit 1; }
	@grep 'Verdict' $(EQCHECK_DIR)/run.log | sed -e 's|^.*Verdict|$(EQCHECK_NETLIST): Verdict|' > $@
	@cat $@

# four-state simulation after reset
XCHECK_DIR := build/xcheck
XCHECK_BENCH := $(sort $(wildcard tb/models/*.sv)) tb/r2c_xcheck_tb.sv
XCHECK_RUN = $(POPPY) sim --timescale 1ns/1ps --threads 4 --build-threads 4 --top r2c_xcheck_tb --seed 1

xcheck: $(XCHECK_DIR)/passed.txt

$(XCHECK_DIR)/inputs.sha: FORCE
	$(call stamp,$(POPPY) --version; sha256sum $(RTL) $(XCHECK_BENCH))

$(XCHECK_DIR)/passed.txt: $(XCHECK_DIR)/inputs.sha
	$(XCHECK_RUN) $(RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/sim.log 2>&1 || { cat $(XCHECK_DIR)/sim.log; exit 1; }
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/sim.log || { cat $(XCHECK_DIR)/sim.log; exit 1; }
	grep -x 'XCHECK PASS' $(XCHECK_DIR)/sim.log > $@

# the same run on the functional ECO's patched copy
ECO_XCHECK_DIR := build/eco/xcheck
ECO_XCHECK_BENCH := $(addprefix $(ECO_SRC)/,$(XCHECK_BENCH))

.PHONY: eco-xcheck
eco-xcheck: $(ECO_XCHECK_DIR)/passed.txt

$(ECO_XCHECK_DIR)/inputs.sha: FORCE $(ECO_SRC)/design.json
	$(call stamp,$(POPPY) --version; sha256sum $(ECO_RTL) $(ECO_XCHECK_BENCH))

$(ECO_XCHECK_DIR)/passed.txt: $(ECO_XCHECK_DIR)/inputs.sha
	$(XCHECK_RUN) $(ECO_RTL) $(ECO_XCHECK_BENCH) > $(ECO_XCHECK_DIR)/sim.log 2>&1 || { cat $(ECO_XCHECK_DIR)/sim.log; exit 1; }
	grep -qx 'XCHECK PASS' $(ECO_XCHECK_DIR)/sim.log || { cat $(ECO_XCHECK_DIR)/sim.log; exit 1; }
	grep -x 'XCHECK PASS' $(ECO_XCHECK_DIR)/sim.log > $@

# the same run on the metal-only ECO's patched copy
METAL_XCHECK_DIR := $(METAL_DIR)/xcheck
METAL_XCHECK_BENCH := $(addprefix $(METAL_SRC)/,$(XCHECK_BENCH))

.PHONY: metal-xcheck
metal-xcheck: $(METAL_XCHECK_DIR)/passed.txt

$(METAL_XCHECK_DIR)/inputs.sha: FORCE $(METAL_SRC)/design.json
	$(call stamp,$(POPPY) --version; sha256sum $(METAL_RTL) $(METAL_XCHECK_BENCH))

$(METAL_XCHECK_DIR)/passed.txt: $(METAL_XCHECK_DIR)/inputs.sha
	$(XCHECK_RUN) $(METAL_RTL) $(METAL_XCHECK_BENCH) > $(METAL_XCHECK_DIR)/sim.log 2>&1 || { cat $(METAL_XCHECK_DIR)/sim.log; exit 1; }
	grep -qx 'XCHECK PASS' $(METAL_XCHECK_DIR)/sim.log || { cat $(METAL_XCHECK_DIR)/sim.log; exit 1; }
	grep -x 'XCHECK PASS' $(METAL_XCHECK_DIR)/sim.log > $@

# the same four-state run on the power-recovery level's patched copy
LP_XCHECK_DIR := $(LP_DIR)/xcheck
LP_XCHECK_BENCH := $(addprefix $(LP_SRC)/,$(XCHECK_BENCH))

.PHONY: lp-xcheck
lp-xcheck: $(LP_XCHECK_DIR)/passed.txt

$(LP_XCHECK_DIR)/inputs.sha: FORCE $(LP_SRC)/design.json
	$(call stamp,$(POPPY) --version; sha256sum $(LP_RTL) $(LP_XCHECK_BENCH))

$(LP_XCHECK_DIR)/passed.txt: $(LP_XCHECK_DIR)/inputs.sha
	$(XCHECK_RUN) $(LP_RTL) $(LP_XCHECK_BENCH) > $(LP_XCHECK_DIR)/sim.log 2>&1 || { cat $(LP_XCHECK_DIR)/sim.log; exit 1; }
	grep -qx 'XCHECK PASS' $(LP_XCHECK_DIR)/sim.log || { cat $(LP_XCHECK_DIR)/sim.log; exit 1; }
	grep -x 'XCHECK PASS' $(LP_XCHECK_DIR)/sim.log > $@

# the same four-state run on release 3.1's patched copy
BALANCE_XCHECK_DIR := $(BALANCE_DIR)/xcheck
BALANCE_XCHECK_BENCH := $(addprefix $(BALANCE_SRC)/,$(XCHECK_BENCH))

.PHONY: balance-xcheck
balance-xcheck: $(BALANCE_XCHECK_DIR)/passed.txt

$(BALANCE_XCHECK_DIR)/inputs.sha: FORCE $(BALANCE_SRC)/design.json
	$(call stamp,$(POPPY) --version; sha256sum $(BALANCE_RTL) $(BALANCE_XCHECK_BENCH))

$(BALANCE_XCHECK_DIR)/passed.txt: $(BALANCE_XCHECK_DIR)/inputs.sha
	$(XCHECK_RUN) $(BALANCE_RTL) $(BALANCE_XCHECK_BENCH) > $(BALANCE_XCHECK_DIR)/sim.log 2>&1 || { cat $(BALANCE_XCHECK_DIR)/sim.log; exit 1; }
	grep -qx 'XCHECK PASS' $(BALANCE_XCHECK_DIR)/sim.log || { cat $(BALANCE_XCHECK_DIR)/sim.log; exit 1; }
	grep -x 'XCHECK PASS' $(BALANCE_XCHECK_DIR)/sim.log > $@

# the same run on a copy whose drain never sees the core reset must fail
XCHECK_FAULT_DIR := $(XCHECK_DIR)/unreset_drain

xcheck-selftest:
	rm -rf $(XCHECK_FAULT_DIR)
	mkdir -p $(XCHECK_FAULT_DIR)/rtl
	cp $(RTL) $(XCHECK_FAULT_DIR)/rtl/
	sed -e '/^  r2c_drain u_drain (/,/^  );/s/(core_rst)/(core_rst \& scan_en)/' rtl/r2c.sv > $(XCHECK_FAULT_DIR)/rtl/r2c.sv
	! cmp -s rtl/r2c.sv $(XCHECK_FAULT_DIR)/rtl/r2c.sv
	if $(XCHECK_RUN) $(addprefix $(XCHECK_FAULT_DIR)/rtl/,$(notdir $(RTL))) $(XCHECK_BENCH) > $(XCHECK_FAULT_DIR)/sim.log 2>&1; then \
	    cat $(XCHECK_FAULT_DIR)/sim.log; echo "xcheck-selftest: FAIL, the unreset drain passed"; exit 1; fi
	grep -q 'XCHECK chunk_tvalid unknown' $(XCHECK_FAULT_DIR)/sim.log || { cat $(XCHECK_FAULT_DIR)/sim.log; echo "xcheck-selftest: FAIL, chunk_tvalid was not caught"; exit 1; }
	@grep '^XCHECK' $(XCHECK_FAULT_DIR)/sim.log
	@echo "xcheck-selftest: PASS, the check fails when the drain is left out of the core reset"
