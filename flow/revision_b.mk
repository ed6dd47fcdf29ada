# REVISION B
# The design laid out anew on release 1.1's floorplan with the trunk's rule routed and spare cells. The flow's stage
# scripts run in build/corvus_rce_revb with FLOW_REVISION=b, which switches on the revision's own steps; without it
# they build the main layout.

REVB := build/corvus_rce_revb
REVB_MAKE := $(MAKE) --no-print-directory BUILD=$(REVB) FLOW_REVISION=b
REVB_STAGES := floorplan pdn scan global-place scan-stitch place trunk cts global-route route extract eco extract-eco eco2 gate-split final gds

.PHONY: revb-synth $(REVB_STAGES:%=revb-%)

# The revision's synthesis must be the main layout's netlist.
revb-synth: synth
	@$(REVB_MAKE) synth
	@cmp -s $(REVB)/1_synth.v $(BUILD)/1_synth.v || \
		{ echo "FAIL revb-synth: $(REVB)/1_synth.v differs from $(BUILD)/1_synth.v"; exit 1; }
	@echo "revb-synth: the main layout's netlist"

$(REVB_STAGES:%=revb-%): revb-synth
	@$(REVB_MAKE) $(@:revb-%=%)

# The revision's own scripts join the stages' checksums. Detailed routing starts only from a global route with no
# more overflow than REVB_OVERFLOW_LIMIT, in which every trunk net kept its rule. The limit is 0; a run that goes on
# past a global route with overflow names the figure on the command line, and signoff/pending lists it.
REVB_OVERFLOW_LIMIT ?= 0

ifeq ($(FLOW_REVISION),b)
STAGE_INPUTS_place := flow/spare_cells.tcl flow/sram_edges.tcl

route: global-route-check

.PHONY: global-route-check
global-route-check: global-route
	@overflow=$$(awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+%/ {total = $$NF} END {print total}' $(LOGS)/global-route.log); \
	ruled=$$(grep -o 'trunk nets with the rule after global route: .*' $(LOGS)/global-route.log); \
	echo "global-route-check: overflow $$overflow; $$ruled"; \
	[ -n "$$overflow" ] && [ "$$overflow" -le $(REVB_OVERFLOW_LIMIT) ] || { echo "FAIL global-route-check: global route ends with overflow $$overflow (limit $(REVB_OVERFLOW_LIMIT))"; exit 1; }; \
	echo "$$ruled" | awk '{ if ($$(NF-2) != $$NF) exit 1 }' || { echo "FAIL global-route-check: a trunk net lost its rule"; exit 1; }
endif

# LAST ROUND
# After the flow's second ECO round and the gate split, the database is extracted as sign-off extracts it and checked at every corner in
# both modes: setup and hold, slew, capacitance and fanout, clock pin slew at tt, and the port registers' spread. A
# miss stops the flow before the final stage, so that sign-off finds nothing that the flow did not.
LAST_ROUND_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
LAST_ROUND_COMMAND = status=0; for corner in $(LAST_ROUND_CORNERS); do \
		rm -f $(BUILD)/last_round_$$corner.spef; \
		for mode in extract func shift; do \
			CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_INPUT=$(BUILD)/5_split.odb $(OPENROAD) flow/last_round_check.tcl || status=1; \
		done; \
	done; \
	cat $(REPORTS)/last_round_*_func.txt $(REPORTS)/last_round_*_shift.txt > $(REPORTS)/last_round_check.txt; \
	grep -h "^FAIL" $(REPORTS)/last_round_check.txt; \
	test $$status -eq 0

ifeq ($(FLOW_REVISION),b)
final: last-round-check

.PHONY: last-round-check
last-round-check: gate-split
	$(call stage,last-round-check,flow/last_round_check.tcl constraints/func.sdc constraints/shift.sdc $(BUILD)/5_split.odb,$(REPORTS)/last_round_check.txt,bash -c '$(LAST_ROUND_COMMAND)')
endif

# CHECKS OF THE LAYOUT
# The trunk's list after the flow's last ECO round, which adds the trunk stages that it split.
REVB_TRUNK_LIST := $(REVB)/5_eco2_trunk_nets.txt
REVB_SPEF_DIR := $(SIGNOFF_OUT)/corvus_rce_revb/parasitics

.PHONY: revb-checks spare-table signoff-revb signoff-scripts-revb

revb-checks: revb-final
	@status=0; \
	python3 scripts/check_spare_cells.py --def $(REVB)/6_final.def --list $(REVB)/spare_cells.txt --netlist $(REVB)/6_final.v || status=1; \
	python3 scripts/check_trunk_rule.py --def $(REVB)/6_final.def --list $(REVB_TRUNK_LIST) || status=1; \
	test $$status -eq 0

# The trunk check must fail on two faulty copies of the final DEF, one trunk net without the rule and one stage
# driven through a buffer on a net that the list does not hold, and on the final DEF itself with its allowances for
# short nets and delay nets cut to 10 um and 5 um.
.PHONY: revb-trunk-faults
revb-trunk-faults: revb-final
	@python3 scripts/trunk_rule_faults.py --def $(REVB)/6_final.def --list $(REVB_TRUNK_LIST) --out $(REVB)/trunk_faults
	@status=0; \
	for case in rule_removed:nets: split_outside:chain: final:nets:--local=10 final:chain:--delay-wire=5; do \
		copy=$${case%%:*}; part=$$(echo $$case | cut -d: -f2); option=$$(echo $$case | cut -d: -f3 | tr = ' '); \
		def=$(REVB)/trunk_faults/$$copy.def; [ $$copy = final ] && def=$(REVB)/6_final.def; \
		report=$(REVB)/trunk_faults/$$copy$${option:+_$$part}.txt; \
		python3 scripts/check_trunk_rule.py --def $$def --list $(REVB_TRUNK_LIST) $$option > $$report; \
		if [ $$? -ne 0 ] && grep -q "^FAIL $$part:" $$report; then \
			echo "revb-trunk-faults: $$copy.def $$option fails the $$part check"; grep "^FAIL" $$report | head -n 2; \
		else \
			echo "FAIL revb-trunk-faults: the check did not fail its $$part part on $$copy.def $$option"; status=1; \
		fi; \
	done; \
	test $$status -eq 0

# The spare cells' list for the integration notes.
spare-table: revb-final
	python3 scripts/spare_cell_table.py --list $(REVB)/spare_cells.txt --def $(REVB)/6_final.def --out doc/integration_spare_cells.rst

# EARLY CHECK
# Revision B's synthesis is the main layout's, so CI checks its configuration on that netlist.
.PHONY: ci-revb
ci-revb: synth
	signoff run signoff/corvus_rce_revb.toml --early $(BUILD)/1_synth.v --out $(SIGNOFF_OUT)/revb_early

# SIGN-OFF
signoff-revb: revb-gds
	@status=0; \
	$(MAKE) --no-print-directory ir-sources BUILD=$(REVB) || status=1; \
	signoff run signoff/corvus_rce_revb.toml --out $(SIGNOFF_OUT)/corvus_rce_revb $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-revb || status=1; \
	exit $$status

# The clock script also checks each SRAM gate's enable at its own clock pin, in both modes; the trunk check also finds
# every trunk net's wire resistance in sign-off's parasitics.
signoff-scripts-revb: revb-final
	@database=$(REVB)/6_final.odb; \
	failed=0; \
	spef=""; \
	for corner in $(SCRIPT_CORNERS); do \
		file=$(REVB_SPEF_DIR)/$$corner.spef; \
		if [ $$file -nt $$database ]; then spef="$$spef --spef $$corner=$$file"; else spef=""; break; fi; \
	done; \
	[ -n "$$spef" ] || { echo "signoff-scripts-revb: no sign-off parasitics in $(REVB_SPEF_DIR) newer than $$database"; failed=1; }; \
	[ -z "$$spef" ] || python3 scripts/check_clock_tree.py --database $$database $$spef --enable-gates '*u_sram_gate*' --enable-gate-count 8 --work build/signoff_scripts_revb/clock_tree --table $(REVB)/reports/trunk_table.rst || failed=$$((failed + 1)); \
	[ -z "$$spef" ] || python3 scripts/check_clock_tree.py --database $$database $$spef --sdc constraints/shift.sdc --enable-gates '*u_sram_gate*' --enable-gate-count 8 --work build/signoff_scripts_revb/clock_tree_shift --table $(REVB)/reports/trunk_table_shift.rst || failed=$$((failed + 1)); \
	python3 scripts/scan_shift_sim.py --database $$database --chains $(REVB)/reports/scan_chains.txt --work build/signoff_scripts_revb/scan_shift || failed=$$((failed + 1)); \
	python3 scripts/reset_xcheck.py --work build/signoff_scripts_revb/reset_xcheck || failed=$$((failed + 1)); \
	python3 scripts/check_spare_cells.py --def $(REVB)/6_final.def --list $(REVB)/spare_cells.txt --netlist $(REVB)/6_final.v || failed=$$((failed + 1)); \
	python3 scripts/check_trunk_rule.py --def $(REVB)/6_final.def --list $(REVB_TRUNK_LIST) $$(echo $$spef | sed 's/--spef [a-z0-9_]*=/--spef /g') || failed=$$((failed + 1)); \
	echo "signoff-scripts-revb: $$failed of 6 scripts failed"; \
	test $$failed -eq 0

