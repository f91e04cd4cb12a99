// ----------------------------------------------------------------------------
// lzd_hist_read_pkg.sv: history macro reads seen in simulation
// ----------------------------------------------------------------------------

`define LZD_HIST_READ_PKG

package lzd_hist_read_pkg;

  localparam int LANES  = 4;
  localparam int MACROS = 8;

  // ==========================================================================
  // Macros and reads
  // ==========================================================================

  logic [LANES*MACROS-1:0] enrolled = '0;
  int                      strays   = 0;
  string                   stray    = "";

  // Reads since the last collect, by lane
  logic [MACROS-1:0] enabled [LANES] = '{default: '0};
  logic [6:0]        rows    [LANES][MACROS];
  int                repeats = 0;

  // ==========================================================================
  // Instance path
  // ==========================================================================

  // The digits after NAME in the path, which a netlist may escape as
  // g_macro\[3\] or carry in an escaped name
  function automatic int index_after(input string path, input string name);
    int at;
    int value;

    at = -1;
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        at = i + name.len();
        break;
      end
    end
    if (at < 0) begin
      return -1;
    end
    while (at < path.len() && (path[at] == "[" || path[at] == "\\")) begin
      at++;
    end
    if (at >= path.len() || path[at] < "0" || path[at] > "9") begin
      return -1;
    end
    value = 0;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = 10 * value + int'(path[at] - "0");
      at++;
    end
    return value;
  endfunction

  // ==========================================================================
  // Calls from the model
  // ==========================================================================

  function automatic void enrol(input int lane, input int macro, input string path);
    if (lane < 0 || lane >= LANES || macro < 0 || macro >= MACROS) begin
      strays++;
      stray = path;
    end else begin
      enrolled[MACROS * lane + macro] = 1'b1;
    end
  endfunction

  function automatic void note(input int lane, input int macro, input logic [6:0] row);
    if (lane < 0 || lane >= LANES || macro < 0 || macro >= MACROS) begin
      return;
    end
    if (enabled[lane][macro]) begin
      repeats++;
    end
    enabled[lane][macro] = 1'b1;
    rows[lane][macro]    = row;
  endfunction

  // ==========================================================================
  // Calls from the testbench
  // ==========================================================================

  function automatic void collect(input int lane, output logic [MACROS-1:0] mask,
                                  output logic [6:0] row [MACROS]);
    mask          = enabled[lane];
    row           = rows[lane];
    enabled[lane] = '0;
  endfunction

endpackage
