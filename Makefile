DESIGN_JSON ?= design.json
BUILD := build/corvus_rce
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export BUILD FLOW_HOME PDK_ROOT
export CELL_LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export CELL_LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_LIB := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C.lib
export SRAM_LIB_FAST := $(BUILD)/lib/$(SRAM)_TT_1p8V_25C_fast.lib
export TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
export SRAM_LEF := $(BUILD)/lib/$(SRAM).lef
export CLOCK_PERIOD_NS := 13.02
export QT_QPA_PLATFORM := offscreen
export DESIGN_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

OPENROAD := openroad -no_init -exit
CONSTRAINTS := constraints/func.sdc
LIBRARIES := $(CELL_LIB_SLOW) $(SRAM_LIB) $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# STAGES
# A stage runs again only when the checksum of its inputs (files and settings) differs from the one stored after its
# last good run, so a restored build folder is reused whatever the file dates.
# $(call stage,name,input files,output,command[,build folder for stamps, logs and reports])
# A layout revision (FLOW_REVISION) adds its own scripts to a stage's inputs as STAGE_INPUTS_<stage>.
define stage
	@mkdir -p $(or $(5),$(BUILD))/stamps $(or $(5),$(BUILD))/logs $(or $(5),$(BUILD))/reports
	@sum=$$({ sha256sum $(2) $(STAGE_INPUTS_$(1)); echo "$(CLOCK_PERIOD_NS)"; $(if $(FLOW_REVISION),echo "$(FLOW_REVISION)";) } | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(or $(5),$(BUILD))/stamps/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
		rm -f $(or $(5),$(BUILD))/stamps/$(1); \
		echo "$(1): running, log in $(or $(5),$(BUILD))/logs/$(1).log"; \
		start=$$(date +%s); \
		if ! $(4) > $(or $(5),$(BUILD))/logs/$(1).log 2>&1; then tail -20 $(or $(5),$(BUILD))/logs/$(1).log; echo "$(1): failed"; exit 1; fi; \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		echo $$sum > $(or $(5),$(BUILD))/stamps/$(1); \
	fi
endef

.PHONY: signoff signoff-main ir-sources picture all synth libs floorplan pdn scan global-place scan-stitch place trunk cts global-route route extract eco extract-eco eco2 gate-split final gds ci ci-function ci-early ci-flow ci-check check-floorplan clean

all: place

# The SRAM's Liberty limits its address and mask pins to 0.04 ns, which stops repair at the slow corner; the
# run-time copy drops that limit and the SDC's maximum transition holds those pins instead. A second copy under
# another library name serves the fast corner, since one library cannot be read into two corners. The SRAM's LEF
# states no antenna gate area, so nets into it could break the antenna rule unseen; the run-time copy gives each
# input pin 0.06 um2 and the router's antenna repair protects them.
libs:
	@mkdir -p $(BUILD)/lib
	@sed '/max_transition *: *0\.04 *;/d' $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib > $(SRAM_LIB).new
	@cmp -s $(SRAM_LIB).new $(SRAM_LIB) && rm $(SRAM_LIB).new || mv $(SRAM_LIB).new $(SRAM_LIB)
	@sed 's/^library *(\([A-Za-z0-9_]*\))/library (\1_fast)/' $(SRAM_LIB) > $(SRAM_LIB_FAST).new
	@cmp -s $(SRAM_LIB_FAST).new $(SRAM_LIB_FAST) && rm $(SRAM_LIB_FAST).new || mv $(SRAM_LIB_FAST).new $(SRAM_LIB_FAST)
	@sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $(KIT)/sky130_sram_macros/lef/$(SRAM).lef > $(SRAM_LEF).new
	@cmp -s $(SRAM_LEF).new $(SRAM_LEF) && rm $(SRAM_LEF).new || mv $(SRAM_LEF).new $(SRAM_LEF)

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
	$(call stage,global-place,flow/global_place.tcl flow/layer_rc.tcl flow/band_regions.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/2_scan.odb,$(BUILD)/3_global.odb,$(OPENROAD) flow/global_place.tcl)

scan-stitch: global-place
	$(call stage,scan-stitch,flow/scan_stitch.tcl flow/scan_domains.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/3_global.odb,$(BUILD)/3_stitch.odb,$(OPENROAD) flow/scan_stitch.tcl)

place: scan-stitch
	$(call stage,place,flow/place.tcl flow/layer_rc.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/3_stitch.odb,$(BUILD)/3_place.odb,$(OPENROAD) flow/place.tcl)

trunk: place
	$(call stage,trunk,flow/trunk.tcl flow/layer_rc.tcl flow/clock_rc.tcl flow/clock_taps.tcl flow/setup.tcl $(CONSTRAINTS) $(BUILD)/3_place.odb,$(BUILD)/4_trunk.odb,$(OPENROAD) flow/trunk.tcl)

cts: trunk
	$(call stage,cts,flow/cts.tcl flow/cts_mirror.tcl flow/layer_rc.tcl flow/clock_rc.tcl flow/clock_taps.tcl flow/corners.tcl $(CONSTRAINTS) $(CELL_LIB_FAST) $(SRAM_LIB_FAST) $(BUILD)/4_trunk.odb,$(BUILD)/4_cts.odb,$(OPENROAD) flow/cts.tcl)

global-route: cts
	$(call stage,global-route,flow/global_route.tcl flow/layer_rc.tcl flow/corners.tcl $(CONSTRAINTS) $(BUILD)/4_cts.odb,$(BUILD)/5_global.odb,$(OPENROAD) flow/global_route.tcl)

route: global-route
	$(call stage,route,flow/detail_route.tcl flow/corners.tcl $(BUILD)/5_global.odb,$(BUILD)/5_route.odb,$(OPENROAD) flow/detail_route.tcl)

# Repair with extracted parasitics, then the router again over the nets that changed. A second round repairs, on a
# new extraction, what the first round's own buffers and routes left.
ECO_INPUTS := flow/eco.tcl flow/eco_route.tcl flow/layer_rc.tcl flow/corners.tcl flow/clock_taps.tcl $(CONSTRAINTS)

extract: route
	$(call stage,extract,flow/extract.tcl flow/corners.tcl $(BUILD)/5_route.odb,$(BUILD)/5_route_min.spef,$(OPENROAD) flow/extract.tcl)

eco: extract
	$(call stage,eco,$(ECO_INPUTS) $(BUILD)/5_route.odb $(BUILD)/5_route_max.spef $(BUILD)/5_route_min.spef,$(BUILD)/5_eco.odb,ECO_INPUT=$(BUILD)/5_route.odb ECO_SPEF=$(BUILD)/5_route ECO_OUTPUT=5_eco $(OPENROAD) flow/eco.tcl)

extract-eco: eco
	$(call stage,extract-eco,flow/extract.tcl flow/corners.tcl $(BUILD)/5_eco.odb,$(BUILD)/5_eco_min.spef,EXTRACT_INPUT=$(BUILD)/5_eco.odb EXTRACT_OUTPUT=$(BUILD)/5_eco $(OPENROAD) flow/extract.tcl)

eco2: extract-eco
	$(call stage,eco2,$(ECO_INPUTS) $(BUILD)/5_eco.odb $(BUILD)/5_eco_max.spef $(BUILD)/5_eco_min.spef,$(BUILD)/5_eco2.odb,ECO_INPUT=$(BUILD)/5_eco.odb ECO_SPEF=$(BUILD)/5_eco ECO_OUTPUT=5_eco2 $(OPENROAD) flow/eco.tcl)

# Each local clock gate with a register clock pin over 0.140 ns of slew at tt, in an extraction at the kit's nominal
# rules, gets a copy that takes half of its flops (flow/gate_split.tcl); sign-off holds clock pins to 0.150 ns there.
SPLIT_COMMAND = CHECK_CORNER=tt_025C_1v80 CHECK_MODE=extract CHECK_INPUT=$(BUILD)/5_eco2.odb $(OPENROAD) flow/last_round_check.tcl && \
	SPLIT_INPUT=$(BUILD)/5_eco2.odb SPLIT_SPEF=$(BUILD)/last_round_tt_025C_1v80.spef ECO_OUTPUT=5_split $(OPENROAD) flow/gate_split.tcl

gate-split: eco2
	$(call stage,gate-split,flow/gate_split.tcl flow/last_round_check.tcl flow/eco_route.tcl flow/corners.tcl constraints/func.sdc $(BUILD)/5_eco2.odb,$(BUILD)/5_split.odb,bash -c '$(SPLIT_COMMAND)')

# ECO=off takes the routed database to the final stage as it is, for a run whose ECO stage cannot complete.
ECO ?= on
export FINAL_INPUT := $(if $(filter off,$(ECO)),$(BUILD)/5_route.odb,$(BUILD)/5_split.odb)

final: $(if $(filter off,$(ECO)),route,gate-split)
	$(call stage,final,flow/final.tcl flow/corners.tcl flow/clock_taps.tcl $(CONSTRAINTS) $(FINAL_INPUT),$(BUILD)/6_final.odb,$(OPENROAD) flow/final.tcl)

# KLayout finds the LEFs named in the .lyt relative to the DEF's folder, so they are copied beside it; streamed
# otherwise, the GDS loses its vias with only a warning. Cells and SRAM come from the kit's GDS.
LAYOUT_LEFS := $(BUILD)/lib/$(notdir $(TECH_LEF)) $(BUILD)/lib/$(notdir $(CELL_LEF)) $(SRAM_LEF)
STREAM_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT)/sky130_sram_macros/gds/$(SRAM).gds

gds: final
	@cp $(TECH_LEF) $(CELL_LEF) $(BUILD)/lib/
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD)
	$(call stage,gds,$(BUILD)/6_final.def $(BUILD)/klayout.lyt $(LAYOUT_LEFS) $(STREAM_GDS),$(BUILD)/6_final.gds,klayout -zz -rd design_name=corvus_rce -rd in_def=$(BUILD)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(BUILD)/6_final.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# CHECKS
# CI stops after global placement and stitching. A failing check there, or an STA warning in the logs of the stages
# that read the constraints about a name that matches nothing, fails the run.
ci-flow: ci-check check-floorplan check-gates

# Each SRAM's clock comes through a gate of its own, with its test pin on scan_en.
.PHONY: check-gates
check-gates: synth
	python3 scripts/check_gates.py $(BUILD)/1_synth.v --gates 8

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
CI_STEPS := ci-function model-check line-buffer-cases ci-flow ci-early ci-revb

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

# SIGN-OFF
# The whole run on both levels: every stage to GDS, sign-off in both modes at every corner, then the project's own
# scripts, which read sign-off's extracted parasitics. SIGNOFF_FLAGS=--record renews runs/signoff.csv, which is then
# committed. Any level's failure fails the target.
SIGNOFF_FLAGS ?=

# The main layout is built and signed off while revision B is laid out beside it (its router takes about 6 GB
# against a tile of sign-off's routing check at about 12 GB on the 48 GB machine). Revision B is signed off last,
# so that a failure of its flow stops nothing of the main layout.
signoff:
	@status=0; revision=0; \
	$(MAKE) --no-print-directory revb-synth || status=1; \
	$(MAKE) --no-print-directory -j2 -k signoff-main revb-gds || status=1; \
	main=$$(cat $(SIGNOFF_OUT)/main.status 2>/dev/null || echo 1); \
	$(MAKE) --no-print-directory signoff-revb || revision=1; \
	echo "signoff: main layout $$([ "$$main" = 0 ] && echo passed || echo failed), revision B $$([ $$revision = 0 ] && echo passed || echo failed)"; \
	test $$status -eq 0 && test "$$main" = 0 && test $$revision -eq 0

signoff-main: gds
	@status=0; mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/main.status; \
	$(MAKE) --no-print-directory ir-sources || status=1; \
	signoff run signoff/corvus_rce.toml --out $(SIGNOFF_OUT)/corvus_rce $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	echo $$status > $(SIGNOFF_OUT)/main.status; \
	exit $$status

# The IR check's feed points are typed into the configuration; they must still be the ends of the final straps.
ir-sources:
	@test -f $(BUILD)/6_final.odb || { echo "FAIL ir-sources: $(BUILD)/6_final.odb is missing"; exit 1; }
	@DATABASE=$(BUILD)/6_final.odb $(OPENROAD) scripts/ir_sources.tcl 2>&1 | sed -n '/^sources.VPWR/,$$p' > $(REPORTS)/ir_sources.txt
	@sed -n '/^sources.VPWR/,$$p' signoff/corvus_rce.common.toml | diff -q - $(REPORTS)/ir_sources.txt > /dev/null || \
		{ echo "FAIL ir-sources: power.sources in signoff/corvus_rce.common.toml differ from $(REPORTS)/ir_sources.txt"; exit 1; }
	@echo "ir-sources: passed"

# The README's layout picture, from the final database, without the supply nets.
picture: final
	@DATABASE=$(BUILD)/6_final.odb PICTURE=runs/full_signoff.png $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@echo "picture: runs/full_signoff.png, $$(stat -c %s runs/full_signoff.png) bytes"

include tests/cases/Makefile.inc
include scripts/Makefile.inc
include flow/views.mk
include flow/revision_b.mk

clean:
	rm -rf $(BUILD)
