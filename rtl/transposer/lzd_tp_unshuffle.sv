// ----------------------------------------------------------------------------
// lzd_tp_unshuffle.sv: bit transposes for 8-, 16- and 32-bit elements
// ----------------------------------------------------------------------------

module lzd_tp_unshuffle (
  input  logic          size1,
  input  logic          size4,
  input  logic [1023:0] words,
  output logic [1023:0] bus_even,
  output logic [1023:0] bus_odd
);

  logic [1023:0] transpose8;
  logic [1023:0] transpose16;
  logic [1023:0] transpose32_first;
  logic [1023:0] transpose32_second;
  logic [1023:0] plain;

  // 8-bit elements
  // Words 4(p div 2) + (p mod 2) and that plus 2 hold plane p at the two offsets.
  for (genvar offset = 0; offset < 2; offset++) begin : g_offset8
    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit8
      for (genvar plane = 0; plane < 8; plane++) begin : g_plane8
        localparam int WORD = 4 * (plane / 2) + (plane % 2) + 2 * offset;

        assign transpose8[8 * (64 * offset + bit_index) + plane] = words[64 * WORD + bit_index];
      end
    end
  end

  // 16-bit elements
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit16
    for (genvar plane = 0; plane < 16; plane++) begin : g_plane16
      assign transpose16[16 * bit_index + plane] = words[64 * plane + bit_index];
    end
  end

  // 32-bit elements
  // A group holds one 16-bit half of 64 elements. The first four beats take
  // elements 0 to 31 and the last four 32 to 63, and both halves of every
  // element carry the same bits, so the FIFO picks the half by write enable.
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat32
    for (genvar element = 0; element < 8; element++) begin : g_element32
      for (genvar half = 0; half < 2; half++) begin : g_half32
        for (genvar plane = 0; plane < 16; plane++) begin : g_plane32
          localparam int TARGET = 256 * beat + 32 * element + 16 * half + plane;
          localparam int SOURCE = 64 * plane + 8 * beat + element;

          assign transpose32_first[TARGET]  = words[SOURCE];
          assign transpose32_second[TARGET] = words[SOURCE + 32];
        end
      end
    end
  end

  // Size select
  assign plain    = size1 ? transpose8 : transpose16;
  assign bus_even = size4 ? transpose32_first : plain;
  assign bus_odd  = size4 ? transpose32_second : plain;

endmodule
