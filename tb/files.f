// ----------------------------------------------------------------------------
// files.f: file list of the tile testbench
// ----------------------------------------------------------------------------

rtl/common/lzd_bank_ram.sv
rtl/common/lzd_clock_gate.sv
rtl/common/lzd_hist_ram.sv
rtl/common/lzd_sync.sv
rtl/lane/lzd_lane.sv
rtl/lane/lzd_lane_copy.sv
rtl/lane/lzd_lane_err.sv
rtl/lane/lzd_lane_history.sv
rtl/lane/lzd_lane_infifo.sv
rtl/lane/lzd_lane_parser.sv
rtl/lane/lzd_lane_wport.sv
rtl/top/lzd_bank_pair.sv
rtl/top/lzd_phase.sv
rtl/top/lzd_read_net.sv
rtl/top/lzd_reset_sync.sv
rtl/top/lzd_ring_node.sv
rtl/top/lzd_slot_ctrl.sv
rtl/top/lzd_tile.sv
rtl/top/lzd_write_net.sv
rtl/transposer/lzd_tp_out.sv
rtl/transposer/lzd_tp_rotate.sv
rtl/transposer/lzd_tp_sched.sv
rtl/transposer/lzd_tp_unshuffle.sv
rtl/transposer/lzd_transposer.sv
sim/models/ICGx1_ASAP7_75t_R.sv
sim/models/fakeram_256x64.sv
sim/models/lzd_hist_read_pkg.sv
sim/models/fakeregfile_128x64.sv
tb/lzd_tb_pkg.sv
tb/lzd_tb_source.sv
tb/lzd_tb_sink.sv
tb/lzd_tb_ring.sv
tb/lzd_tb_reset_watch.sv
tb/lzd_tile_tb.sv
