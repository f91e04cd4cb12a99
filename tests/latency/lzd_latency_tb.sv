// ----------------------------------------------------------------------------
// lzd_latency_tb.sv: read latency of every bank at the transposer
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_latency_tb;

  localparam int LANES         = 4;
  localparam int BANKS         = 32;
  localparam int ROWS          = 256;
  localparam int PACKETS       = 3;
  localparam int PACKET_BYTES  = 8226;
  localparam int PACKET_BEATS  = (PACKET_BYTES + 7) / 8;
  localparam int SEARCH_CYCLES = 16;
  localparam int WATCHDOG      = 20_000;

  // ==========================================================================
  // Clocks, resets and settings
  // ==========================================================================

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // The specified figure is counted from the request register to the data
  // register, one cycle more than from the request to rd_data
  int register_latency = 6;
  int gap_percent      = 10;
  int stall_percent    = 20;
  int seed             = 1;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic [63:0]  in_tdata  [LANES];
  logic [7:0]   in_tkeep  [LANES];
  logic [1:0]   in_tuser  [LANES];
  logic         in_tlast  [LANES];
  logic         in_tvalid [LANES];
  logic         in_tready [LANES];

  logic [255:0] out_tdata;
  logic [4:0]   out_tuser;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready = 1'b0;

  logic         ring_in_ready;
  logic [45:0]  ring_out_data;
  logic         ring_out_valid;
  logic [15:0]  scan_out;

  lzd_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in0_tdata      (in_tdata[0]),
    .in0_tkeep      (in_tkeep[0]),
    .in0_tuser      (in_tuser[0]),
    .in0_tlast      (in_tlast[0]),
    .in0_tvalid     (in_tvalid[0]),
    .in0_tready     (in_tready[0]),
    .in1_tdata      (in_tdata[1]),
    .in1_tkeep      (in_tkeep[1]),
    .in1_tuser      (in_tuser[1]),
    .in1_tlast      (in_tlast[1]),
    .in1_tvalid     (in_tvalid[1]),
    .in1_tready     (in_tready[1]),
    .in2_tdata      (in_tdata[2]),
    .in2_tkeep      (in_tkeep[2]),
    .in2_tuser      (in_tuser[2]),
    .in2_tlast      (in_tlast[2]),
    .in2_tvalid     (in_tvalid[2]),
    .in2_tready     (in_tready[2]),
    .in3_tdata      (in_tdata[3]),
    .in3_tkeep      (in_tkeep[3]),
    .in3_tuser      (in_tuser[3]),
    .in3_tlast      (in_tlast[3]),
    .in3_tvalid     (in_tvalid[3]),
    .in3_tready     (in_tready[3]),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .ring_in_data   (46'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Block contents
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $error("%s", message);
    end
  endfunction

  // Every word of every block differs, so a word on rd_data names its read
  function automatic logic [63:0] block_word(input int lane, input int packet, input int address);
    logic [31:0] hash;

    hash = 32'(address) * 32'h9E37_79B1 ^ 32'(lane * 7919 + packet * 104_729) * 32'h85EB_CA6B;
    hash = hash ^ (hash >> 15);
    return {4'hA, 2'(lane), 2'(packet), 8'h5C, 16'(address), hash};
  endfunction

  function automatic logic [1:0] size_code(input int lane, input int packet);
    return 2'((lane + packet) % 3);
  endfunction

  // Literal-only LZ4 block: token 0xF0, 8177 as 32 bytes of 255 and 17,
  // then the 8192 bytes of the block
  function automatic logic [7:0] packet_byte(input int lane, input int packet, input int index);
    logic [63:0] word;

    if (index == 0) begin
      return 8'hF0;
    end
    if (index <= 32) begin
      return 8'hFF;
    end
    if (index == 33) begin
      return 8'd17;
    end
    word = block_word(lane, packet, (index - 34) / 8);
    return word[8 * ((index - 34) % 8) +: 8];
  endfunction

  // Word address of (bank, row) within its slot for one element size
  function automatic int mapped_address(input int bank, input int row, input logic [1:0] code);
    int half;
    int group_row;
    int index;
    int group;
    int plane;
    int offset;

    half      = bank / 16;
    group_row = row % 32;
    index     = ((bank % 16) - group_row % 16 + 16) % 16;
    group     = 2 * group_row + half;
    case (code)
      2'd0: begin
        offset = 2 * group + (index / 2) % 2;
        plane  = 2 * (index / 4) + index % 2;
        return 128 * plane + offset;
      end
      2'd1: begin
        return 64 * index + group;
      end
      default: begin
        offset = group_row;
        plane  = 16 * (half ^ ((offset / 4) % 2)) + index;
        return 32 * plane + offset;
      end
    endcase
  endfunction

  // ==========================================================================
  // Lane sources
  // ==========================================================================

  // Tile outputs are sampled at the falling edge, since in a netlist with
  // no delays they change at the same time step as the rising edge
  logic ready_seen   [LANES];
  logic valid_seen   = 1'b0;

  always @(negedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      ready_seen[n] = in_tready[n];
    end
    valid_seen = out_tvalid;
  end

  for (genvar n = 0; n < LANES; n++) begin : g_source
    int packet = 0;
    int beat   = 0;

    task automatic present();
      logic [63:0] data;
      int          bytes;

      bytes = PACKET_BYTES - 8 * beat;
      for (int i = 0; i < 8; i++) begin
        data[8 * i +: 8] = (i < bytes) ? packet_byte(n, packet, 8 * beat + i) : 8'h00;
      end
      in_tdata[n]  <= data;
      in_tkeep[n]  <= (beat == PACKET_BEATS - 1) ? 8'((1 << bytes) - 1) : 8'hFF;
      in_tuser[n]  <= size_code(n, packet);
      in_tlast[n]  <= (beat == PACKET_BEATS - 1);
      in_tvalid[n] <= 1'b1;
    endtask

    initial begin
      in_tdata[n]  = '0;
      in_tkeep[n]  = '0;
      in_tuser[n]  = '0;
      in_tlast[n]  = 1'b0;
      in_tvalid[n] = 1'b0;
    end

    always @(posedge clk) begin
      if (rst_n) begin
        if (in_tvalid[n] && ready_seen[n] === 1'b1) begin
          if (beat == PACKET_BEATS - 1) begin
            beat = 0;
            packet++;
          end else begin
            beat++;
          end
          in_tvalid[n] <= 1'b0;
        end
        if ((!in_tvalid[n] || ready_seen[n] === 1'b1) && packet < PACKETS
            && $urandom_range(99) >= gap_percent) begin
          present();
        end
      end
    end
  end

  // ==========================================================================
  // Output sink
  // ==========================================================================

  int beats_out = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (valid_seen === 1'b1 && out_tready) begin
        beats_out++;
      end
      out_tready <= ($urandom_range(99) >= stall_percent);
    end
  end

  // ==========================================================================
  // Lane writes
  // ==========================================================================

  logic [63:0] written      [BANKS][ROWS];
  bit          written_mark [BANKS][ROWS];
  int          slots_done   [LANES][2];
  int          writes       = 0;
  longint      cycle        = 0;

  always @(posedge clk) begin
    cycle++;
  end

  task automatic take_write(input int lane, input logic valid, input logic [4:0] bank,
                            input logic slot, input logic [4:0] slot_row, input logic [63:0] data,
                            input logic done, input logic done_sel);
    int packet;
    int row;
    int address;

    if ($isunknown(valid)) begin
      fail($sformatf("lane %0d: wr_valid is unknown in cycle %0d", lane, cycle));
      return;
    end
    if (valid) begin
      if ($isunknown({bank, slot, slot_row})) begin
        fail($sformatf("lane %0d: unknown write address in cycle %0d", lane, cycle));
        return;
      end
      packet  = 2 * slots_done[lane][slot] + slot;
      row     = 32 * (2 * lane + slot) + slot_row;
      address = mapped_address(bank, row, size_code(lane, packet));
      if (data !== block_word(lane, packet, address)) begin
        fail($sformatf("lane %0d: bank %0d row %0d got %h, word %0d of packet %0d is %h",
                       lane, bank, row, data, address, packet, block_word(lane, packet, address)));
      end
      written[bank][row]      = data;
      written_mark[bank][row] = 1;
      writes++;
    end
    if (done === 1'b1) begin
      slots_done[lane][done_sel]++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      take_write(0, dut.u_lane0.wr_valid, dut.u_lane0.wr_bank, dut.u_lane0.wr_slot,
                 dut.u_lane0.wr_row, dut.u_lane0.wr_data, dut.u_lane0.slot_done,
                 dut.u_lane0.slot_done_sel);
      take_write(1, dut.u_lane1.wr_valid, dut.u_lane1.wr_bank, dut.u_lane1.wr_slot,
                 dut.u_lane1.wr_row, dut.u_lane1.wr_data, dut.u_lane1.slot_done,
                 dut.u_lane1.slot_done_sel);
      take_write(2, dut.u_lane2.wr_valid, dut.u_lane2.wr_bank, dut.u_lane2.wr_slot,
                 dut.u_lane2.wr_row, dut.u_lane2.wr_data, dut.u_lane2.slot_done,
                 dut.u_lane2.slot_done_sel);
      take_write(3, dut.u_lane3.wr_valid, dut.u_lane3.wr_bank, dut.u_lane3.wr_slot,
                 dut.u_lane3.wr_row, dut.u_lane3.wr_data, dut.u_lane3.slot_done,
                 dut.u_lane3.slot_done_sel);
    end
  end

  // ==========================================================================
  // Reads at the transposer ports
  // ==========================================================================

  typedef struct {
    longint            cycle;
    int                half;
    int                row;
    logic [15:0]       open;
    logic [15:0][63:0] expected;
  } request_t;

  request_t requests [$];
  int       reads          [BANKS];
  int       missed         [BANKS];
  int       latency_min    [BANKS];
  int       latency_max    [BANKS];
  int       latency_count  [BANKS][SEARCH_CYCLES + 1];

  task automatic take_request(input logic valid, input logic half, input logic [7:0] row);
    request_t request;
    int       bank;

    if ($isunknown(valid)) begin
      fail($sformatf("rd_valid is unknown in cycle %0d", cycle));
      return;
    end
    if (!valid) begin
      return;
    end
    if ($isunknown({half, row})) begin
      fail($sformatf("unknown read address in cycle %0d", cycle));
      return;
    end
    request.cycle = cycle;
    request.half  = half;
    request.row   = row;
    request.open  = '1;
    for (int pair = 0; pair < 16; pair++) begin
      bank = 16 * half + pair;
      if (!written_mark[bank][row]) begin
        fail($sformatf("cycle %0d: read of bank %0d row %0d, which no lane wrote", cycle, bank, row));
      end
      request.expected[pair] = written[bank][row];
      reads[bank]++;
    end
    requests.push_back(request);
  endtask

  // A word counts at the first cycle that it is on rd_data
  task automatic take_data(input logic [1023:0] data);
    int age;
    int bank;

    foreach (requests[i]) begin
      age = int'(cycle - requests[i].cycle);
      for (int pair = 0; pair < 16; pair++) begin
        if (requests[i].open[pair] && data[64 * pair +: 64] === requests[i].expected[pair]) begin
          bank = 16 * requests[i].half + pair;
          requests[i].open[pair] = 1'b0;
          latency_count[bank][age]++;
          if (age < latency_min[bank]) begin
            latency_min[bank] = age;
          end
          if (age > latency_max[bank]) begin
            latency_max[bank] = age;
          end
        end
      end
    end

    while (requests.size() > 0 && cycle - requests[0].cycle >= SEARCH_CYCLES) begin
      for (int pair = 0; pair < 16; pair++) begin
        if (requests[0].open[pair]) begin
          bank = 16 * requests[0].half + pair;
          missed[bank]++;
          fail($sformatf("bank %0d row %0d, read in cycle %0d: word %h not on rd_data within %0d cycles",
                         bank, requests[0].row, requests[0].cycle, requests[0].expected[pair],
                         SEARCH_CYCLES));
        end
      end
      void'(requests.pop_front());
    end
  endtask

  // The data of an earlier request is taken before a request of this cycle
  always @(negedge clk) begin
    if (rst_n) begin
      take_data(dut.u_transposer.rd_data);
      take_request(dut.u_transposer.rd_valid, dut.u_transposer.rd_half, dut.u_transposer.rd_row);
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic report();
    int port_latency;
    int failed_banks;

    port_latency = register_latency - 1;
    failed_banks = 0;
    $display("bank  half  pair  reads  port_cycles  register_cycles");
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reads[bank] == 0 || missed[bank] != 0 || latency_min[bank] != latency_max[bank]) begin
        failed_banks++;
        $display("%4d  %4d  %4d  %5d  %s", bank, bank / 16, bank % 16, reads[bank], "not fixed");
        for (int age = 1; age <= SEARCH_CYCLES; age++) begin
          if (latency_count[bank][age] != 0) begin
            $display("      %0d reads after %0d cycles", latency_count[bank][age], age);
          end
        end
        if (missed[bank] != 0) begin
          $display("      %0d reads never seen", missed[bank]);
        end
      end else begin
        $display("%4d  %4d  %4d  %5d  %11d  %15d", bank, bank / 16, bank % 16, reads[bank],
                 latency_min[bank], latency_min[bank] + 1);
        if (latency_min[bank] != port_latency) begin
          failed_banks++;
        end
      end
    end

    if (failed_banks != 0) begin
      fail($sformatf("%0d of %0d banks do not read in %0d cycles (%0d to rd_data)",
                     failed_banks, BANKS, register_latency, port_latency));
    end
    if (beats_out != LANES * PACKETS * 256) begin
      fail($sformatf("%0d output beats of %0d", beats_out, LANES * PACKETS * 256));
    end
    $display("%0d lane writes, %0d output beats, %0d cycles", writes, beats_out, cycle);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL (%0d errors)", errors);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint progress_cycle = 0;
  int     last_beats     = 0;

  initial begin
    void'($value$plusargs("latency=%d", register_latency));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int bank = 0; bank < BANKS; bank++) begin
      reads[bank]       = 0;
      missed[bank]      = 0;
      latency_min[bank] = SEARCH_CYCLES + 1;
      latency_max[bank] = 0;
      for (int age = 0; age <= SEARCH_CYCLES; age++) begin
        latency_count[bank][age] = 0;
      end
      for (int row = 0; row < ROWS; row++) begin
        written_mark[bank][row] = 0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slots_done[lane][0] = 0;
      slots_done[lane][1] = 0;
    end

    repeat (10) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    rst_n = 1'b1;

    while (beats_out < LANES * PACKETS * 256 && cycle - progress_cycle < WATCHDOG) begin
      @(posedge clk);
      if (beats_out != last_beats) begin
        last_beats     = beats_out;
        progress_cycle = cycle;
      end
    end
    repeat (SEARCH_CYCLES + 2) @(posedge clk);

    report();
    $finish;
  end

endmodule
