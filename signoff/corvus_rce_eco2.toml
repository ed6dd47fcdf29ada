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
except = [
    "u_bar0.g_row[0].u_buffer.u_sram_gate.u_cell",
    "u_bar0.g_row[0].u_buffer.u_sram.u_macro",
    "u_bar0.g_row[1].u_buffer.u_sram_gate.u_cell",
    "u_bar0.g_row[1].u_buffer.u_sram.u_macro",
    "u_bar1.g_row[0].u_buffer.u_sram_gate.u_cell",
    "u_bar1.g_row[0].u_buffer.u_sram.u_macro",
    "u_bar1.g_row[1].u_buffer.u_sram_gate.u_cell",
    "u_bar1.g_row[1].u_buffer.u_sram.u_macro",
    "u_bar2.g_row[0].u_buffer.u_sram_gate.u_cell",
    "u_bar2.g_row[0].u_buffer.u_sram.u_macro",
    "u_bar2.g_row[1].u_buffer.u_sram_gate.u_cell",
    "u_bar2.g_row[1].u_buffer.u_sram.u_macro",
    "u_bar3.g_row[0].u_buffer.u_sram_gate.u_cell",
    "u_bar3.g_row[0].u_buffer.u_sram.u_macro",
    "u_bar3.g_row[1].u_buffer.u_sram_gate.u_cell",
    "u_bar3.g_row[1].u_buffer.u_sram.u_macro",
]
reason = "a power ECO without spare cells: each SRAM gets a clock gate of its own in sites that held fill or decap, and no other cell may move; the eight new gates join the tree and take over the eight SRAM clock pins, which are the only exceptions to the kept clock tree"

# GOALS OF THE ECO
# The Liberty gives clk0 27.6 pJ a cycle whatever the SRAM does, 2.12 mW per SRAM clocked on every cycle. Release
# 1.2's 90.81 mW held 14.4 mW of it, the SRAMs clocked on 84% of the workload's cycles; gated to at most 64 of 512
# cycles they save about 12.2 mW, to about 78.6 mW. One SRAM left ungated adds 1.5 mW and fails the goal.
[[goal]]
figure = "power_mw"
max = 79.5

# One gate for each SRAM; sign-off does not count the antenna diodes.
[[goal]]
figure = "cells_added"
max = 8

[[goal]]
figure = "cells_moved"
max = 0

# The change routes 8 new gated clocks and 24 nets that gain or lose a pin (8 taps, 8 selects, 8 scan_en nets).
# To join them the detailed router also moved 18 nets nearby, one more scan_en net and three local-gate clock nets
# in bar 2 among them, which wire type and dont-touch do not prevent; sign-off counts 49 nets rerouted.
[[goal]]
figure = "nets_rerouted"
max = 49
