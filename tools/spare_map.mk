# mapping trial of the spare-cell base
# Release 1.1's patch is mapped onto the spare functions and put on the base's spares, without a
# change to the layout. The rules have no layout stage as a prerequisite, and fail when an input is
# missing. The placed DEF can stand in for the final one, because the spares are fixed after detailed
# placement (make spare-map-trial SPARE_MAP_DEF=build/spare/layout/results/3_place.def).
SPARE_MAP_DIR ?= $(SPARE_DIR)/map
SPARE_MAP_DEF ?= $(SPARE_DIR)/final/r2c.def
SPARE_MAP_PLAN ?= $(SPARE_DIR)/layout/results/spare_plan.json
SPARE_MAP_PATCH ?= build/eco/cone/patch.tcl
SPARE_MAP_NETLIST = $(SPARE_MAP_DIR)/mapped.v
SPARE_MAP_PORTS = $(SPARE_MAP_DIR)/ports.txt

# the patch's cells come in every Vt, and the spares are RVT
SPARE_MAP_LIBERTY_DIR = $(PLATFORM)/lib/NLDM
SPARE_MAP_PATCH_LIBERTY = $(foreach vt,R L SL,$(addprefix $(SPARE_MAP_LIBERTY_DIR)/asap7sc7p5t_,\
    AO_$(vt)VT_SS_nldm_211120.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)VT_SS_nldm_220122.lib.gz))
SPARE_MAP_LIBERTY = $(addprefix $(SPARE_MAP_LIBERTY_DIR)/asap7sc7p5t_,INVBUF_RVT_SS_nldm_220122.lib.gz \
    SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz)
SPARE_MAP_SEQ_LIBERTY = $(SPARE_MAP_LIBERTY_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# the cells that mapping may use: the spare masters, and the ties and the buffer that gatesyn
# refuses to run without
SPARE_MAP_CELLS = $(foreach entry,$(shell sed -n 's/^export SPARE_CLUSTER *= *//p' $(SPARE_CONFIG)),$(firstword $(subst :, ,$(entry)))) \
    TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R BUFx2_ASAP7_75t_R

SPARE_MAP_RUN = $(PYTHON) scripts/spare_map.py --netlist $(SPARE_MAP_NETLIST) --ports $(SPARE_MAP_PORTS) \
    --liberty $(SPARE_MAP_LIBERTY) $(SPARE_MAP_SEQ_LIBERTY)

.PHONY: spare-map-netlist spare-map-trial spare-map-selftest
spare-map-netlist:
	@for file in $(SPARE_MAP_PATCH) $(SPARE_CONFIG); do test -f $$file || { echo "spare-map: FAIL, $$file is missing"; exit 1; }; done
	@test -n "$(filter INVx2_ASAP7_75t_R,$(SPARE_MAP_CELLS))" || { echo "spare-map: FAIL, no SPARE_CLUSTER in $(SPARE_CONFIG)"; exit 1; }
	mkdir -p $(SPARE_MAP_DIR)
	$(PYTHON) scripts/spare_cone.py --patch $(SPARE_MAP_PATCH) --liberty $(SPARE_MAP_PATCH_LIBERTY) \
	    --out $(SPARE_MAP_DIR)/cone.v --ports $(SPARE_MAP_PORTS) --summary $(SPARE_MAP_DIR)/patch_cells.txt
	@cells=$$(for file in $(SPARE_MAP_LIBERTY); do gzip -dc $$file; done | sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\} *).*/\1/p' | sort -u); \
	test -n "$$cells" || { echo "spare-map: FAIL, no cells in $(SPARE_MAP_LIBERTY)"; exit 1; }; \
	dont_use=$$(for cell in $$cells; do case " $(strip $(SPARE_MAP_CELLS)) " in *" $$cell "*) ;; *) echo "--dont-use $$cell";; esac; done); \
	echo "$(GATESYN) --top eco_cone --goal area $(SPARE_MAP_DIR)/cone.v > $(SPARE_MAP_DIR)/map.log"; \
	$(GATESYN) --top eco_cone $(addprefix --lib ,$(SPARE_MAP_LIBERTY)) $$dont_use --goal area \
	    --stat $(SPARE_MAP_DIR)/stat.txt -o $(SPARE_MAP_NETLIST) $(SPARE_MAP_DIR)/cone.v > $(SPARE_MAP_DIR)/map.log 2>&1 \
	    || { grep -E 'ERROR|FLOW' $(SPARE_MAP_DIR)/map.log; exit 1; }
	@grep -E 'FLOW-040|PROOF' $(SPARE_MAP_DIR)/map.log

spare-map-trial: spare-map-netlist
	@for file in $(SPARE_MAP_DEF) $(SPARE_MAP_PLAN); do test -f $$file || { echo "spare-map-trial: FAIL, $$file is missing"; exit 1; }; done
	$(SPARE_MAP_RUN) --def $(SPARE_MAP_DEF) --plan $(SPARE_MAP_PLAN) \
	    --report $(SPARE_MAP_DIR)/report.txt --assignment $(SPARE_MAP_DIR)/assignment.tsv

# the plan with OAI22x1 taken out of every cluster must leave the change's OAI22 gates without spares, and fail for
# that reason alone
SPARE_MAP_SELFTEST_DIR = $(SPARE_MAP_DIR)/selftest

spare-map-selftest: spare-map-netlist
	@for file in $(SPARE_MAP_DEF) $(SPARE_MAP_PLAN); do test -f $$file || { echo "spare-map-selftest: FAIL, $$file is missing"; exit 1; }; done
	@mkdir -p $(SPARE_MAP_SELFTEST_DIR)
	@mkdir -p $(SPARE_MAP_SELFTEST_DIR)/plan
	$(PYTHON) tests/cases/spare_plan_no_oai22.py < $(SPARE_MAP_PLAN) > $(SPARE_MAP_SELFTEST_DIR)/plan/plan_no_oai22.json
	@if $(SPARE_MAP_RUN) --def $(SPARE_MAP_DEF) --plan $(SPARE_MAP_SELFTEST_DIR)/plan/plan_no_oai22.json \
	    --report $(SPARE_MAP_SELFTEST_DIR)/report.txt --assignment $(SPARE_MAP_SELFTEST_DIR)/assignment.tsv \
	    > $(SPARE_MAP_SELFTEST_DIR)/run.log 2>&1; then \
	    cat $(SPARE_MAP_SELFTEST_DIR)/run.log; echo "spare-map-selftest: FAIL, the plan without OAI22x1 passed"; exit 1; fi
	@grep -q '^spare_map: FAIL, short of OAI22x1_ASAP7_75t_R: [1-9][0-9]* left without a spare' $(SPARE_MAP_SELFTEST_DIR)/run.log \
	    && test "$$(grep -c '^spare_map: FAIL' $(SPARE_MAP_SELFTEST_DIR)/run.log)" = 1 \
	    || { cat $(SPARE_MAP_SELFTEST_DIR)/run.log; echo "spare-map-selftest: FAIL, wrong reason"; exit 1; }
	@grep -E '^  OAI22x1|^spare_map: FAIL' $(SPARE_MAP_SELFTEST_DIR)/run.log
	@echo "spare-map-selftest: PASS, the trial fails on the plan without OAI22x1 of tests/cases/spare_plan_no_oai22.py"
