// ----------------------------------------------------------------------------
// lzd_tb_source.sv: lane input stream master
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lzd_tb_source #(
  parameter int LANE  = 0,
  parameter int DEPTH = 1 << 16
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic [63:0] tdata,
  output logic [7:0]  tkeep,
  output logic [1:0]  tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready,
  input  logic        running,
  input  int          packet_limit,
  input  int          beat_limit,
  input  int          gap_percent,
  input  logic        garble,
  output longint      beats_sent,
  output longint      packets_sent,
  output logic        mid_packet,
  output longint      stall_cycles,
  output longint      longest_stall,
  output longint      first_transfer,
  output longint      first_ready
);

  import lzd_tb_pkg::*;

  // ==========================================================================
  // Beats of the loaded cases
  // ==========================================================================

  // Line format: 63:0 tdata, 71:64 tkeep, 73:72 tuser, 74 tlast, 79 end mark
  logic [79:0] beats [DEPTH];
  int          packet_start [$];
  int          count = 0;

  // ==========================================================================
  // State and statistics
  // ==========================================================================

  int      pointer   = 0;
  int      packet    = 0;
  bit      fresh     = 0;
  longint  stall_run = 0;
  longint  cycle     = 0;

  task automatic load(input string path);
    int index;

    for (index = count; index < DEPTH; index++) begin
      beats[index] = '0;
    end
    $readmemh(path, beats, count);

    index = count;
    packet_start.push_back(index);
    while (index < DEPTH && beats[index][79] !== 1'b1) begin
      if ($isunknown(beats[index])) begin
        fail($sformatf("lane %0d: unreadable line %0d in %s", LANE, index - count + 1, path));
        break;
      end
      if (beats[index][74]) begin
        packet_start.push_back(index + 1);
      end
      index++;
    end
    if (index >= DEPTH) begin
      fail($sformatf("lane %0d: %s has no end mark within %0d beats", LANE, path, DEPTH));
    end
    void'(packet_start.pop_back());
    count = index;
  endtask

  function automatic int packets();
    return packet_start.size();
  endfunction

  function automatic int first_beat(input int number);
    return packet_start[number];
  endfunction

  function automatic int packet_beats(input int number);
    int last;

    last = (number + 1 < packet_start.size()) ? packet_start[number + 1] : count;
    return last - packet_start[number];
  endfunction

  // Start again at a packet boundary, as the DMA engine does after rst_n
  task automatic restart(input int number);
    pointer        = packet_start[number];
    packet         = number;
    mid_packet     = 1'b0;
    fresh          = 1;
    first_transfer = -1;
    first_ready    = -1;
  endtask

  // ==========================================================================
  // Far chunks of a packet
  // ==========================================================================

  // First source byte of every chunk of a match from 41 bytes back or more,
  // in order, up to the event that ends the block (interface sections 3.1
  // and 4.3). Matches are cut into chunks of 8 bytes from their start.
  int far_queue [$];

  function automatic void far_chunks(input int number);
    byte unsigned data [$];
    int           first;
    int           bytes;
    int           at;
    int           position;
    int           token;
    int           literals;
    int           offset;
    int           length;
    int           extra;

    far_queue.delete();
    first = packet_start[number];
    for (int index = first; index < first + packet_beats(number); index++) begin
      bytes = 8;
      if (beats[index][74]) begin
        bytes = 0;
        while (bytes < 8 && beats[index][64 + bytes]) begin
          bytes++;
        end
      end
      for (int b = 0; b < bytes; b++) begin
        data.push_back(beats[index][8 * b +: 8]);
      end
    end
    if (beats[first][73:72] == 2'd3) begin
      return;
    end

    position = 0;
    at       = 0;
    while (at < data.size()) begin
      token    = int'(data[at]);
      literals = token >> 4;
      at++;
      if (literals == 15) begin
        do begin
          if (at >= data.size()) begin
            return;
          end
          extra = int'(data[at]);
          literals += extra;
          at++;
        end while (extra == 255);
      end

      // Rule 2, and the packet's end in or after the literals
      if (position + literals > 8192 || at + literals >= data.size()) begin
        return;
      end
      at       += literals;
      position += literals;

      // Rules 8, 6, 3 and 4
      if (position == 8192 || at + 2 > data.size()) begin
        return;
      end
      offset = int'(data[at]) | (int'(data[at + 1]) << 8);
      at += 2;
      if (offset == 0 || offset > position) begin
        return;
      end

      length = (token & 15) + 4;
      if ((token & 15) == 15) begin
        do begin
          if (at >= data.size()) begin
            return;
          end
          extra = int'(data[at]);
          length += extra;
          at++;
        end while (extra == 255);
      end

      // Rule 5
      if (position + length > 8192) begin
        return;
      end
      if (offset > 40) begin
        for (int chunk = 0; chunk < length; chunk += 8) begin
          far_queue.push_back(position - offset + chunk);
        end
      end
      position += length;
    end
  endfunction

  function automatic bit has_beat(input int index);
    return running && index < count && packet < packet_limit && index < beat_limit;
  endfunction

  function automatic logic [79:0] garbled(input logic [79:0] line, input bit first);
    logic [79:0] result;
    int          bytes;

    result = line;
    if (!result[74]) begin
      result[71:64] = 8'($urandom);
    end else begin
      bytes = 0;
      while (bytes < 8 && result[64 + bytes]) begin
        bytes++;
      end
      for (int b = bytes; b < 8; b++) begin
        result[8 * b +: 8] = 8'($urandom);
      end
    end
    if (!first) begin
      result[73:72] = 2'($urandom);
    end
    return result;
  endfunction

  task automatic present(input int index);
    logic [79:0] line;

    line = beats[index];
    if (garble) begin
      line = garbled(line, !mid_packet);
    end
    tdata  <= line[63:0];
    tkeep  <= line[71:64];
    tuser  <= line[73:72];
    tlast  <= line[74];
    tvalid <= 1'b1;
  endtask

  task automatic idle();
    tvalid <= 1'b0;
    if (garble) begin
      tdata <= {$urandom, $urandom};
      tkeep <= 8'($urandom);
      tuser <= 2'($urandom);
      tlast <= 1'($urandom);
    end
  endtask

  initial begin
    beats_sent     = 0;
    packets_sent   = 0;
    mid_packet     = 1'b0;
    stall_cycles   = 0;
    longest_stall  = 0;
    first_transfer = -1;
    first_ready    = -1;
    tdata  = '0;
    tkeep  = '0;
    tuser  = '0;
    tlast  = 1'b0;
    tvalid = 1'b0;
  end

  // ==========================================================================
  // Stream master
  // ==========================================================================

  // Inputs are sampled at the rising edge and driven with nonblocking
  // assignments, so a transfer is seen here exactly as the tile sees it.
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      tvalid     <= 1'b0;
      mid_packet  = 1'b0;
      stall_run   = 0;
    end else begin
      if (first_ready < 0 && tready === 1'b1) begin
        first_ready = cycle;
      end

      if (tvalid && tready === 1'b1) begin
        beats_sent++;
        if (first_transfer < 0) begin
          first_transfer = cycle;
        end
        if (tlast) begin
          packets_sent++;
          packet++;
          mid_packet = 1'b0;
        end else begin
          mid_packet = 1'b1;
        end
        pointer++;
        stall_run = 0;
        if (has_beat(pointer) && $urandom_range(99) >= gap_percent) begin
          present(pointer);
        end else begin
          idle();
        end
      end else if (tvalid) begin
        stall_cycles++;
        stall_run++;
        if (stall_run > longest_stall) begin
          longest_stall = stall_run;
        end
      end else if (has_beat(pointer) && (fresh || $urandom_range(99) >= gap_percent)) begin
        present(pointer);
      end else begin
        idle();
      end
      fresh = 0;
    end
  end

endmodule
