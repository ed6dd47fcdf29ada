include = ["signoff/corvus_rce.limits.toml", "signoff/corvus_rce.common.toml"]
design = "design.json"
patience = 4

# The database that layout checks read; a partial run may name an earlier stage with -D stage=3_place.
[vars]
stage = "6_final"

[files]
synth = "build/corvus_rce/1_synth.v"
odb = "build/corvus_rce/$stage.odb"
gds = "build/corvus_rce/6_final.gds"

# The bench's sustained run
[power]
workload = "test=workload"
