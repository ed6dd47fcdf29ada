include = "signoff/corvus_rce.limits.toml"
design = "design.json"
patience = 4

# The database that layout checks read; a partial run may name an earlier stage with -D stage=3_place.
[vars]
stage = "6_final"

[files]
synth = "build/corvus_rce/1_synth.v"
odb = "build/corvus_rce/$stage.odb"
gds = "build/corvus_rce/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# SCAN
# The specification budgets the scan ports only in shift. In func they keep the same 40% share of their chain's
# clock, so that every port stays constrained while scan_en holds them out of the data paths.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched by location after global placement"
