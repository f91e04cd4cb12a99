# ============================================================================
# lzd_transposer.toml: sign-off configuration of the transposer partition
# ============================================================================

include = "signoff/lzd_transposer.limits.toml"
design  = "designs/lzd_transposer.json"

[files]
synth = "build/synth/lzd_transposer/lzd_transposer.v"
def   = "build/pnr/lzd_transposer/6_final.def"
gds   = "build/pnr/lzd_transposer/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lzd_transposer.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lzd_transposer.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/lzd_hist_read_pkg.sv", "sim/models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"

# Port budgets, derived in constraints/README.rst
[[timing.port]]
name = ["out_tready"]
modes = ["func"]
input_ns = [-0.01, 0.58]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [-0.01, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["rd_valid", "rd_half", "rd_row"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["rd_data"]
modes = ["func"]
input_ns = [0.015, 0.25]

[[timing.port]]
name = ["rd_phase", "blk_*", "rst"]
modes = ["func"]
input_ns = [0.015, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.01, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["rd_data", "rd_phase", "blk_start", "blk_slot", "blk_tuser", "rst"]
modes = ["shift"]
input_ns = [0.015, 3.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.01, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
