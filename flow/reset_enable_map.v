// Flops with a synchronous reset and an enable, rewritten as enable flops so
// that clockgate can gate them. With reset over enable (RTL reset-over-enable
// style) the reset joins the enable; with enable over reset it does not.

(* techmap_celltype = "$_SDFFE_PP0P_ $_SDFFE_PP1P_ $_SDFFE_PN0P_ $_SDFFE_PN1P_ $_SDFFE_PP0N_ $_SDFFE_PP1N_ $_SDFFE_PN0N_ $_SDFFE_PN1N_" *)
module reset_over_enable (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
  input C, R, E, D;
  output Q;

  wire reset = RESET_HIGH ? R : ~R;
  wire enable = ENABLE_HIGH ? E : ~E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable | reset), .D(reset ? VALUE : D), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFCE_PP0P_ $_SDFFCE_PP1P_ $_SDFFCE_PN0P_ $_SDFFCE_PN1P_ $_SDFFCE_PP0N_ $_SDFFCE_PP1N_ $_SDFFCE_PN0N_ $_SDFFCE_PN1N_" *)
module enable_over_reset (C, R, E, D, Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";
  input C, R, E, D;
  output Q;

  wire reset = RESET_HIGH ? R : ~R;
  wire enable = ENABLE_HIGH ? E : ~E;

  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(enable), .D(reset ? VALUE : D), .Q(Q));
endmodule
