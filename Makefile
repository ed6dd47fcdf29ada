DESIGN_JSON ?= design.json
BUILD := build/corvus_rce
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export BUILD FLOW_HOME
export CELL_LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib
export TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export SRAM_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
export CLOCK_PERIOD_NS := 13.02
export QT_QPA_PLATFORM := offscreen
export DESIGN_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

OPENROAD := openroad -no_init -exit
CONSTRAINTS := constraints/func.sdc
LIBRARIES := $(CELL_LIB_SLOW) $(SRAM_LIB) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# STAGES
# A stage runs again only when the checksum of its inputs (files and settings) differs from the one stored after its
# last good run, so a restored build folder is reused whatever the file dates.
# $(call stage,name,input files,output,command)
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@sum=$$({ sha256sum $(2); echo "$(CLOCK_PERIOD_NS)"; } | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
		rm -f $(STAMPS)/$(1); \
		echo "$(1): running, log in $(LOGS)/$(1).log"; \
		start=$$(date +%s); \
		if ! $(4) > $(LOGS)/$(1).log 2>&1; then tail -20 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$sum > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth libs floorplan pdn scan global-place scan-stitch place ci ci-function ci-early ci-flow ci-check check-floorplan clean

all: place

# The SRAM's Liberty limits its address and mask pins to 0.04 ns, which stops repair at the slow corner; the
# run-time copy drops that limit and the SDC's maximum transition holds those pins instead.
libs:
	@mkdir -p $(BUILD)/lib
	@sed '/max_transition *: *0\.04 *;/d' $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib > $(SRAM_LIB).new
	@cmp -s $(SRAM_LIB).new $(SRAM_LIB) && rm $(SRAM_LIB).new || mv $(SRAM_LIB).new $(SRAM_LIB)

synth: libs
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	$(call stage,synth,flow/synth.tcl $(DESIGN_JSON) $(DESIGN_FILES) $(CELL_LIB_SLOW) $(SRAM_LIB),$(BUILD)/1_synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,flow/floorplan.tcl flow/setup.tcl $(BUILD)/1_synth.v $(LIBRARIES),$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,flow/pdn.tcl flow/setup.tcl $(BUILD)/2_floorplan.odb,$(BUILD)/2_pdn.odb,$(OPENROAD) flow/pdn.tcl)

scan: pdn
	$(call stage,scan,flow/scan_swap.tcl flow/scan_domains.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/2_pdn.odb $(BUILD)/sync_instances.txt,$(BUILD)/2_scan.odb,$(OPENROAD) flow/scan_swap.tcl)

global-place: scan
	$(call stage,global-place,flow/global_place.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/2_scan.odb,$(BUILD)/3_global.odb,$(OPENROAD) flow/global_place.tcl)

scan-stitch: global-place
	$(call stage,scan-stitch,flow/scan_stitch.tcl flow/scan_domains.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/3_global.odb,$(BUILD)/3_stitch.odb,$(OPENROAD) flow/scan_stitch.tcl)

place: scan-stitch
	$(call stage,place,flow/place.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/3_stitch.odb,$(BUILD)/3_place.odb,$(OPENROAD) flow/place.tcl)

# CHECKS
# CI stops after global placement and stitching. A failing check there, or an STA warning in the logs of the stages
# that read the constraints about a name that matches nothing, fails the run.
ci-flow: ci-check check-floorplan

ci-check: scan-stitch
	@status=0; for mode in func shift; do \
		SDC=constraints/$$mode.sdc $(OPENROAD) flow/ci_check.tcl > $(LOGS)/ci_check_$$mode.log 2>&1 || status=1; \
		grep -E '^(CHECK|FAIL|    )' $(LOGS)/ci_check_$$mode.log; \
	done; \
	if grep -E 'STA-[0-9]+.*not found' $(LOGS)/scan.log $(LOGS)/global-place.log $(LOGS)/scan-stitch.log $(LOGS)/ci_check_*.log; then \
		echo "FAIL constraints name objects that do not exist"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "ci-check: failed"; exit 1; fi; \
	echo "ci-check: passed"

# The floorplan check reads text reports of the floorplan and of the placed, stitched database.
check-floorplan: scan-stitch
	@DATABASE=$(BUILD)/2_floorplan.odb REPORT=$(REPORTS)/floorplan_check.txt $(OPENROAD) flow/floorplan_report.tcl > $(LOGS)/floorplan_report.log 2>&1 || { tail -5 $(LOGS)/floorplan_report.log; exit 1; }
	@DATABASE=$(BUILD)/3_stitch.odb REPORT=$(REPORTS)/placed_check.txt $(OPENROAD) flow/floorplan_report.tcl > $(LOGS)/placed_report.log 2>&1 || { tail -5 $(LOGS)/placed_report.log; exit 1; }
	python3 scripts/check_floorplan.py --floorplan $(REPORTS)/floorplan_check.txt --placed $(REPORTS)/placed_check.txt

# CI
# Each step runs even when an earlier one failed, and the last line counts them.
SIGNOFF_OUT := build/signoff
CI_STEPS := ci-function model-check ci-flow ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run signoff/corvus_rce.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

ci-early: scan-stitch
	signoff run signoff/corvus_rce.toml --early $(BUILD)/3_stitch.odb --out $(SIGNOFF_OUT)/early

include tests/cases/Makefile.inc
include scripts/Makefile.inc

clean:
	rm -rf $(BUILD)
