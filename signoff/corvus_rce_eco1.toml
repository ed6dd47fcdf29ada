include = ["signoff/corvus_rce.limits.toml", "signoff/corvus_rce.common.toml"]
design = "build/corvus_rce_eco1/src/design.json"
patience = 4

# ECO 1 on the frozen design's final database. The design description, RTL, bench and cases are the patched copy
# that make eco1-sources writes, and the synthesis of that RTL is the reference for equivalence.
[files]
synth = "build/corvus_rce_eco1/1_synth.v"
odb = "build/corvus_rce_eco1/6_final.odb"
gds = "build/corvus_rce_eco1/6_final.gds"

# The bench's sustained run, from the patched cases
[power]
workload = "+test=workload +cases=build/corvus_rce_eco1/src/tests/cases"

# FROZEN
# placement: every existing cell keeps its place, so the ECO cannot shift timing elsewhere
# clock_tree: the tree's cells, places and sinks stay as built and balanced
# ports, pins, pin_order, outline: the block's abstract at chip level does not change
[frozen]
start = "build/corvus_rce/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "a functional ECO without spare cells: the new cells take sites that held fill or decap, and no other cell may move"

# GOALS OF THE ECO
# Six cells a bar: a nor4b and a nor4 that decode the BAR_STATUS address, an a31o for each of bits 4 and 5, and a
# buffer beside each queued flop. The rerouted nets left 3 gate pins over the antenna ratio, each with a diode.
[[goal]]
figure = "cells_added"
max = 27

[[goal]]
figure = "cells_moved"
max = 0

# The change routes 24 new nets and 34 that existed and changed their pins (8 old read data inputs, 8 queued outputs
# and 18 address nets). To join them the detailed router also moved the wires of 74 nets nearby, three clock leaf
# nets among them, which wire type and dont-touch do not prevent; sign-off counts 130 nets rerouted.
[[goal]]
figure = "nets_rerouted"
max = 130
