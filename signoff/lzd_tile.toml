# ============================================================================
# lzd_tile.toml: sign-off configuration of the tile top level
# ============================================================================

include = ["signoff/lzd_tile.limits.toml", "signoff/lzd_tile.bumps.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/synth/lzd_tile/lzd_tile.v"
def   = "build/pnr/lzd_tile/6_final.def"
gds   = "build/pnr/lzd_tile/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/lzd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lzd_tile.shift.sdc"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/lzd_hist_read_pkg.sv", "sim/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lzd_lane"
lef  = "build/pnr/lzd_lane/lzd_lane.lef"
gds  = "build/pnr/lzd_lane/6_final.gds"
lib  = { slow = "build/pnr/lzd_lane/lzd_lane_SS.lib", typical = "build/pnr/lzd_lane/lzd_lane_TT.lib", fast = "build/pnr/lzd_lane/lzd_lane_FF.lib" }

[[macro]]
name = "lzd_transposer"
lef  = "build/pnr/lzd_transposer/lzd_transposer.lef"
gds  = "build/pnr/lzd_transposer/6_final.gds"
lib  = { slow = "build/pnr/lzd_transposer/lzd_transposer_SS.lib", typical = "build/pnr/lzd_transposer/lzd_transposer_TT.lib", fast = "build/pnr/lzd_transposer/lzd_transposer_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains stitched after placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets at the tile ports, each synchronized by three flip-flops in its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.acknowledge", "u_ring_node.request"]
reason = "four-phase request and acknowledge between ring_clk and clk, three flip-flops each way"

[[crossing]]
scheme = "reset"
from   = ["u_ring_reset_sync.reset"]
reason = "the ring reset clears the core half of the ring handshake through three flip-flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.read_hold"]
to     = ["u_ring_node.frame"]
reason = "read data held in the core domain from the acknowledge until the request falls, taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame"]
to     = ["u_ring_node.count_enable", "u_ring_node.err_status", "u_ring_node.g_counter[*].clear",
          "u_ring_node.read_hold"]
reason = "address, kind and write data held in the ring domain while the request is up, used once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.core_reset"]
reason = "the node's core reset register, taken into ring_clk by three flip-flops so that the ring side refuses core-register accesses during a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.refused_hold"]
to     = ["u_ring_node.frame"]
reason = "refusal of a core access held in the core domain from the acknowledge until the request falls, taken with the read data once the synchronized acknowledge is seen"


# The partitions are drawn by their own configurations, whose bench is
# this one, so the tile's draw falls on the top's own logic
[[mutants.keep]]
module = "lzd_lane"
reason = "the lane partition, whose own draw runs this bench on every copy"

[[mutants.keep]]
module = "lzd_transposer"
reason = "the transposer partition, whose own draw runs this bench"

[[rebuilt]]
committed = "views/lzd_tile.lef"
built     = "build/handoff/lzd_tile.lef"

[[rebuilt]]
committed = "views/lzd_tile_*.lib"
built     = "build/handoff/lzd_tile_*.lib"
