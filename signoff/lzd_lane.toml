# ============================================================================
# lzd_lane.toml: sign-off configuration of the lane partition
# ============================================================================

include = "signoff/lzd_lane.limits.toml"
design  = "designs/lzd_lane.json"

[files]
synth = "build/synth/lzd_lane/lzd_lane.v"
def   = "build/pnr/lzd_lane/6_final.def"
gds   = "build/pnr/lzd_lane/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lzd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lzd_lane.shift.sdc"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/lzd_hist_read_pkg.sv", "sim/models/fakeregfile_128x64.sv"]

# The bench runs the whole tile, whose banks need their model too
[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"

# Port budgets, derived in constraints/README.rst
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [-0.01, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["wr_valid", "wr_bank", "wr_slot", "wr_row", "wr_data"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["wr_class", "wr_resv", "wr_resv_half", "slot_*", "ev_stall", "rst"]
modes = ["func"]
input_ns = [0.015, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [-0.01, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["wr_class", "wr_resv", "wr_resv_half", "slot_release", "slot_release_sel", "rst"]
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
