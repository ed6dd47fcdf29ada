include = ["signoff/corvus_rce.limits.toml", "signoff/corvus_rce.common.toml"]
design = "build/corvus_rce_eco1/src/design.json"
patience = 4

# ECO 1 on the frozen design's final database. The design description, RTL, bench and cases are the patched copy
# that make eco1-sources writes, and the synthesis of that RTL is the reference for equivalence.
[files]
synth = "build/corvus_rce_eco1/1_synth.v"
odb = "build/corvus_rce_eco1/6_final.odb"
gds = "build/corvus_rce_eco1/6_final.gds"

# FROZEN
# placement: every existing cell keeps its place, so the ECO cannot shift timing elsewhere
# clock_tree: the tree's cells, places and sinks stay as built and balanced
# ports, pins, pin_order, outline: the block's abstract at chip level does not change
# The new cells take the places of fill and decap cells, which are removed.
[frozen]
start = "build/corvus_rce/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "a functional ECO without spare cells: new cells go into sites that held fill or decap, and nothing else may move"

# GOALS OF THE ECO
# Four cells a bar: a nor4b and a nor4 that decode the BAR_STATUS address, and an a31o for each of bits 4 and 5.
# The rerouted nets left 7 gate pins over the antenna ratio, and each got a diode.
[[goal]]
figure = "cells_added"
max = 23

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50
