// ----------------------------------------------------------------------------
// lzd_tile.sv: Bitshuffle-LZ4 block decoder tile
// ----------------------------------------------------------------------------

module lzd_tile (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic [63:0]   in0_tdata,
  input  logic [7:0]    in0_tkeep,
  input  logic [1:0]    in0_tuser,
  input  logic          in0_tlast,
  input  logic          in0_tvalid,
  output logic          in0_tready,
  input  logic [63:0]   in1_tdata,
  input  logic [7:0]    in1_tkeep,
  input  logic [1:0]    in1_tuser,
  input  logic          in1_tlast,
  input  logic          in1_tvalid,
  output logic          in1_tready,
  input  logic [63:0]   in2_tdata,
  input  logic [7:0]    in2_tkeep,
  input  logic [1:0]    in2_tuser,
  input  logic          in2_tlast,
  input  logic          in2_tvalid,
  output logic          in2_tready,
  input  logic [63:0]   in3_tdata,
  input  logic [7:0]    in3_tkeep,
  input  logic [1:0]    in3_tuser,
  input  logic          in3_tlast,
  input  logic          in3_tvalid,
  output logic          in3_tready,
  output logic [255:0]  out_tdata,
  output logic [4:0]    out_tuser,
  output logic          out_tlast,
  output logic          out_tvalid,
  input  logic          out_tready,
  input  logic [45:0]   ring_in_data,
  input  logic          ring_in_valid,
  output logic          ring_in_ready,
  output logic [45:0]   ring_out_data,
  output logic          ring_out_valid,
  input  logic          ring_out_ready,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  logic                    core_reset;
  logic                    ring_reset;

  logic [3:0][1:0]         wr_class;
  logic [3:0]              wr_resv;
  logic [3:0]              wr_resv_half;
  logic [3:0]              wr_valid;
  logic [3:0][4:0]         wr_bank;
  logic [3:0]              wr_slot;
  logic [3:0][4:0]         wr_row;
  logic [3:0][63:0]        wr_data;
  logic [3:0]              slot_done;
  logic [3:0]              slot_done_sel;
  logic [3:0][1:0]         slot_done_size;
  logic [3:0]              slot_done_error;
  logic [3:0]              slot_release;
  logic [3:0]              slot_release_sel;
  logic [3:0]              ev_stall;

  logic [2:0]              rd_phase;
  logic                    rd_valid;
  logic                    rd_half;
  logic [7:0]              rd_row;
  logic [1023:0]           rd_data;
  logic                    blk_start;
  logic [2:0]              blk_slot;
  logic [4:0]              blk_tuser;
  logic                    blk_done;

  logic [15:0][3:0]        pair_owner;
  logic [15:0][1:0]        pair_reserved;
  logic [15:0][1:0]        pair_write_valid;
  logic [15:0][7:0]        pair_write_row;
  logic [15:0][63:0]       pair_write_data;
  logic                    pair_read_valid;
  logic                    pair_read_half;
  logic [7:0]              pair_read_row;
  logic [15:0][63:0]       pair_data;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Partitions register core_reset once inside, and so does every unit of
  // the top, so all core registers leave reset at the same edge
  lzd_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  lzd_reset_sync u_ring_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  lzd_lane u_lane0 (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .in_tdata         (in0_tdata),
    .in_tkeep         (in0_tkeep),
    .in_tuser         (in0_tuser),
    .in_tlast         (in0_tlast),
    .in_tvalid        (in0_tvalid),
    .in_tready        (in0_tready),
    .wr_class         (wr_class[0]),
    .wr_resv          (wr_resv[0]),
    .wr_resv_half     (wr_resv_half[0]),
    .wr_valid         (wr_valid[0]),
    .wr_bank          (wr_bank[0]),
    .wr_slot          (wr_slot[0]),
    .wr_row           (wr_row[0]),
    .wr_data          (wr_data[0]),
    .slot_done        (slot_done[0]),
    .slot_done_sel    (slot_done_sel[0]),
    .slot_done_size   (slot_done_size[0]),
    .slot_done_error  (slot_done_error[0]),
    .slot_release     (slot_release[0]),
    .slot_release_sel (slot_release_sel[0]),
    .ev_stall         (ev_stall[0])
  );

  lzd_lane u_lane1 (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .in_tdata         (in1_tdata),
    .in_tkeep         (in1_tkeep),
    .in_tuser         (in1_tuser),
    .in_tlast         (in1_tlast),
    .in_tvalid        (in1_tvalid),
    .in_tready        (in1_tready),
    .wr_class         (wr_class[1]),
    .wr_resv          (wr_resv[1]),
    .wr_resv_half     (wr_resv_half[1]),
    .wr_valid         (wr_valid[1]),
    .wr_bank          (wr_bank[1]),
    .wr_slot          (wr_slot[1]),
    .wr_row           (wr_row[1]),
    .wr_data          (wr_data[1]),
    .slot_done        (slot_done[1]),
    .slot_done_sel    (slot_done_sel[1]),
    .slot_done_size   (slot_done_size[1]),
    .slot_done_error  (slot_done_error[1]),
    .slot_release     (slot_release[1]),
    .slot_release_sel (slot_release_sel[1]),
    .ev_stall         (ev_stall[1])
  );

  lzd_lane u_lane2 (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .in_tdata         (in2_tdata),
    .in_tkeep         (in2_tkeep),
    .in_tuser         (in2_tuser),
    .in_tlast         (in2_tlast),
    .in_tvalid        (in2_tvalid),
    .in_tready        (in2_tready),
    .wr_class         (wr_class[2]),
    .wr_resv          (wr_resv[2]),
    .wr_resv_half     (wr_resv_half[2]),
    .wr_valid         (wr_valid[2]),
    .wr_bank          (wr_bank[2]),
    .wr_slot          (wr_slot[2]),
    .wr_row           (wr_row[2]),
    .wr_data          (wr_data[2]),
    .slot_done        (slot_done[2]),
    .slot_done_sel    (slot_done_sel[2]),
    .slot_done_size   (slot_done_size[2]),
    .slot_done_error  (slot_done_error[2]),
    .slot_release     (slot_release[2]),
    .slot_release_sel (slot_release_sel[2]),
    .ev_stall         (ev_stall[2])
  );

  lzd_lane u_lane3 (
    .clk              (clk),
    .rst              (core_reset),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .in_tdata         (in3_tdata),
    .in_tkeep         (in3_tkeep),
    .in_tuser         (in3_tuser),
    .in_tlast         (in3_tlast),
    .in_tvalid        (in3_tvalid),
    .in_tready        (in3_tready),
    .wr_class         (wr_class[3]),
    .wr_resv          (wr_resv[3]),
    .wr_resv_half     (wr_resv_half[3]),
    .wr_valid         (wr_valid[3]),
    .wr_bank          (wr_bank[3]),
    .wr_slot          (wr_slot[3]),
    .wr_row           (wr_row[3]),
    .wr_data          (wr_data[3]),
    .slot_done        (slot_done[3]),
    .slot_done_sel    (slot_done_sel[3]),
    .slot_done_size   (slot_done_size[3]),
    .slot_done_error  (slot_done_error[3]),
    .slot_release     (slot_release[3]),
    .slot_release_sel (slot_release_sel[3]),
    .ev_stall         (ev_stall[3])
  );

  // --------------------------------------------------------------------------
  // Transposer
  // --------------------------------------------------------------------------

  lzd_transposer u_transposer (
    .clk        (clk),
    .rst        (core_reset),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .rd_phase   (rd_phase),
    .rd_valid   (rd_valid),
    .rd_half    (rd_half),
    .rd_row     (rd_row),
    .rd_data    (rd_data),
    .blk_start  (blk_start),
    .blk_slot   (blk_slot),
    .blk_tuser  (blk_tuser),
    .blk_done   (blk_done),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready)
  );

  // --------------------------------------------------------------------------
  // Block buffer
  // --------------------------------------------------------------------------

  lzd_phase u_phase (
    .clk            (clk),
    .reset_in       (core_reset),
    .lane_class     (wr_class),
    .lane_resv      (wr_resv),
    .lane_resv_half (wr_resv_half),
    .rd_phase       (rd_phase),
    .pair_owner     (pair_owner),
    .pair_reserved  (pair_reserved)
  );

  lzd_write_net u_write_net (
    .clk              (clk),
    .reset_in         (core_reset),
    .wr_valid         (wr_valid),
    .wr_bank          (wr_bank),
    .wr_slot          (wr_slot),
    .wr_row           (wr_row),
    .wr_data          (wr_data),
    .pair_owner       (pair_owner),
    .pair_reserved    (pair_reserved),
    .pair_write_valid (pair_write_valid),
    .pair_write_row   (pair_write_row),
    .pair_write_data  (pair_write_data)
  );

  lzd_read_net u_read_net (
    .clk             (clk),
    .reset_in        (core_reset),
    .rd_valid        (rd_valid),
    .rd_half         (rd_half),
    .rd_row          (rd_row),
    .rd_data         (rd_data),
    .pair_read_valid (pair_read_valid),
    .pair_read_half  (pair_read_half),
    .pair_read_row   (pair_read_row),
    .pair_data       (pair_data)
  );

  for (genvar pair = 0; pair < 16; pair++) begin : g_pair
    lzd_bank_pair u_pair (
      .clk         (clk),
      .reset_in    (core_reset),
      .scan_en     (scan_en),
      .reserved    (pair_reserved[pair]),
      .write_valid (pair_write_valid[pair]),
      .write_row   (pair_write_row[pair]),
      .write_data  (pair_write_data[pair]),
      .read_valid  (pair_read_valid),
      .read_half   (pair_read_half),
      .read_row    (pair_read_row),
      .pair_data   (pair_data[pair])
    );
  end

  lzd_slot_ctrl u_slot_ctrl (
    .clk              (clk),
    .reset_in         (core_reset),
    .wr_valid         (wr_valid),
    .wr_slot          (wr_slot),
    .slot_done        (slot_done),
    .slot_done_sel    (slot_done_sel),
    .slot_done_size   (slot_done_size),
    .slot_done_error  (slot_done_error),
    .slot_release     (slot_release),
    .slot_release_sel (slot_release_sel),
    .blk_start        (blk_start),
    .blk_slot         (blk_slot),
    .blk_tuser        (blk_tuser),
    .blk_done         (blk_done)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  lzd_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .clk             (clk),
    .core_reset_in   (core_reset),
    .block_event     (slot_done),
    .error_event     (slot_done & slot_done_error),
    .stall_event     (ev_stall),
    .out_block_event (out_tvalid & out_tready & out_tlast)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched after placement
  assign scan_out[15:12] = 4'b0000;

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Simulation checks
  // --------------------------------------------------------------------------

  localparam int BLOCK_WORDS = 1024;

  // A random start leaves at most five random bits in the reset pipeline
  // up to this register, so the checks arm only after five asserted cycles
  // in a row, which only a real reset gives
  logic check_reset;
  int   reset_cycles = 0;
  bit   checking     = 1'b0;

  always_ff @(posedge clk) begin
    check_reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (!check_reset) begin
      reset_cycles <= 0;
    end else if (reset_cycles < 4) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checking <= 1'b1;
    end
  end

  // slot_done of each lane, counted against the words of each slot on wr_*
  // (interface section 8.1). The cycle of a late block end is not visible
  // here, so it is checked exactly once the next block's first word bounds it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_done_check
    int     words      [2] = '{0, 0};
    longint first_word [2] = '{0, 0};
    longint last_word  [2] = '{0, 0};
    bit     yielded    [2] = '{0, 0};
    bit     missed     [2] = '{0, 0};
    longint now            = 0;

    always @(posedge clk) begin
      bit     word  [2];
      bit     done  [2];
      bit     older [2];
      longint newer [2];
      longint due   [2];

      for (int s = 0; s < 2; s++) begin
        word[s] = wr_valid[lane] && (wr_slot[lane] == 1'(s));
        done[s] = slot_done[lane] && (slot_done_sel[lane] == 1'(s));
      end

      // The next block's first word on wr_*, if it has been seen
      for (int s = 0; s < 2; s++) begin
        if (words[1 - s] > 0 && first_word[1 - s] > first_word[s]) begin
          newer[s] = first_word[1 - s];
        end else if (words[1 - s] == 0 && word[1 - s]) begin
          newer[s] = now;
        end else begin
          newer[s] = -1;
        end
        older[s] = (words[1 - s] != BLOCK_WORDS) || (first_word[s] < first_word[1 - s]);
      end

      // Last cycle for each full slot, if one is known yet
      for (int s = 0; s < 2; s++) begin
        if (newer[s] >= 0 && newer[s] <= last_word[s] + 2) begin
          due[s] = last_word[s] + 1;
        end else if (newer[s] >= 0) begin
          due[s] = newer[s] - 1;
        end else begin
          due[s] = -1;
        end
        if (due[s] >= 0 && yielded[s]) begin
          due[s] = due[s] + 1;
        end
      end

      if (checking && !check_reset) begin
        for (int s = 0; s < 2; s++) begin
          if (word[s]) begin
            assert (words[s] < BLOCK_WORDS)
              else $error("lzd_tile: lane %0d writes a word into slot %0d after its %0d words and before slot_done",
                          lane, s, BLOCK_WORDS);
          end
          if (done[s]) begin
            assert (words[s] == BLOCK_WORDS)
              else $error("lzd_tile: lane %0d sends slot_done for slot %0d after %0d of its %0d words",
                          lane, s, words[s], BLOCK_WORDS);
            assert (words[s] != BLOCK_WORDS || missed[s] || due[s] < 0 || now <= due[s])
              else $error("lzd_tile: lane %0d sends slot_done for slot %0d in cycle %0d, want cycle %0d",
                          lane, s, now - last_word[s], due[s] - last_word[s]);
            assert (older[s] || due[1 - s] < 0 || now < due[1 - s])
              else $error("lzd_tile: lane %0d finishes slot %0d before slot %0d, whose block is older",
                          lane, s, 1 - s);
          end else if (words[s] == BLOCK_WORDS && !missed[s] && due[s] >= 0 && now >= due[s]) begin
            if (done[1 - s] && older[1 - s] && !yielded[s] && now == last_word[s] + 1) begin
              yielded[s] = 1'b1;
            end else begin
              missed[s] = 1'b1;
              assert (0)
                else $error("lzd_tile: lane %0d sends no slot_done for slot %0d by cycle %0d after its last word",
                            lane, s, due[s] - last_word[s]);
            end
          end
        end
      end

      // Counts since the last slot_done of each slot
      for (int s = 0; s < 2; s++) begin
        if (check_reset) begin
          words[s]   = 0;
          yielded[s] = 1'b0;
          missed[s]  = 1'b0;
        end else if (done[s]) begin
          words[s]   = 0;
          yielded[s] = 1'b0;
          missed[s]  = 1'b0;
        end else if (word[s]) begin
          if (words[s] == 0) begin
            first_word[s] = now;
          end
          words[s] = words[s] + 1;
          if (words[s] == BLOCK_WORDS) begin
            last_word[s] = now;
          end
        end
      end
      now = now + 1;
    end
  end
`endif

endmodule
