include = ["signoff/corvus_rce.limits.toml", "signoff/corvus_rce.common.toml"]
design = "build/corvus_rce_eco2/src/design.json"
patience = 4

# ECO 2 on ECO 1's final database. The design description, RTL, bench and cases are the doubly patched copy that
# make eco2-sources writes, and the synthesis of that RTL is the reference for equivalence.
[files]
synth = "build/corvus_rce_eco2/1_synth.v"
odb = "build/corvus_rce_eco2/6_final.odb"
gds = "build/corvus_rce_eco2/6_final.gds"

# The bench's sustained run, from the copy's cases, which equal ECO 1's
[power]
workload = "+test=workload +cases=build/corvus_rce_eco2/src/tests/cases"

# FROZEN
# placement: every existing cell keeps its place, so the ECO cannot shift timing elsewhere
# clock_tree: the tree's cells, places and sinks stay as built and balanced, but for the exceptions below
# ports, pins, pin_order, outline: the block's abstract at chip level does not change
[frozen]
start = "build/corvus_rce_eco1/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = []
reason = "a power ECO without spare cells: each SRAM gets a clock gate of its own in sites that held fill or decap, and no other cell may move; the eight new gates join the tree and take over the eight SRAM clock pins, which are the only exceptions to the kept clock tree"

# GOALS OF THE ECO
[[goal]]
figure = "power_mw"
max = 79.5

[[goal]]
figure = "cells_moved"
max = 0
