# ECO 2
# Each SRAM's clock runs only in the cycles that select it. eco/eco2.patch is applied after eco/eco1.patch to a copy
# of the frozen sources under build/corvus_rce_eco2/src, which signoff/corvus_rce_eco2.toml names, and eco/eco2.tcl
# edits ECO 1's final database.

ECO2 := build/corvus_rce_eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_FROZEN := $(ECO1_FROZEN) doc/interface.rst
ECO2_LEFS := $(ECO2)/lib/$(notdir $(TECH_LEF)) $(ECO2)/lib/$(notdir $(CELL_LEF)) $(ECO2)/lib/$(SRAM).lef

.PHONY: eco2-sources eco2-synth eco2-cases eco2-route eco2-extract eco2-final eco2-gds eco2-views signoff-eco2 signoff-scripts-eco2 ci-eco2

# PATCHED SOURCES
# Both patches must apply exactly, in order. The copy's design description must name only files inside the copy,
# and its bench, model and cases must be ECO 1's byte for byte, since the lock compares only the checkout's.
eco2-sources: eco1-sources
	@rm -rf $(ECO2_SOURCES).new
	@mkdir -p $(ECO2_SOURCES).new
	@cp --parents -r $(ECO2_FROZEN) $(ECO2_SOURCES).new/
	@for patch in eco/eco1.patch eco/eco2.patch; do \
		patch -p1 -F0 -N --dry-run -d $(ECO2_SOURCES).new < $$patch > $(ECO2)/patch.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || grep -qE 'offset|fuzz|FAILED|Reversed|malformed|can.t find' $(ECO2)/patch.log; then \
			cat $(ECO2)/patch.log; echo "FAIL eco2-sources: $$patch does not apply exactly"; exit 1; \
		fi; \
		patch -p1 -F0 -N -s -d $(ECO2_SOURCES).new < $$patch || exit 1; \
	done
	@if diff -r -q $(ECO2_SOURCES).new $(ECO2_SOURCES) > /dev/null 2>&1; then rm -rf $(ECO2_SOURCES).new; \
	else rm -rf $(ECO2_SOURCES); mv $(ECO2_SOURCES).new $(ECO2_SOURCES); fi
	@python3 eco/check_copy.py --folder $(ECO2_SOURCES) --same-as $(ECO1_SOURCES) --same tb model tests/cases || \
		{ echo "FAIL eco2-sources: the patched copy in $(ECO2_SOURCES) is not self-contained or not ECO 1's bench"; exit 1; }
	@echo "eco2-sources: eco/eco1.patch and eco/eco2.patch applied to $(ECO2_SOURCES)"

# The patched RTL is synthesized as the frozen RTL is, for the equivalence check, and must hold one gate per SRAM.
eco2-synth: eco2-sources
	@$(MAKE) --no-print-directory synth BUILD=$(ECO2) DESIGN_JSON=$(ECO2_SOURCES)/design.json
	@python3 scripts/check_gates.py $(ECO2)/1_synth.v --gates 8

# The line buffer's own cases for the SRAM clock gate, on the patched RTL with the SRAM's and the cells' models.
ECO2_CASES_WORK := build/eco2_cases

eco2-cases: eco2-sources
	@mkdir -p $(ECO2_CASES_WORK)
	@cd scripts && PDK_ROOT=$(PDK_ROOT) python3 -c 'import sram_model; sram_model.write_sram_model("../$(ECO2_CASES_WORK)")'
	iverilog -g2012 -o $(ECO2_CASES_WORK)/line_buffer.vvp -s rce_line_buffer_tb -DFUNCTIONAL -DUNIT_DELAY=#0 \
		$(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
		$(ECO2_CASES_WORK)/sram_model.v \
		$(ECO2_SOURCES)/rtl/rce_clock_gate.sv $(ECO2_SOURCES)/rtl/rce_sram_512x32.sv \
		$(ECO2_SOURCES)/rtl/rce_line_buffer.sv tb/rce_line_buffer_tb.sv
	vvp -n $(ECO2_CASES_WORK)/line_buffer.vvp | tee $(ECO2_CASES_WORK)/line_buffer.log
	@grep -q '^PASS rce_line_buffer_tb' $(ECO2_CASES_WORK)/line_buffer.log

# LAYOUT
eco2-route: eco1-final
	$(call stage,eco2-route,eco/eco2.tcl eco/fill_sites.tcl flow/corners.tcl flow/layer_rc.tcl $(CONSTRAINTS) $(ECO1)/6_final.odb,$(ECO2)/5_eco2.odb,BUILD=$(ECO2) ECO2_START=$(ECO1)/6_final.odb $(OPENROAD) eco/eco2.tcl,$(ECO2))

eco2-extract: eco2-route
	$(call stage,eco2-extract,flow/extract.tcl flow/corners.tcl $(ECO2)/5_eco2.odb,$(ECO2)/5_eco2_min.spef,BUILD=$(ECO2) EXTRACT_INPUT=$(ECO2)/5_eco2.odb EXTRACT_OUTPUT=$(ECO2)/5_eco2 $(OPENROAD) flow/extract.tcl,$(ECO2))

eco2-final: eco2-extract
	$(call stage,eco2-final,flow/final.tcl flow/corners.tcl flow/clock_taps.tcl $(CONSTRAINTS) $(ECO2)/5_eco2.odb,$(ECO2)/6_final.odb,BUILD=$(ECO2) FINAL_INPUT=$(ECO2)/5_eco2.odb $(OPENROAD) flow/final.tcl,$(ECO2))

eco2-gds: eco2-final eco2-synth
	@cp $(TECH_LEF) $(CELL_LEF) $(ECO2)/lib/
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $(ECO2)/klayout.lyt --lef-files $(ECO2_LEFS) --reference-dir $(ECO2)
	$(call stage,eco2-gds,$(ECO2)/6_final.def $(ECO2)/klayout.lyt $(ECO2_LEFS) $(STREAM_GDS),$(ECO2)/6_final.gds,klayout -zz -rd design_name=corvus_rce -rd in_def=$(ECO2)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(ECO2)/6_final.gds -rd tech_file=$(ECO2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(ECO2))

# VIEWS
eco2-views: eco2-gds
	@$(MAKE) --no-print-directory level-views BUILD=$(ECO2) VIEW_SOURCE= VIEW_GDS=

# SIGN-OFF
# As for ECO 1. The clock script also checks each SRAM gate's enable at its own clock pin, in both modes.
ECO2_SPEF_DIR := $(SIGNOFF_OUT)/corvus_rce_eco2/parasitics

signoff-eco2: eco2-gds
	@status=0; \
	$(MAKE) --no-print-directory ir-sources BUILD=$(ECO2) || status=1; \
	signoff run signoff/corvus_rce_eco2.toml --out $(SIGNOFF_OUT)/corvus_rce_eco2 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-eco2 || status=1; \
	exit $$status

signoff-scripts-eco2: eco2-final
	@database=$(ECO2)/6_final.odb; \
	failed=0; \
	spef=""; \
	for corner in $(SCRIPT_CORNERS); do \
		file=$(ECO2_SPEF_DIR)/$$corner.spef; \
		if [ $$file -nt $$database ]; then spef="$$spef --spef $$corner=$$file"; else spef=""; break; fi; \
	done; \
	[ -n "$$spef" ] || { echo "signoff-scripts-eco2: no sign-off parasitics in $(ECO2_SPEF_DIR) newer than $$database"; failed=1; }; \
	[ -z "$$spef" ] || python3 scripts/check_clock_tree.py --database $$database $$spef --enable-gates '*u_sram_gate*' --enable-gate-count 8 --work build/signoff_scripts_eco2/clock_tree --table $(ECO2)/reports/trunk_table.rst || failed=$$((failed + 1)); \
	[ -z "$$spef" ] || python3 scripts/check_clock_tree.py --database $$database $$spef --sdc constraints/shift.sdc --enable-gates '*u_sram_gate*' --enable-gate-count 8 --work build/signoff_scripts_eco2/clock_tree_shift --table $(ECO2)/reports/trunk_table_shift.rst || failed=$$((failed + 1)); \
	python3 scripts/scan_shift_sim.py --database $$database --chains $(ECO1_BASE)/reports/scan_chains.txt --work build/signoff_scripts_eco2/scan_shift || failed=$$((failed + 1)); \
	python3 scripts/reset_xcheck.py --design $(ECO2_SOURCES)/design.json --work build/signoff_scripts_eco2/reset_xcheck || failed=$$((failed + 1)); \
	mkdir -p $(ECO2_CASES_WORK); \
	$(MAKE) --no-print-directory eco2-cases > $(ECO2_CASES_WORK)/make.log 2>&1 || failed=$$((failed + 1)); \
	tail -1 $(ECO2_CASES_WORK)/make.log; \
	echo "signoff-scripts-eco2: $$failed of 5 scripts failed"; \
	test $$failed -eq 0

# CI
ci-eco2: eco2-sources eco2-cases
	signoff run signoff/corvus_rce_eco2.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco2_function
