// Read data landing of the engine. Luma beats go to the staging pool, and colour beats wait in an
// 8-beat skid until the fill writes them into the colour memory. The colour credit keeps the beats on
// their way within both the skid and the memory's free words. Mask beats pass straight to the fill's
// mask rows, and a credit goes back for each row that frees there.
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
  input  logic [3:0]            luma_read_byte [2],
  output logic [7:0]            luma_read_data [4],

  // colour skid
  output logic                  colour_valid,
  output logic [127:0]          colour_data,
  output logic                  colour_last,
  output logic                  colour_error,
  input  logic                  colour_pop,
  output logic                  colour_urgent,
  input  logic [6:0]            colour_held,

  // mask beats to the fill's mask rows
  output logic                  mask_valid,
  output logic [127:0]          mask_data,
  output logic                  mask_last,
  output logic                  mask_error,
  input  logic                  mask_released,
  input  logic                  mask_dropped,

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

  // colour skid
  localparam int SKID_BITS = $clog2(COLOUR_BEATS + 1);
  localparam int COLOUR_MEMORY_BEATS = 64;

  logic                 colour_arrival;
  logic [SKID_BITS-1:0] skid_count;

  assign colour_arrival = beat_valid && (beat_kind == KIND_COLOUR);

  sgm_landing_fifo #(
    .DEPTH (COLOUR_BEATS)
  ) u_colour (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (colour_arrival),
    .push_data   (beat_data),
    .push_last   (beat_last),
    .push_error  (beat_error),
    .head_valid  (colour_valid),
    .head_data   (colour_data),
    .head_last   (colour_last),
    .head_error  (colour_error),
    .pop         (colour_pop),
    .count       (skid_count)
  );

  assign colour_urgent = skid_count > SKID_BITS'(COLOUR_BEATS / 2);

  // mask beats
  assign mask_valid = beat_valid && (beat_kind == KIND_MASK);
  assign mask_data = beat_data;
  assign mask_last = beat_last;
  assign mask_error = beat_error;

  // colour credit
  // Each pulse lets the top send one more beat, so a pulse goes out only while one more beat on
  // its way still fits both the skid and the colour memory beside the rows that it holds.
  logic [SKID_BITS-1:0] colour_outstanding;
  logic [7:0]           colour_reserved;
  logic                 colour_grant;

  assign colour_reserved = 8'(colour_outstanding) + 8'(skid_count);
  assign colour_grant = (colour_reserved < 8'(COLOUR_BEATS))
                     && ((colour_reserved + 8'(colour_held)) < 8'(COLOUR_MEMORY_BEATS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      colour_outstanding <= SKID_BITS'(COLOUR_BEATS);
    end else if (colour_grant != colour_arrival) begin
      if (colour_grant)
        colour_outstanding <= colour_outstanding + 1'b1;
      else
        colour_outstanding <= colour_outstanding - 1'b1;
    end
  end

  // mask credits owed, one pulse a cycle
  logic [2:0] mask_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_owed <= 3'd0;
    end else begin
      mask_owed <= mask_owed + 3'(mask_released) + 3'(mask_dropped) - 3'(mask_owed != 3'd0);
    end
  end

  assign credit_luma = luma_credit;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_colour <= 1'b0;
      credit_mask <= 1'b0;
    end else begin
      credit_colour <= colour_grant;
      credit_mask <= mask_owed != 3'd0;
    end
  end

endmodule
