module sgm_engine
  import sgm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // tile commands and read data, routed by RID
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [127:0] in_data,

  // landing space returned, one beat a pulse
  output logic         credit_luma,
  output logic         credit_colour,
  output logic         credit_mask,

  // result beats, four RGBA pixels each
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_strb,
  output logic         out_eye,
  output logic [10:0]  out_row,
  output logic [10:0]  out_col,
  output logic         out_last,

  output logic         tile_ready,
  output logic         busy,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
