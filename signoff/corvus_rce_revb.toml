include = ["signoff/corvus_rce.limits.toml", "signoff/corvus_rce.common.toml"]
design = "design.json"
patience = 4

# Revision B: the design laid out anew with the trunk's rule and spare cells. The main layout's synthesis, which
# revision B's equals byte for byte, is the reference for equivalence.
[files]
synth = "build/corvus_rce/1_synth.v"
odb = "build/corvus_rce_revb/6_final.odb"
gds = "build/corvus_rce_revb/6_final.gds"

# The bench's sustained run
[power]
workload = "test=workload"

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
