# KIT-UPDATE ECO
# The frozen routed database is re-closed on the updated kit: banned cells replaced, wires extracted with the new
# rules, slew, capacitance, setup and hold repaired, and the changed nets routed again.
ECO_BUILD ?= build/eco
KIT_DIR ?= build/kit/asap7
FROZEN_DATABASE ?= $(FLOW_BUILD)/6_final.odb
ECO_CONFIG = signoff/desna_fex_eco.toml
ECO_VIEWS_DIR ?= $(VIEWS_DIR)/desna_fex_eco
ECO_CHECKS_BUILD ?= $(CHECKS_BUILD)/eco

export ECO_BUILD KIT_DIR FROZEN_DATABASE

ECO_COMMON = eco/setup.tcl eco/eco.mk $(FLOW_COMMON)
# KLayout reads a relative LEF path from the DEF's folder, so the kit's files are named by their full paths.
ECO_KIT = $(abspath $(KIT_DIR))
ECO_LEFS = $(ECO_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ECO_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ECO_KIT)/lef/fakeram_256x64.lef $(ECO_KIT)/lef/fakeram7_256x32.lef
ECO_GDS = $(foreach vt,L R SL,$(ECO_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# A stage runs one script of eco/ with its console in a file of its own; a third argument sets the thread count.
define eco_stage
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	openroad -no_init -exit -threads $(or $(3),$(NUM_CORES)) -log $(ECO_BUILD)/logs/$(1).log eco/$(2).tcl \
		> $(ECO_BUILD)/logs/$(1).out 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/$(1).out; false; }
endef

.PHONY: eco eco-signoff eco-views eco-cases eco-replace-case eco-macros-cases eco-views-cases

# The flow's own eco target adds its routed-database stage (5_4_eco), which the frozen database is built from. In a
# folder that holds the frozen database alone, name the ECO outputs instead, or make builds the flow again.
ECO_OUTPUTS = $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/reports/6_timing_func.txt $(ECO_BUILD)/reports/6_timing_shift.txt
eco: $(ECO_OUTPUTS)

$(ECO_BUILD)/1_replace.odb: $(FROZEN_DATABASE) eco/replace.tcl $(ECO_COMMON)
	$(call eco_stage,1_replace,replace)

$(ECO_BUILD)/2_repair.odb: $(ECO_BUILD)/1_replace.odb $(ECO_BUILD)/1_replace.spef eco/repair.tcl $(ECO_COMMON) \
		$(KIT_DIR)/setRC.tcl $(wildcard constraints/*.sdc)
	$(call eco_stage,2_repair,repair)

$(ECO_BUILD)/3_route.odb: $(ECO_BUILD)/2_repair.odb eco/route.tcl $(ECO_COMMON)
	$(call eco_stage,3_route,route,$(ROUTE_CORES))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/3_route.odb eco/final.tcl $(ECO_COMMON)
	$(call eco_stage,6_final,final)

# Extraction runs in a session of its own, since it drops the router's patches from the database in memory.
$(ECO_BUILD)/%.spef: export EXTRACT_STAGE = $*
$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.odb eco/extract.tcl $(KIT_DIR)/rcx_patterns.rules $(ECO_COMMON)
	$(call eco_stage,$*_extract,extract)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb scripts/stream_gds.py
	python3 scripts/stream_gds.py --def $(ECO_BUILD)/6_final.def --tech $(ECO_KIT)/KLayout/asap7.lyt \
		--lef $(ECO_LEFS) --gds $(ECO_GDS) --top desna_fex --allow-empty 'fakeram' --output $@ \
		> $(ECO_BUILD)/logs/6_gds.log || { cat $(ECO_BUILD)/logs/6_gds.log; false; }

$(ECO_BUILD)/reports/6_timing_func.txt: export MODE = func
$(ECO_BUILD)/reports/6_timing_shift.txt: export MODE = shift
$(ECO_BUILD)/reports/6_timing_%.txt: $(ECO_BUILD)/6_final.spef eco/report.tcl constraints/desna_fex.%.sdc $(ECO_COMMON)
	$(call eco_stage,6_report_$*,report)

# SIGN-OFF OF THE ECO DATABASE
# Like the project's own checks, these read the databases as they stand and never start a flow run. Every step runs,
# and the target fails when any of them failed.
ECO_DATABASE = $(ECO_BUILD)/6_final.odb
CHECK_MACROS = openroad -python -no_init scripts/check_macros.py
ECO_CHECK_VARIABLES = FINAL_DATABASE=$(ECO_DATABASE) CHECKS_BUILD=$(ECO_CHECKS_BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG) \
	SCAN_CHAINS=$(FLOW_BUILD)/scan_chains.txt ROUTE_COUNT=$(ECO_BUILD)/reports/3_route_violations.txt CLOCK_KIT=$(KIT_DIR)

eco-signoff:
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) || status=1; \
	for check in route-drc cells-strict scan-shift clocks; do \
		$(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || status=1; \
	done; \
	$(CHECK_MACROS) $(ECO_DATABASE) --frozen $(FROZEN_DATABASE) --report $(ECO_CHECKS_BUILD)/macros.txt || status=1; \
	exit $$status

# HAND-OFF VIEWS OF THE ECO DATABASE
# The same views as the frozen database's, from the updated kit's Liberty and the ECO's own parasitics.
eco-views: $(addprefix $(ECO_VIEWS_DIR)/desna_fex,.gds .lef .pins .v .spef .func.sdc .shift.sdc _SS.lib _TT.lib _FF.lib)
	$(PYTHON) eco/compare_lef.py $(VIEWS_DIR)/desna_fex.lef $(ECO_VIEWS_DIR)/desna_fex.lef
	cmp $(VIEWS_DIR)/desna_fex.pins $(ECO_VIEWS_DIR)/desna_fex.pins

$(ECO_VIEWS_DIR)/desna_fex.gds: $(ECO_BUILD)/6_final.gds
	mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@

$(ECO_VIEWS_DIR)/desna_fex.v: $(ECO_BUILD)/6_final.odb
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_BUILD)/6_final.v $@

$(ECO_VIEWS_DIR)/desna_fex.spef: $(ECO_BUILD)/6_final.spef
	mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@

$(ECO_VIEWS_DIR)/desna_fex.%.sdc: $(ECO_BUILD)/reports/6_timing_%.txt
	mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_BUILD)/6_final.$*.sdc $@

# The flow's abstract script serves, pointed at the ECO database.
$(ECO_VIEWS_DIR)/desna_fex.lef $(ECO_VIEWS_DIR)/desna_fex.pins &: $(ECO_BUILD)/6_final.odb flow/abstract.tcl
	mkdir -p $(ECO_VIEWS_DIR) $(ECO_BUILD)/logs
	BUILD_DIR=$(ECO_BUILD) VIEWS_DIR=$(ECO_VIEWS_DIR) openroad -no_init -exit -threads $(NUM_CORES) \
		-log $(ECO_BUILD)/logs/7_abstract.log flow/abstract.tcl > $(ECO_BUILD)/logs/7_abstract.out 2>&1 \
		|| { tail -n 20 $(ECO_BUILD)/logs/7_abstract.out; false; }

# One session a corner, since with several corners loaded the fast model took the slow clock-to-output.
# The model is written to ECO_VIEWS_DIR by name. A VIEWS_DIR on make's command line overrides a target's own value.
$(ECO_VIEWS_DIR)/desna_fex_%.lib: export CORNER = $*
$(ECO_VIEWS_DIR)/desna_fex_%.lib: export ECO_VIEWS_DIR := $(ECO_VIEWS_DIR)
$(ECO_VIEWS_DIR)/desna_fex_%.lib: $(ECO_BUILD)/6_final.spef eco/timing_model.tcl constraints/desna_fex.func.sdc
	mkdir -p $(ECO_VIEWS_DIR)
	$(call eco_stage,7_timing_model_$*,timing_model)

# BAD INPUTS
eco-cases: eco-replace-case eco-macros-cases eco-views-cases

eco-replace-case: $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
	$(PYTHON) tests/cases/banned_cells/run_case.py --work $(ECO_CHECKS_BUILD)/cases/banned_cells

eco-macros-cases:
	$(TEST_CHECKS) --database $(FROZEN_DATABASE) --cases tests/cases/macros --work $(ECO_CHECKS_BUILD)/cases/macros -- \
		$(CHECK_MACROS) {database} --frozen $(FROZEN_DATABASE) --report $(ECO_CHECKS_BUILD)/cases/macros/macros.txt

eco-views-cases:
	$(PYTHON) eco/test_compare_lef.py $(VIEWS_DIR)/desna_fex.lef --cases tests/cases/lef_views \
		--work $(ECO_CHECKS_BUILD)/cases/lef_views
