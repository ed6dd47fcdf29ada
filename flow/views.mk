# HAND-OFF VIEWS
# The views are written from the final database into build/corvus_rce/views/ and are never committed. Each stage
# keeps its stamp like the flow's stages, so a second make views only reads the views back.

VIEWS := $(BUILD)/views
VIEW_SOURCE ?= final
VIEW_GDS ?= gds
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
KIT_TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Extraction rules of each corner, paired as sign-off pairs them
RULES_ss_100C_1v60 := $(RCX_RULES).max.calibre
RULES_tt_025C_1v80 := $(RCX_RULES).nom.calibre
RULES_ff_n40C_1v95 := $(RCX_RULES).min.calibre

.PHONY: views level-views views-gds views-lef views-netlist views-check trunk-table
.PHONY: $(VIEW_CORNERS:%=views-spef-%) $(VIEW_CORNERS:%=views-lib-%) $(VIEW_MODES:%=views-sdc-%)

views: level-views

level-views: views-gds views-lef views-netlist $(VIEW_CORNERS:%=views-spef-%) $(VIEW_CORNERS:%=views-lib-%) $(VIEW_MODES:%=views-sdc-%)
	@$(MAKE) --no-print-directory views-check

# LAYOUT
views-gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	@cmp -s $(BUILD)/6_final.gds $(VIEWS)/corvus_rce.gds || cp $(BUILD)/6_final.gds $(VIEWS)/corvus_rce.gds

# PARASITICS
$(VIEW_CORNERS:%=views-spef-%): views-spef-%: $(VIEW_SOURCE)
	@mkdir -p $(VIEWS)
	$(call stage,views-spef-$*,flow/views_extract.tcl $(BUILD)/6_final.odb $(RULES_$*) $(KIT_TECH_LEF),$(VIEWS)/corvus_rce_$*.spef,RULES=$(RULES_$*) KIT_TECH_LEF=$(KIT_TECH_LEF) SPEF=$(VIEWS)/corvus_rce_$*.spef $(OPENROAD) flow/views_extract.tcl)

# TIMING MODELS
# The SRAM's typical view serves every corner, as in the flow; the model's comment says what rests on it.
$(VIEW_CORNERS:%=views-lib-%): views-lib-%: views-spef-% libs
	$(call stage,views-lib-$*,flow/views_timing.tcl $(CONSTRAINTS) $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib $(SRAM_LIB) $(BUILD)/6_final.odb $(VIEWS)/corvus_rce_$*.spef,$(VIEWS)/corvus_rce_$*.lib,CORNER=$* CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$*.lib SPEF=$(VIEWS)/corvus_rce_$*.spef LIBERTY=$(VIEWS)/corvus_rce_$*.lib $(OPENROAD) flow/views_timing.tcl)

# CONSTRAINTS
# Each mode's SDC as OpenSTA writes it on the final layout at the slow corner, and its port budgets as a table.
$(VIEW_MODES:%=views-sdc-%): views-sdc-%: views-spef-ss_100C_1v60 libs
	$(call stage,views-sdc-$*,flow/views_constraints.tcl constraints/$*.sdc $(CELL_LIB_SLOW) $(SRAM_LIB) $(BUILD)/6_final.odb $(VIEWS)/corvus_rce_ss_100C_1v60.spef,$(VIEWS)/corvus_rce_$*.sdc,MODE=$* SPEF=$(VIEWS)/corvus_rce_ss_100C_1v60.spef VIEW_SDC=$(VIEWS)/corvus_rce_$*.sdc BUDGET=$(VIEWS)/corvus_rce_$*_budget.csv $(OPENROAD) flow/views_constraints.tcl)

# ABSTRACT AND NETLISTS
views-lef: $(VIEW_SOURCE)
	@mkdir -p $(VIEWS)
	$(call stage,views-lef,flow/views_abstract.tcl $(BUILD)/6_final.odb,$(VIEWS)/corvus_rce.lef,LEF=$(VIEWS)/corvus_rce.lef $(OPENROAD) flow/views_abstract.tcl)

# Without supply pins, as simulation and timing read it, and with them, as LVS reads it.
views-netlist: $(VIEW_SOURCE)
	@mkdir -p $(VIEWS)
	$(call stage,views-netlist,scripts/write_netlist.tcl $(BUILD)/6_final.odb,$(VIEWS)/corvus_rce_supply.v,DATABASE=$(BUILD)/6_final.odb NETLIST=$(VIEWS)/corvus_rce.v SUPPLY_NETLIST=$(VIEWS)/corvus_rce_supply.v $(OPENROAD) scripts/write_netlist.tcl)

# READ-BACK
# Each view is read once by the tool that consumes it: the GDS by KLayout, the LEF and both netlists by OpenROAD,
# each corner's Liberty and SPEF with the functional SDC by OpenSTA, and the shift SDC with the slow SPEF. A view
# that is missing or unreadable, or a SPEF or SDC name that the netlist lacks, fails the target.
VIEW_CHECK_LOGS := $(LOGS)/views_check

views-check: libs
	@mkdir -p $(VIEW_CHECK_LOGS)
	@status=0; \
	$${PYTHON_EXE:-python3} scripts/views_check_gds.py $(VIEWS)/corvus_rce.gds > $(VIEW_CHECK_LOGS)/gds.log 2>&1 || status=1; \
	VIEWS=$(VIEWS) NETLIST=$(VIEWS)/corvus_rce.v SUPPLY=0 $(OPENROAD) scripts/views_check_layout.tcl > $(VIEW_CHECK_LOGS)/layout.log 2>&1 || status=1; \
	VIEWS=$(VIEWS) NETLIST=$(VIEWS)/corvus_rce_supply.v SUPPLY=1 $(OPENROAD) scripts/views_check_layout.tcl > $(VIEW_CHECK_LOGS)/layout_supply.log 2>&1 || status=1; \
	for session in $(VIEW_CORNERS:%=%:func) ss_100C_1v60:shift; do \
		corner=$${session%:*}; mode=$${session#*:}; liberty=$(VIEWS)/corvus_rce_$$corner.lib; \
		[ $$mode = func ] || liberty=""; \
		CORNER=$$corner CELL_LIB=$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib NETLIST=$(VIEWS)/corvus_rce.v \
			LIBERTY=$$liberty SPEF=$(VIEWS)/corvus_rce_$$corner.spef SDC=$(VIEWS)/corvus_rce_$$mode.sdc \
			sta -no_init -exit scripts/views_check_timing.tcl > $(VIEW_CHECK_LOGS)/timing_$${corner}_$$mode.log 2>&1 || status=1; \
	done; \
	for mode in $(VIEW_MODES); do \
		test $$(wc -l < $(VIEWS)/corvus_rce_$${mode}_budget.csv 2>/dev/null || echo 0) -gt 1 || { echo "FAIL views: $(VIEWS)/corvus_rce_$${mode}_budget.csv is missing or empty"; status=1; }; \
	done; \
	grep -h -E '^(FAIL|GDS|LEF|OBS|SIDE|NETLIST|LIBERTY|SPEF|worst)|check.*: (passed|[0-9]+ failed)' $(VIEW_CHECK_LOGS)/*.log; \
	if grep -E '(STA-[0-9]+|Warning [0-9]+:).*not found' $(VIEW_CHECK_LOGS)/*.log | head -5 | grep .; then \
		echo "FAIL views: a SPEF or SDC names objects that the netlist lacks"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "views-check: failed, logs in $(VIEW_CHECK_LOGS)"; exit 1; fi; \
	echo "views-check: passed"

# TRUNK TABLE
# The hand-off's trunk table, from the final layout with sign-off's parasitics at every corner. TRUNK_SPEF names
# another set, with CORNER standing for each corner's name. A SPEF from another layout fails the script, since
# a copied build keeps no file dates to compare.
TRUNK_SPEF ?= $(SIGNOFF_SPEF_DIR)/CORNER.spef
TRUNK_TABLE := doc/integration_trunk.rst

trunk-table: final libs
	@spef=""; \
	for corner in $(SCRIPT_CORNERS); do spef="$$spef --spef $$corner=$$(echo '$(TRUNK_SPEF)' | sed "s/CORNER/$$corner/")"; done; \
	python3 scripts/check_clock_tree.py --database $(BUILD)/6_final.odb $$spef --table $(TRUNK_TABLE)
