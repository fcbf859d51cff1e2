// Read data landing of the engine. Luma beats go into a pool of slots in arrival order, chained per
// row fetch, and the line buffer's cursors take them back by fetch and link in any order across
// fetches, so a beat is freed (and its credit returned) as soon as its last column is used. Colour
// beats wait in an 8-beat skid until the fill writes them into the colour memory, and the colour
// credit keeps the beats on their way within both the skid and the memory's free words. Mask beats
// pass straight to the fill's mask rows, and a credit goes back for each row that frees there.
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

  // luma arrival state
  output logic [6:0]            luma_fetch_count,
  output logic                  luma_fetch_open,
  output logic [LUMA_BEATS-1:0] luma_link_valid,

  // luma cursor requests, answered two cycles later
  input  logic                  luma_request,
  input  logic [1:0]            luma_request_type,
  input  logic [5:0]            luma_request_fetch,
  input  logic [SLOT_BITS-1:0]  luma_request_slot,
  output logic [127:0]          luma_response_data,
  output logic [SLOT_BITS-1:0]  luma_response_slot,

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

  localparam logic [1:0] REQUEST_HEAD = 2'd0;
  localparam logic [1:0] REQUEST_FINISH = 2'd2;

  localparam int HEADS = 64;

  // luma pool
  logic [127:0]          pool [LUMA_BEATS];
  logic [SLOT_BITS-1:0]  link [LUMA_BEATS];
  logic [SLOT_BITS-1:0]  head [HEADS];
  logic [LUMA_BEATS-1:0] used;
  logic [LUMA_BEATS-1:0] link_valid;
  logic [SLOT_BITS-1:0]  tail_slot;
  logic [6:0]            fetch_count;
  logic                  fetch_open;

  logic                  luma_arrival;
  logic [SLOT_BITS-1:0]  free_slot;

  assign luma_arrival = beat_valid && (beat_kind == KIND_LUMA);

  // The slot for the next luma beat is reserved a cycle ahead, so that the write decode starts
  // from a flop. The search skips the reserved slot and keeps it when nothing else is free. A slot
  // freed in the same cycle is seen one cycle later, early enough because its credit leaves only then.
  localparam int SEARCH_BITS = 6;
  localparam int SEARCH = 1 << SEARCH_BITS;

  logic [SEARCH-1:0]      open_slot [SEARCH_BITS+1];
  logic [SEARCH_BITS-1:0] open_index [SEARCH_BITS+1][SEARCH];

  always_comb begin
    for (int i = 0; i < SEARCH; i++) begin
      open_slot[0][i] = (i < LUMA_BEATS) && !used[i % LUMA_BEATS] && (free_slot != SLOT_BITS'(i));
      open_index[0][i] = '0;
    end
    for (int l = 0; l < SEARCH_BITS; l++) begin
      for (int n = 0; n < SEARCH; n++) begin
        open_slot[l+1][n] = 1'b0;
        open_index[l+1][n] = '0;
      end
      for (int n = 0; n < (SEARCH >> (l + 1)); n++) begin
        open_slot[l+1][n] = open_slot[l][2*n] || open_slot[l][2*n+1];
        open_index[l+1][n] = open_slot[l][2*n] ? open_index[l][2*n] : open_index[l][2*n+1];
        open_index[l+1][n][l] = !open_slot[l][2*n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= '0;
    end else if (open_slot[SEARCH_BITS][0]) begin
      free_slot <= SLOT_BITS'(open_index[SEARCH_BITS][0]);
    end
  end

  logic                 release_slot;
  logic [SLOT_BITS-1:0] released_slot;

  assign release_slot = luma_request && (luma_request_type != REQUEST_HEAD);
  assign released_slot = luma_request_slot;

  // slot occupancy and chains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      link_valid <= '0;
      fetch_count <= '0;
      fetch_open <= 1'b0;
    end else begin
      for (int i = 0; i < LUMA_BEATS; i++) begin
        if (luma_arrival && (free_slot == SLOT_BITS'(i))) begin
          used[i] <= 1'b1;
          link_valid[i] <= 1'b0;
        end else if (release_slot && (released_slot == SLOT_BITS'(i))) begin
          used[i] <= 1'b0;
        end
      end
      if (luma_arrival && fetch_open) begin
        link_valid[tail_slot] <= 1'b1;
      end
      if (luma_arrival) begin
        fetch_open <= !beat_last;
        if (beat_last) begin
          fetch_count <= fetch_count + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (luma_arrival) begin
      pool[free_slot] <= beat_data;
      tail_slot <= free_slot;
      if (fetch_open) begin
        link[tail_slot] <= free_slot;
      end else begin
        head[fetch_count[5:0]] <= free_slot;
      end
    end
  end

  assign luma_fetch_count = fetch_count;
  assign luma_fetch_open = fetch_open;
  assign luma_link_valid = link_valid;

  // request pipeline: find the slot, then read it
  logic                 lookup_valid;
  logic [SLOT_BITS-1:0] lookup_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= luma_request && (luma_request_type != REQUEST_FINISH);
    end
  end

  always_ff @(posedge clk) begin
    if (luma_request) begin
      if (luma_request_type == REQUEST_HEAD) begin
        lookup_slot <= head[luma_request_fetch];
      end else begin
        lookup_slot <= link[luma_request_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      luma_response_data <= pool[lookup_slot];
      luma_response_slot <= lookup_slot;
    end
  end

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

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_luma <= 1'b0;
      credit_colour <= 1'b0;
      credit_mask <= 1'b0;
    end else begin
      credit_luma <= release_slot;
      credit_colour <= colour_grant;
      credit_mask <= mask_owed != 3'd0;
    end
  end

endmodule
