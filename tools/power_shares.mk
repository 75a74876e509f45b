POPPY ?= poppy

# power by kind and by unit of one level's sign-off, optionally beside a second level, for example
# make power-breakdown POWER_COMPARE=build/signoff/r2c_lp POWER_COMPARE_NETLIST=build/lp/final/r2c.v
POWER_RUN ?= build/signoff/r2c_spare
POWER_NETLIST ?= build/spare/final/r2c.v
POWER_LIMITS ?= signoff/r2c.limits.toml
POWER_COMPARE_LIMITS ?= signoff/r2c_lp.limits.toml
POWER_OUT ?= build/power/breakdown_$(notdir $(POWER_RUN))$(if $(POWER_COMPARE),_$(notdir $(POWER_COMPARE)))

.PHONY: power-breakdown power-shares
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) --limits $(POWER_LIMITS) \
	    $(if $(POWER_COMPARE),--compare $(POWER_COMPARE) --compare-netlist $(POWER_COMPARE_NETLIST) --compare-limits $(POWER_COMPARE_LIMITS)) \
	    --lef-dir $(PLATFORM)/lef --liberty-dir $(PLATFORM)/lib/NLDM --table $(POWER_OUT)/breakdown.rst --tsv $(POWER_OUT)/breakdown.tsv

# memory access and register held shares over the workload run of a level's RTL and bench, in poppy
# The bench reads its cases from the level's copy, so it runs in SHARES_SRC. The monitor is generated
# from the netlist's flops and sits beside the bench under r2c_shares_top.
SHARES_SRC ?= $(METAL_SRC)
SHARES_NETLIST ?= $(SPARE_SYNTH_NETLIST)
SHARES_RUN ?= build/signoff/$(SPARE)
SHARES_OUT ?= build/power/shares_$(notdir $(patsubst %/src,%,$(SHARES_SRC)))
SHARES_SIM = $(POPPY) sim --timescale 1ns/1ps --threads 4 --build-threads 4 --top r2c_shares_top --seed 1

power-shares: $(SHARES_SRC)/design.json
	@mkdir -p $(SHARES_OUT)
	$(PYTHON) scripts/power_shares.py generate --netlist $(SHARES_NETLIST) --out $(SHARES_OUT) --lef-dir $(PLATFORM)/lef
	@echo "$(SHARES_SIM) in $(SHARES_SRC) with +test=workload"
	@out=$(abspath $(SHARES_OUT)); start=$$EPOCHREALTIME; \
	    cd $(SHARES_SRC) && $(SHARES_SIM) rtl/r2c_pkg.sv $$(ls rtl/*.sv | grep -v '^rtl/r2c_pkg.sv$$') tb/models/*.sv tb/r2c_tb.sv \
	    $(CURDIR)/tb/power/r2c_shares_top.sv $$out/r2c_shares_monitor.sv +test=workload +period_ns=$(SPARE_PERIOD_NS) \
	    > $$out/sim.log 2>&1 || { tail -20 $$out/sim.log; exit 1; }; \
	    awk -v a="$$start" -v b="$$EPOCHREALTIME" 'BEGIN { printf "power-shares: simulation %.1f s\n", b - a }' | tee $$out/sim.time
	$(PYTHON) scripts/power_shares.py report --out $(SHARES_OUT) --run $(SHARES_RUN) --tsv $(SHARES_OUT)/shares.tsv \
	    --table $(SHARES_OUT)/shares.rst
