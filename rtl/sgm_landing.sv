// Read data landing of the engine. Luma beats go to the staging pool, colour and mask beats wait in
// plain FIFOs for the fill, and every freed or popped beat returns one credit.
module sgm_landing
  import sgm_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(LUMA_BEATS)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // beats from the port register
  input  logic                  beat_valid,
  input  logic [1:0]            beat_kind,
  input  logic                  beat_last,
  input  logic                  beat_error,
  input  logic [127:0]          beat_data,

  // luma pool
  output logic                  luma_head_valid,
  output logic [SLOT_BITS-1:0]  luma_head_slot,
  input  logic                  luma_take,
  input  logic                  luma_release,
  input  logic [SLOT_BITS-1:0]  luma_release_slot,
  input  logic [SLOT_BITS-1:0]  luma_read_slot [4],
  input  logic [3:0]            luma_read_byte [4],
  output logic [7:0]            luma_read_data [4],

  // colour FIFO
  output logic                  colour_valid,
  output logic [127:0]          colour_data,
  output logic                  colour_last,
  output logic                  colour_error,
  input  logic                  colour_pop,

  // mask FIFO
  output logic                  mask_valid,
  output logic [127:0]          mask_data,
  output logic                  mask_last,
  output logic                  mask_error,
  input  logic                  mask_pop,

  output logic                  credit_luma,
  output logic                  credit_colour,
  output logic                  credit_mask
);

  logic luma_credit;

  sgm_luma_pool u_luma_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .arrival       (beat_valid && (beat_kind == KIND_LUMA)),
    .arrival_data  (beat_data),
    .head_valid    (luma_head_valid),
    .head_slot     (luma_head_slot),
    .take          (luma_take),
    .release_valid (luma_release),
    .release_slot  (luma_release_slot),
    .read_slot     (luma_read_slot),
    .read_byte     (luma_read_byte),
    .read_data     (luma_read_data),
    .credit        (luma_credit)
  );

  // colour and mask FIFOs
  sgm_landing_fifo #(
    .DEPTH (COLOUR_BEATS)
  ) u_colour (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (beat_valid && (beat_kind == KIND_COLOUR)),
    .push_data   (beat_data),
    .push_last   (beat_last),
    .push_error  (beat_error),
    .head_valid  (colour_valid),
    .head_data   (colour_data),
    .head_last   (colour_last),
    .head_error  (colour_error),
    .pop         (colour_pop)
  );

  sgm_landing_fifo #(
    .DEPTH (MASK_BEATS)
  ) u_mask (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (beat_valid && (beat_kind == KIND_MASK)),
    .push_data   (beat_data),
    .push_last   (beat_last),
    .push_error  (beat_error),
    .head_valid  (mask_valid),
    .head_data   (mask_data),
    .head_last   (mask_last),
    .head_error  (mask_error),
    .pop         (mask_pop)
  );

  assign credit_luma = luma_credit;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_colour <= 1'b0;
      credit_mask <= 1'b0;
    end else begin
      credit_colour <= colour_pop && colour_valid;
      credit_mask <= mask_pop && mask_valid;
    end
  end

endmodule
