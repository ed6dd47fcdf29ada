include = ["signoff/corvus_rce.limits.toml", "signoff/corvus_rce.common.toml"]
design = "build/corvus_rce_eco2/src/design.json"
patience = 4

# Revision B: release 1.3's design laid out anew. The design description, RTL, bench and cases are the doubly
# patched copy that make eco2-sources writes, and ECO 2's synthesis, which revision B's equals byte for byte, is the
# reference for equivalence.
[files]
synth = "build/corvus_rce_eco2/1_synth.v"
odb = "build/corvus_rce_revb/6_final.odb"
gds = "build/corvus_rce_revb/6_final.gds"

# The bench's sustained run, from the copy's cases
[power]
workload = "+test=workload +cases=build/corvus_rce_eco2/src/tests/cases"

# FROZEN
# ports, pins, pin_order, outline: the chip's abstract of the block does not change, so the new layout keeps release
# 1.1's ports, pin places and order and outline; placement, clock tree and routing are new
[frozen]
start = "build/corvus_rce/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# GOAL
# ECO 2's power on the same workload: the new layout must not give back what the SRAM gates saved.
[[goal]]
figure = "power_mw"
max = 79.5
