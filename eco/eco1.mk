# ECO 1
# BAR_STATUS [5:4] show each row's queued line. The frozen sources stay as they are: eco/eco1.patch is applied to a
# copy of them under build/corvus_rce_eco1/src, which the sign-off configuration signoff/corvus_rce_eco1.toml
# names, and eco/eco1.tcl edits the final database of the frozen flow.

ECO1 := build/corvus_rce_eco1
ECO1_BASE := build/corvus_rce
ECO1_SOURCES := $(ECO1)/src
ECO1_FROZEN := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*)
ECO1_LEFS := $(ECO1)/lib/$(notdir $(TECH_LEF)) $(ECO1)/lib/$(notdir $(CELL_LEF)) $(ECO1)/lib/$(SRAM).lef

.PHONY: eco1-sources eco1-synth eco1-route eco1-extract eco1-final eco1-gds eco1-views signoff-eco1 signoff-scripts-eco1 ci-eco1

# PATCHED SOURCES
# The patch must apply exactly: a hunk that needs an offset or fuzz means that the frozen sources are not the ones
# it was written against, and the target fails without writing the copy.
eco1-sources:
	@rm -rf $(ECO1_SOURCES).new
	@mkdir -p $(ECO1_SOURCES).new
	@cp --parents -r $(ECO1_FROZEN) $(ECO1_SOURCES).new/
	@patch -p1 -F0 -N --dry-run -d $(ECO1_SOURCES).new < eco/eco1.patch > $(ECO1)/patch.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || grep -qE 'offset|fuzz|FAILED|Reversed|malformed|can.t find' $(ECO1)/patch.log; then \
		cat $(ECO1)/patch.log; echo "FAIL eco1-sources: eco/eco1.patch does not apply exactly to the frozen sources"; exit 1; \
	fi
	@patch -p1 -F0 -N -s -d $(ECO1_SOURCES).new < eco/eco1.patch
	@if diff -r -q $(ECO1_SOURCES).new $(ECO1_SOURCES) > /dev/null 2>&1; then rm -rf $(ECO1_SOURCES).new; \
	else rm -rf $(ECO1_SOURCES); mv $(ECO1_SOURCES).new $(ECO1_SOURCES); fi
	@echo "eco1-sources: eco/eco1.patch applied to $(ECO1_SOURCES)"

# The patched RTL is synthesized as the frozen RTL is, for the equivalence check.
eco1-synth: eco1-sources
	@$(MAKE) --no-print-directory synth BUILD=$(ECO1) DESIGN_JSON=$(ECO1_SOURCES)/design.json

# LAYOUT
eco1-route: final
	$(call stage,eco1-route,eco/eco1.tcl flow/corners.tcl flow/layer_rc.tcl $(ECO1_BASE)/6_final.odb,$(ECO1)/5_eco1.odb,BUILD=$(ECO1) ECO1_START=$(ECO1_BASE)/6_final.odb $(OPENROAD) eco/eco1.tcl,$(ECO1))

eco1-extract: eco1-route
	$(call stage,eco1-extract,flow/extract.tcl flow/corners.tcl $(ECO1)/5_eco1.odb,$(ECO1)/5_eco1_min.spef,BUILD=$(ECO1) EXTRACT_INPUT=$(ECO1)/5_eco1.odb EXTRACT_OUTPUT=$(ECO1)/5_eco1 $(OPENROAD) flow/extract.tcl,$(ECO1))

eco1-final: eco1-extract
	$(call stage,eco1-final,flow/final.tcl flow/corners.tcl flow/clock_taps.tcl $(CONSTRAINTS) $(ECO1)/5_eco1.odb,$(ECO1)/6_final.odb,BUILD=$(ECO1) FINAL_INPUT=$(ECO1)/5_eco1.odb $(OPENROAD) flow/final.tcl,$(ECO1))

eco1-gds: eco1-final eco1-synth
	@cp $(TECH_LEF) $(CELL_LEF) $(ECO1)/lib/
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $(ECO1)/klayout.lyt --lef-files $(ECO1_LEFS) --reference-dir $(ECO1)
	$(call stage,eco1-gds,$(ECO1)/6_final.def $(ECO1)/klayout.lyt $(ECO1_LEFS) $(STREAM_GDS),$(ECO1)/6_final.gds,klayout -zz -rd design_name=corvus_rce -rd in_def=$(ECO1)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(ECO1)/6_final.gds -rd tech_file=$(ECO1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(ECO1))

# VIEWS
# The ECO's hand-off views are written into build/corvus_rce_eco1/views by the same rules as the frozen design's.
eco1-views: eco1-gds
	@$(MAKE) --no-print-directory level-views BUILD=$(ECO1) VIEW_SOURCE= VIEW_GDS=

# SIGN-OFF
# The project's scripts read the ECO's database with its sign-off parasitics; the scan chains are the frozen design's,
# since the ECO adds no flop, and the reset check simulates the patched RTL.
ECO1_SPEF_DIR := $(SIGNOFF_OUT)/corvus_rce_eco1/parasitics

signoff-eco1: eco1-gds
	@status=0; \
	$(MAKE) --no-print-directory ir-sources BUILD=$(ECO1) || status=1; \
	signoff run signoff/corvus_rce_eco1.toml --out $(SIGNOFF_OUT)/corvus_rce_eco1 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-eco1 || status=1; \
	exit $$status

signoff-scripts-eco1: eco1-final
	@database=$(ECO1)/6_final.odb; \
	failed=0; \
	spef=""; \
	for corner in $(SCRIPT_CORNERS); do \
		file=$(ECO1_SPEF_DIR)/$$corner.spef; \
		if [ $$file -nt $$database ]; then spef="$$spef --spef $$corner=$$file"; else spef=""; break; fi; \
	done; \
	[ -n "$$spef" ] || { echo "signoff-scripts-eco1: no sign-off parasitics in $(ECO1_SPEF_DIR) newer than $$database"; failed=1; }; \
	[ -z "$$spef" ] || python3 scripts/check_clock_tree.py --database $$database $$spef --work build/signoff_scripts_eco1/clock_tree --table $(ECO1)/reports/trunk_table.rst || failed=$$((failed + 1)); \
	python3 scripts/scan_shift_sim.py --database $$database --chains $(ECO1_BASE)/reports/scan_chains.txt --work build/signoff_scripts_eco1/scan_shift || failed=$$((failed + 1)); \
	python3 scripts/reset_xcheck.py --design $(ECO1_SOURCES)/design.json --work build/signoff_scripts_eco1/reset_xcheck || failed=$$((failed + 1)); \
	echo "signoff-scripts-eco1: $$failed of 3 scripts failed"; \
	test $$failed -eq 0

# CI
ci-eco1: eco1-sources
	signoff run signoff/corvus_rce_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_function
