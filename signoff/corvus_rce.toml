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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["enc_a", "enc_b"]
to = ["u_encoder.u_pin_sync.stage"]
reason = "encoder pins from the web encoder, two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_image_intake.u_fifo.read_gray", "u_image_intake.u_fifo.write_gray", "u_mark_intake.u_fifo.read_gray", "u_mark_intake.u_fifo.write_gray", "u_mark_intake.u_fifo.read_count[2]", "u_mark_intake.credit_toggle", "u_regfile.acknowledge", "u_ring_port.request"]
reason = "Gray pointers of both FIFOs through three flops (the top bit of the 4-deep read count is its Gray bit, merged by synthesis), the mark credit toggle, the ring request and acknowledge"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_line_n", "rst_cam_n", "rst_img_n", "rst_ring_n"]
to = ["u_reset_line.first", "u_reset_line.second", "u_reset_cam.first", "u_reset_cam.second", "u_reset_img.first", "u_reset_img.second", "u_reset_ring.first", "u_reset_ring.second"]
reason = "each domain's reset port enters its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_reset_cam.second", "u_reset_img.second", "u_reset_line.second", "u_reset_ring.second"]
reason = "a synchronized reset reaches the far side of each crossing only through a two-flop synchronizer in that side's clock, as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_mark_intake.u_fifo.g_entry[*].word", "u_image_intake.u_fifo.g_entry[*].word"]
to = ["u_mark_intake.u_fifo.read_data", "u_image_intake.u_fifo.read_data"]
reason = "FIFO words held in write-side flops, loaded on the read side only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_port.request_address", "u_ring_port.request_wdata", "u_ring_port.request_write"]
reason = "ring request fields held stable while the request is up, captured on the clk_line side after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.acknowledge_rdata"]
to = ["u_ring_port.reply_data"]
reason = "read data held while the acknowledge is up, captured on the clk_ring side after its synchronized acknowledge"
