# REVISION B
# Release 1.3's design, ECO 2's synthesis exactly, laid out anew on release 1.1's floorplan. The flow's stage
# scripts run in build/corvus_rce_revb with FLOW_REVISION=b, which switches on the revision's own steps; without it
# they build releases 1.1 to 1.3 as before.

REVB := build/corvus_rce_revb
REVB_MAKE := $(MAKE) --no-print-directory BUILD=$(REVB) DESIGN_JSON=$(ECO2_SOURCES)/design.json FLOW_REVISION=b
REVB_STAGES := floorplan pdn scan global-place scan-stitch place trunk cts global-route route extract eco extract-eco eco2 final gds

.PHONY: revb-synth $(REVB_STAGES:%=revb-%)

# The copy of the doubly patched sources is synthesized by the frozen script, and must give ECO 2's netlist.
revb-synth: eco2-synth
	@$(REVB_MAKE) synth
	@cmp -s $(REVB)/1_synth.v $(ECO2)/1_synth.v || \
		{ echo "FAIL revb-synth: $(REVB)/1_synth.v differs from $(ECO2)/1_synth.v"; exit 1; }
	@echo "revb-synth: ECO 2's netlist"

$(REVB_STAGES:%=revb-%): revb-synth
	@$(REVB_MAKE) $(@:revb-%=%)
