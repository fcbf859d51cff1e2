// Read DMA. Each engine has three fetch streams (luma, colour, mask) that ask
// for one burst at a time against their own credit. Colour and mask walk their
// tile's rows in order. Luma is read one beat a burst in the order of first use,
// so the engine's small luma pool never fills with beats that it cannot use
// yet. Each engine keeps its order state, and one step unit and one pick
// pipeline, shared by all engines, work out the next beat after each commit.
// One shared pipeline arbitrates the streams, works out the burst's address
// (plane base + clamped row x stride + first beat) and length, and feeds the AR
// port back to back. R beats are routed by RID to the engine through one shared
// bus register, with the kind and row end taken from a tag FIFO per engine; a
// tile command takes the bus in a cycle that the skid register can cover.
module sgm_read_dma
  import sgm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // configuration
  input  logic [1:0][39:4]  luma_base,
  input  logic [1:0][39:4]  colour_base,
  input  logic [1:0][39:4]  mask_base,
  input  logic [15:4]       luma_stride,
  input  logic [15:4]       colour_stride,
  input  logic [15:4]       mask_stride,
  input  logic [10:0]       width_max,
  input  logic [10:0]       height_max,

  // tile commands
  input  logic              command_valid,
  input  logic [2:0]        command_engine,
  input  tile_command_t     command,
  output logic              command_taken,

  // descriptor reads
  input  logic              desc_request,
  input  logic [39:5]       desc_address,
  output logic              desc_issued,
  output logic              desc_beat_valid,
  output logic [89:0]       desc_beat_data,
  output logic              desc_beat_error,

  // read errors
  input  logic              error_claimed,
  output logic              read_error,
  output logic              read_error_address_valid,
  output logic [39:0]       read_error_address,

  // AXI read
  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [3:0]        ar_id,
  output logic [39:0]       ar_addr,
  output logic [7:0]        ar_len,
  input  logic              r_valid,
  input  logic [3:0]        r_id,
  input  logic [127:0]      r_data,
  input  logic              r_error,
  input  logic              r_last,

  // engines
  output logic [5:0]        in_valid,
  output logic [1:0]        in_kind,
  output logic              in_last,
  output logic              in_error,
  output logic [127:0]      in_data,
  input  logic [5:0]        credit_luma,
  input  logic [5:0]        credit_colour,
  input  logic [5:0]        credit_mask
);

  localparam int STREAMS = 3;
  // One tag a burst. A tag leaves with its burst's last beat, so every tag has
  // a beat out that still holds a credit, and the tags never outnumber the
  // credits of the three streams.
  localparam int TAG_DEPTH = LUMA_BEATS + COLOUR_BEATS + MASK_BEATS;
  localparam int TAG_BITS = $clog2(TAG_DEPTH);
  localparam int MAX_BEATS = (LUMA_BEATS > COLOUR_BEATS)
                           ? ((LUMA_BEATS > MASK_BEATS) ? LUMA_BEATS : MASK_BEATS)
                           : ((COLOUR_BEATS > MASK_BEATS) ? COLOUR_BEATS : MASK_BEATS);
  localparam int CREDIT_BITS = $clog2(MAX_BEATS + 1);

  // stream k: 0 luma, 1 colour, 2 mask
  localparam logic [1:0] OP_BURST = 2'd0;
  localparam logic [1:0] OP_DESC = 2'd1;
  localparam logic [1:0] OP_ERROR = 2'd2;

  function automatic int stream_beats(input int k);
    case (k)
      0: return LUMA_BEATS;
      1: return COLOUR_BEATS;
      default: return MASK_BEATS;
    endcase
  endfunction

  // A burst never asks for more beats than the stream's whole landing space.
  // Luma goes one beat a burst, because its beats are interleaved across fetches.
  function automatic int stream_cap(input int k);
    if (k == 0) begin
      return 1;
    end
    return (stream_beats(k) < 16) ? stream_beats(k) : 16;
  endfunction

  // A slot keeps the tile's x0 in units of 64 columns (column), because every
  // tile that reaches an engine has x0 mod 64 = 0 and x0 < W. The reference
  // view's first beat and first use and the mask beat follow from it.
  typedef struct packed {
    logic [10:0] y0;
    logic [6:0]  height;
    logic        eye;
    logic [4:0]  column;
    logic [2:0]  ref_count;
    logic [6:0]  other_first;
    logic [3:0]  other_count;
    logic [8:0]  other_use;
    logic [8:0]  colour_first;
    logic [4:0]  colour_count;
  } slot_t;

  typedef struct packed {
    logic [1:0] kind;
    logic       row_last;
    logic       tile_last;
  } tag_t;

  // Luma order. A tile's passes (two fill passes, then one census pass a row
  // pair) each read four fetches: reference and other view of two rows. Beat i
  // of a fetch is first used at word 31 (reference) or 0 (other) for i = 0, and
  // at the stored word of beat 1 plus 16 (i - 1) after that. Its key is that
  // word plus the pass's base (0 for the fill passes, 35 + 64 (q - 2) for
  // census pass q), and beats go out by key, then pass, then fetch. Three
  // passes are open at a time, because the fourth starts past the first's end.
  // Fetches v and v + 2 of a pass (v = 0 reference, 1 other) have the same keys
  // beat for beat, and ties go to the lower fetch, so fetch v + 2 is never
  // ahead of fetch v and trails it by at most one beat. The state keeps the
  // next beat of fetch v (lead) and whether fetch v + 2 is one behind (trail).
  typedef struct packed {
    logic [5:0]           first_pass;
    logic [2:0][1:0][3:0] lead;
    logic [2:0][1:0]      trail;
  } luma_order_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] pass;
    logic [1:0] fetch;
    logic [3:0] beat;
  } luma_pick_t;

  // the slot fields that the order reads
  typedef struct packed {
    logic [5:0] pairs;
    logic [2:0] ref_count;
    logic [3:0] other_count;
    logic [8:0] ref_use;
    logic [8:0] other_use;
  } luma_tile_t;

  typedef struct packed {
    logic        valid;
    logic [11:0] key;
    logic [1:0]  pass;
    logic [1:0]  fetch;
    logic [3:0]  beat;
  } luma_candidate_t;

  localparam luma_pick_t LUMA_FIRST = '{valid: 1'b1, pass: 2'd0, fetch: 2'd1, beat: 4'd0};

  // reference view's first beat, x0 - 2 clamped at 0, in beats
  function automatic logic [6:0] ref_first_of(input logic [4:0] column);
    return (column == 5'd0) ? 7'd0 : {column - 5'd1, 2'b11};
  endfunction

  // word of the reference view's beat 1: 16 - (x0 - 2) mod 16 + 31, or 49 at x0 = 0
  function automatic logic [8:0] ref_use_of(input logic [4:0] column);
    return (column == 5'd0) ? 9'd49 : 9'd33;
  endfunction

  function automatic luma_tile_t luma_fields(input slot_t tile);
    luma_tile_t fields;
    fields.pairs = tile.height[6:1];
    fields.ref_count = tile.ref_count;
    fields.other_count = tile.other_count;
    fields.ref_use = ref_use_of(tile.column);
    fields.other_use = tile.other_use;
    return fields;
  endfunction

  // Next beat of one view of open pass r (n = 0 reference, n = 1 other), by
  // the word of first use alone: fetch n + 2 if it trails, else fetch n. The
  // pass's base is added to its winner.
  function automatic luma_candidate_t luma_view_pick(input luma_tile_t tile, input luma_order_t order, input int r, input int n);
    luma_candidate_t candidate;
    logic [5:0]      q;
    logic [3:0]      count;
    logic [9:0]      word;
    logic [3:0]      i;
    q = order.first_pass + 6'(r);
    i = order.lead[r][n] - {3'd0, order.trail[r][n]};
    count = (n == 1) ? tile.other_count : {1'b0, tile.ref_count};
    if (i == 4'd0) begin
      word = (n == 1) ? 10'd0 : 10'd31;
    end else begin
      word = {1'b0, (n == 1) ? tile.other_use : tile.ref_use} + {2'd0, i - 4'd1, 4'd0};
    end
    candidate.valid = (q <= tile.pairs + 6'd1) && (i < count);
    candidate.key = {2'd0, word};
    candidate.pass = 2'(r);
    candidate.fetch = order.trail[r][n] ? 2'(n + 2) : 2'(n);
    candidate.beat = i;
    return candidate;
  endfunction

  // Earlier of the two views of one pass. On equal keys the lower fetch wins.
  function automatic luma_candidate_t luma_view_earlier(input luma_candidate_t reference, input luma_candidate_t other);
    if (other.valid && (!reference.valid || (other.key < reference.key)
        || ((other.key == reference.key) && (other.fetch < reference.fetch)))) begin
      return other;
    end
    return reference;
  endfunction

  // key base of pass q: 0 for the fill passes, 35 + 64 (q - 2) for census pass q
  function automatic logic [11:0] pass_base(input logic [5:0] q);
    logic [5:0] census;
    census = q - 6'd2;
    return (q < 6'd2) ? 12'd0 : {census, 6'd35};
  endfunction

  // order with the picked beat taken
  function automatic luma_order_t luma_take(input luma_order_t order, input luma_pick_t pick);
    luma_order_t next;
    next = order;
    if (pick.fetch[1]) begin
      next.trail[pick.pass][pick.fetch[0]] = 1'b0;
    end else begin
      next.lead[pick.pass][pick.fetch[0]] = order.lead[pick.pass][pick.fetch[0]] + 4'd1;
      next.trail[pick.pass][pick.fetch[0]] = 1'b1;
    end
    return next;
  endfunction

  // whether every fetch of the oldest open pass has all its beats
  function automatic logic luma_pass_done(input luma_tile_t tile, input luma_order_t order);
    return (order.lead[0][0] == {1'b0, tile.ref_count}) && !order.trail[0][0]
        && (order.lead[0][1] == tile.other_count) && !order.trail[0][1];
  endfunction

  // the oldest pass closed, the others moved down
  function automatic luma_order_t luma_shift(input luma_order_t order);
    luma_order_t next;
    next.first_pass = order.first_pass + 6'd1;
    next.lead = {8'd0, order.lead[2], order.lead[1]};
    next.trail = {2'd0, order.trail[2], order.trail[1]};
    return next;
  endfunction

  // beat number of fetch f of open pass r
  function automatic logic [3:0] luma_beat(input luma_order_t order, input logic [1:0] r, input logic [1:0] f);
    return order.lead[r][f[0]] - {3'd0, f[1] & order.trail[r][f[0]]};
  endfunction

  // whether the picked beat is the tile's last
  function automatic logic luma_last(input luma_tile_t tile, input luma_order_t order, input luma_pick_t pick);
    return luma_pass_done(tile, luma_take(order, pick)) && (order.first_pass == tile.pairs + 6'd1);
  endfunction

  // order after the picked beat
  function automatic luma_order_t luma_advance(input luma_tile_t tile, input luma_order_t order, input luma_pick_t pick);
    luma_order_t next;
    next = luma_take(order, pick);
    if (luma_pass_done(tile, next)) begin
      next = luma_shift(next);
    end
    if (luma_last(tile, order, pick)) begin
      next = '0;
    end
    return next;
  endfunction

  // the same step, with the closing of the oldest pass given
  function automatic luma_order_t luma_follow(input luma_order_t order, input luma_pick_t pick, input logic shift);
    luma_order_t next;
    next = luma_take(order, pick);
    if (shift) begin
      next = luma_shift(next);
    end
    return next;
  endfunction

  // tile setup: column ranges of each stream, clamped to the image
  logic [4:0]         setup_valid;
  logic [4:0][2:0]    setup_engine;
  logic [10:0]        setup_x0;
  logic [10:0]        setup_y0;
  logic [6:0]         setup_height;
  logic               setup_eye;
  logic [7:0]         setup_d_bg;
  logic signed [12:0] shifted_x;
  logic signed [12:0] ref_low;
  logic signed [12:0] ref_high;
  logic signed [12:0] other_low;
  logic signed [12:0] other_high;
  logic signed [12:0] colour_low;
  logic signed [12:0] colour_high;
  logic [10:0]        ref_low_clamped;
  logic [10:0]        ref_high_clamped;
  logic [10:0]        other_low_clamped;
  logic [10:0]        other_high_clamped;
  logic [10:0]        colour_low_clamped;
  logic [10:0]        colour_high_clamped;
  logic [12:0]        colour_first_byte;
  logic [12:0]        colour_last_byte;
  logic [12:0]        other_use;
  slot_t              new_slot;

  function automatic logic [10:0] clamp_column(input logic signed [12:0] column, input logic [10:0] limit);
    if (column < 0) begin
      return '0;
    end else if (column > $signed({2'b00, limit})) begin
      return limit;
    end else begin
      return column[10:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= '0;
    end else begin
      setup_valid <= {setup_valid[3:0], command_taken};
    end
  end

  always_ff @(posedge clk) begin
    setup_engine <= {setup_engine[3:0], command_engine};

    // stage 1: command fields
    if (command_taken) begin
      setup_x0 <= command.x0;
      setup_y0 <= command.y0;
      setup_height <= command.height;
      setup_eye <= command.eye;
      setup_d_bg <= command.d_bg;
    end

    // stage 2: other camera column of tile column 0
    if (setup_valid[0]) begin
      if (setup_eye) begin
        shifted_x <= $signed({2'b00, setup_x0}) + $signed({5'd0, setup_d_bg});
      end else begin
        shifted_x <= $signed({2'b00, setup_x0}) - $signed({5'd0, setup_d_bg});
      end
    end

    // stage 3: column ranges
    if (setup_valid[1]) begin
      ref_low <= $signed({2'b00, setup_x0}) - 13'sd2;
      ref_high <= $signed({2'b00, setup_x0}) + 13'sd65;
      other_low <= shifted_x + (setup_eye ? -13'sd2 : -13'sd33);
      other_high <= shifted_x + (setup_eye ? 13'sd96 : 13'sd65);
      colour_low <= shifted_x + (setup_eye ? 13'sd0 : -13'sd31);
      colour_high <= shifted_x + (setup_eye ? 13'sd94 : 13'sd63);
    end

    // stage 4: clamp
    if (setup_valid[2]) begin
      ref_low_clamped <= clamp_column(ref_low, width_max);
      ref_high_clamped <= clamp_column(ref_high, width_max);
      other_low_clamped <= clamp_column(other_low, width_max);
      other_high_clamped <= clamp_column(other_high, width_max);
      colour_low_clamped <= clamp_column(colour_low, width_max);
      colour_high_clamped <= clamp_column(colour_high, width_max);
    end

    // stage 5: colour bytes
    if (setup_valid[3]) begin
      other_use <= {2'b00, other_low_clamped[10:4] + 7'd1, 4'd0} - other_low;
      colour_first_byte <= {colour_low_clamped, 1'b0} + {2'b00, colour_low_clamped};
      colour_last_byte <= {colour_high_clamped, 1'b0} + {2'b00, colour_high_clamped} + 13'd2;
    end
  end

  assign new_slot.y0 = setup_y0;
  assign new_slot.height = setup_height;
  assign new_slot.eye = setup_eye;
  assign new_slot.column = setup_x0[10:6];
  assign new_slot.ref_count = 3'(ref_high_clamped[10:4] - ref_low_clamped[10:4] + 7'd1);
  assign new_slot.other_first = other_low_clamped[10:4];
  assign new_slot.other_count = 4'(other_high_clamped[10:4] - other_low_clamped[10:4] + 7'd1);
  assign new_slot.other_use = (other_use > 13'd511) ? 9'd511 : other_use[8:0];
  assign new_slot.colour_first = colour_first_byte[12:4];
  assign new_slot.colour_count = 5'(colour_last_byte[12:4] - colour_first_byte[12:4] + 9'd1);

  // tile slots and stream state
  slot_t [5:0][1:0]                  slots;
  logic  [5:0]                       slot_write_pointer;
  logic  [5:0][STREAMS-1:0]          stream_slot;
  logic  [5:0][STREAMS-1:0][1:0]     stream_pending;
  logic  [5:0][STREAMS-1:0][7:0]     stream_fetch;
  logic  [5:0][STREAMS-1:0][4:0]     stream_beat;
  logic  [5:0][STREAMS-1:0]          stream_lock;
  logic  [5:0][STREAMS-1:0]          stream_eligible;
  logic  [5:0][STREAMS-1:0][CREDIT_BITS-1:0] credit;
  logic  [5:0][STREAMS-1:0]          credit_return;
  luma_order_t [5:0]                 luma_order;
  luma_pick_t  [5:0]                 luma_choice;

  // commit of an issued burst
  logic                              commit;
  logic [2:0]                        commit_engine;
  logic [1:0]                        commit_stream;
  logic [4:0]                        commit_length;
  logic                              commit_row_end;
  logic                              commit_tile_end;

  // grant of the arbiter
  logic                              grant;
  logic [2:0]                        grant_engine;
  logic [1:0]                        grant_stream;

  logic                              setup_write;
  logic [2:0]                        setup_write_engine;

  // shared luma step and pick
  luma_tile_t                        luma_step_tile;
  luma_pick_t                        luma_step_choice;
  luma_order_t                       luma_step_current;
  luma_order_t                       luma_step_order;
  logic                              luma_step_shift;
  logic                              luma_step_last;
  logic                              luma_chosen;
  logic [2:0]                        luma_chosen_engine;
  luma_pick_t                        luma_chosen_pick;
  logic [7:0]                        luma_chosen_fetch;

  assign setup_write = setup_valid[4];
  assign setup_write_engine = setup_engine[4];

  for (genvar e = 0; e < 6; e++) begin : g_engine
    always_ff @(posedge clk) begin
      if (setup_write && setup_write_engine == 3'(e)) begin
        slots[e][slot_write_pointer[e]] <= new_slot;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_write_pointer[e] <= 1'b0;
      end else if (setup_write && setup_write_engine == 3'(e)) begin
        slot_write_pointer[e] <= ~slot_write_pointer[e];
      end
    end

    assign credit_return[e][0] = credit_luma[e];
    assign credit_return[e][1] = credit_colour[e];
    assign credit_return[e][2] = credit_mask[e];

    for (genvar k = 0; k < STREAMS; k++) begin : g_stream
      localparam int CAP = stream_cap(k);

      logic       this_commit;
      logic       this_grant;
      logic       this_setup;
      logic [4:0] need;

      assign this_commit = commit & (commit_engine == 3'(e)) & (commit_stream == 2'(k));
      assign this_grant = grant & (grant_engine == 3'(e)) & (grant_stream == 2'(k));
      assign this_setup = setup_write & (setup_write_engine == 3'(e));

      logic       tile_end;

      if (k == 0) begin : g_luma
        // luma goes one beat a burst
        assign need = 5'd1;
        assign tile_end = luma_step_last;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            stream_slot[e][k] <= 1'b0;
            luma_order[e] <= '0;
          end else if (this_commit) begin
            luma_order[e] <= luma_step_order;
            if (luma_step_last) begin
              stream_slot[e][k] <= ~stream_slot[e][k];
            end
          end
        end

        // A tile's first beat is always the other view's beat 0 of its first
        // fill pass, so that choice is set at once. Any other choice lands
        // three cycles after the commit, just before the stream's next grant
        // can read it.
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            luma_choice[e] <= LUMA_FIRST;
            stream_fetch[e][k] <= 8'd1;
            stream_beat[e][k] <= '0;
          end else if (this_commit && luma_step_last) begin
            luma_choice[e] <= LUMA_FIRST;
            stream_fetch[e][k] <= 8'd1;
            stream_beat[e][k] <= '0;
          end else if (luma_chosen && (luma_chosen_engine == 3'(e))) begin
            luma_choice[e] <= luma_chosen_pick;
            stream_fetch[e][k] <= luma_chosen_fetch;
            stream_beat[e][k] <= {1'b0, luma_chosen_pick.beat};
          end
        end
      end else begin : g_rows
        slot_t      current;
        logic [4:0] count;
        logic [4:0] remaining;

        assign current = slots[e][stream_slot[e][k]];

        if (k == 1) begin : g_colour
          assign count = current.colour_count;
        end else begin : g_mask
          assign count = 5'd1;
        end

        assign remaining = count - stream_beat[e][k];
        assign need = (remaining > 5'(CAP)) ? 5'(CAP) : remaining;

        assign tile_end = commit_tile_end;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            stream_slot[e][k] <= 1'b0;
            stream_fetch[e][k] <= '0;
            stream_beat[e][k] <= '0;
          end else if (this_commit) begin
            if (commit_tile_end) begin
              stream_slot[e][k] <= ~stream_slot[e][k];
              stream_fetch[e][k] <= '0;
            end else if (commit_row_end) begin
              stream_fetch[e][k] <= stream_fetch[e][k] + 8'd1;
            end
            if (commit_row_end) begin
              stream_beat[e][k] <= '0;
            end else begin
              stream_beat[e][k] <= stream_beat[e][k] + commit_length;
            end
          end
        end
      end

      // Eligibility is registered. It reads the lock, so a stream is never
      // granted on the state it had before its last burst was committed.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stream_eligible[e][k] <= 1'b0;
        end else begin
          stream_eligible[e][k] <= stream_pending[e][k][stream_slot[e][k]]
                                 & ~stream_lock[e][k]
                                 & ({{(8 - CREDIT_BITS){1'b0}}, credit[e][k]} >= {3'd0, need});
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stream_lock[e][k] <= 1'b0;
        end else if (this_grant) begin
          stream_lock[e][k] <= 1'b1;
        end else if (this_commit) begin
          stream_lock[e][k] <= 1'b0;
        end
      end

      for (genvar s = 0; s < 2; s++) begin : g_pending
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            stream_pending[e][k][s] <= 1'b0;
          end else if (this_setup && slot_write_pointer[e] == 1'(s)) begin
            stream_pending[e][k][s] <= 1'b1;
          end else if (this_commit && tile_end && stream_slot[e][k] == 1'(s)) begin
            stream_pending[e][k][s] <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          credit[e][k] <= CREDIT_BITS'(stream_beats(k));
        end else if (this_commit || credit_return[e][k]) begin
          credit[e][k] <= credit[e][k]
                        + CREDIT_BITS'(credit_return[e][k])
                        - (this_commit ? CREDIT_BITS'(commit_length) : CREDIT_BITS'(0));
        end
      end
    end
  end

  // shared luma step
  // At most one burst is committed a cycle, so one copy of the order logic
  // serves every engine.
  assign luma_step_tile = luma_fields(slots[commit_engine][stream_slot[commit_engine][0]]);
  assign luma_step_current = luma_order[commit_engine];
  assign luma_step_choice = luma_choice[commit_engine];
  assign luma_step_last = luma_last(luma_step_tile, luma_step_current, luma_step_choice);
  assign luma_step_order = luma_advance(luma_step_tile, luma_step_current, luma_step_choice);
  assign luma_step_shift = luma_step_order.first_pass != luma_step_current.first_pass;

  logic        pick_valid;
  logic [2:0]  pick_engine;
  luma_tile_t  pick_tile;
  luma_order_t pick_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= commit & (commit_stream == 2'd0) & ~luma_step_last;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && commit_stream == 2'd0) begin
      pick_engine <= commit_engine;
      pick_tile <= luma_step_tile;
      pick_order <= luma_step_order;
    end
  end

  // The pick runs over three cycles: each view's next beat within each pass,
  // the pass's winner with its key, then the earliest of the three passes. It
  // lands in the cycle before the stream's earliest next grant reads it.
  logic                       pair_valid;
  logic [2:0]                 pair_engine;
  logic [5:0]                 pair_first;
  luma_candidate_t [2:0][1:0] view_best;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      pair_engine <= pick_engine;
      pair_first <= pick_order.first_pass;
      for (int r = 0; r < 3; r++) begin
        for (int n = 0; n < 2; n++) begin
          view_best[r][n] <= luma_view_pick(pick_tile, pick_order, r, n);
        end
      end
    end
  end

  // winner of each pass with its key and image fetch
  logic                  pass_valid;
  logic [2:0]            pass_engine;
  luma_candidate_t [2:0] pass_best;
  logic [2:0][5:0]       pass_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      pass_engine <= pair_engine;
      for (int r = 0; r < 3; r++) begin
        luma_candidate_t best;
        best = luma_view_earlier(view_best[r][0], view_best[r][1]);
        best.key = pass_base(pair_first + 6'(r)) + best.key;
        pass_best[r] <= best;
        pass_number[r] <= pair_first + 6'(r);
      end
    end
  end

  luma_candidate_t luma_best;
  logic [5:0]      luma_best_pass;

  always_comb begin
    luma_best = pass_best[0];
    luma_best_pass = pass_number[0];
    for (int r = 1; r < 3; r++) begin
      if (pass_best[r].valid && (!luma_best.valid || (pass_best[r].key < luma_best.key))) begin
        luma_best = pass_best[r];
        luma_best_pass = pass_number[r];
      end
    end
  end

  assign luma_chosen = pass_valid;
  assign luma_chosen_engine = pass_engine;
  assign luma_chosen_pick.valid = luma_best.valid;
  assign luma_chosen_pick.pass = luma_best.valid ? luma_best.pass : 2'd0;
  assign luma_chosen_pick.fetch = luma_best.valid ? luma_best.fetch : 2'd0;
  assign luma_chosen_pick.beat = luma_best.valid ? luma_best.beat : 4'd0;
  assign luma_chosen_fetch = {luma_best_pass, luma_chosen_pick.fetch};

  // address pipeline
  logic advance;

  // read error waiting for its address
  logic        error_pending;
  logic        error_granted;
  logic [2:0]  error_engine;
  logic [1:0]  error_stream;
  logic        error_slot;
  logic [7:0]  error_fetch;
  logic [4:0]  error_beat;

  // stage 1: arbitration, in two steps: each engine registers its choice of
  // stream, and the round robin across engines grants from those registers.
  // An engine sits out the cycle after its own grant, so that its registered
  // choice never names the stream that was just granted.
  logic [6:0]       engine_request;
  logic [5:0]       engine_ready;
  logic [5:0][1:0]  engine_choice;
  logic [5:0][2:0]  stream_request;
  logic [2:0]       last_engine;
  logic [5:0][1:0]  last_stream;
  logic             desc_lock;
  logic             desc_settle;
  logic             engine_found;
  logic [2:0]       engine_pick;
  logic [5:0][1:0]  stream_pick;
  logic             error_grant;
  logic             desc_grant;

  for (genvar e = 0; e < 6; e++) begin : g_request
    assign stream_request[e] = stream_eligible[e] & ~stream_lock[e];
    assign engine_request[e] = engine_ready[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        engine_ready[e] <= 1'b0;
      end else begin
        engine_ready[e] <= (|stream_request[e]) & ~(grant & (grant_engine == 3'(e)));
      end
    end

    always_ff @(posedge clk) begin
      engine_choice[e] <= stream_pick[e];
    end

    always_comb begin
      stream_pick[e] = '0;
      for (int step = 3; step >= 1; step--) begin
        logic [2:0] index;
        index = {1'b0, last_stream[e]} + 3'(step);
        if (index >= 3'd3) begin
          index = index - 3'd3;
        end
        if (stream_request[e][index[1:0]]) begin
          stream_pick[e] = index[1:0];
        end
      end
    end
  end

  assign engine_request[6] = desc_request & ~desc_lock & ~desc_settle;

  always_comb begin
    engine_found = 1'b0;
    engine_pick = '0;
    for (int step = 7; step >= 1; step--) begin
      logic [3:0] index;
      index = {1'b0, last_engine} + 4'(step);
      if (index >= 4'd7) begin
        index = index - 4'd7;
      end
      if (engine_request[index[2:0]]) begin
        engine_found = 1'b1;
        engine_pick = index[2:0];
      end
    end
  end

  assign error_grant = advance & error_pending & ~error_granted;
  assign grant = advance & ~error_grant & engine_found & (engine_pick != 3'd6);
  assign desc_grant = advance & ~error_grant & engine_found & (engine_pick == 3'd6);
  assign grant_engine = engine_pick;
  assign grant_stream = engine_choice[engine_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_engine <= 3'd6;
      last_stream <= {6{2'd2}};
    end else if (grant || desc_grant) begin
      last_engine <= engine_pick;
      if (grant) begin
        last_stream[engine_pick] <= grant_stream;
      end
    end
  end

  // pipeline registers
  logic [9:1]      op_valid;
  logic [9:1][1:0] op_type;
  logic [9:1][2:0] op_engine;
  logic [9:1][1:0] op_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else if (advance) begin
      op_valid <= {op_valid[8:1], error_grant | grant | desc_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      op_type[1] <= error_grant ? OP_ERROR : (desc_grant ? OP_DESC : OP_BURST);
      op_engine[1] <= error_grant ? error_engine : grant_engine;
      op_stream[1] <= error_grant ? error_stream : (desc_grant ? 2'd0 : grant_stream);
      op_type[9:2] <= op_type[8:1];
      op_engine[9:2] <= op_engine[8:1];
      op_stream[9:2] <= op_stream[8:1];
    end
  end

  // stage 2: stream position
  logic       p2_slot;
  logic [7:0] p2_fetch;
  logic [4:0] p2_beat;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (op_type[1] == OP_ERROR) begin
        p2_slot <= error_slot;
        p2_fetch <= error_fetch;
        p2_beat <= error_beat;
      end else begin
        p2_slot <= stream_slot[op_engine[1]][op_stream[1]];
        p2_fetch <= stream_fetch[op_engine[1]][op_stream[1]];
        p2_beat <= stream_beat[op_engine[1]][op_stream[1]];
      end
    end
  end

  // stage 3: tile fields
  slot_t      p2_tile;
  logic [10:0] p3_y0;
  logic        p3_eye;
  logic [7:0]  p3_last_fetch_base;
  logic [8:0]  p3_first;
  logic [4:0]  p3_count;
  logic signed [8:0] p3_row_offset;
  logic [7:0]  p3_fetch;
  logic [4:0]  p3_beat;

  assign p2_tile = slots[op_engine[2]][p2_slot];

  always_ff @(posedge clk) begin
    if (advance) begin
      p3_y0 <= p2_tile.y0;
      p3_eye <= p2_tile.eye;
      p3_fetch <= p2_fetch;
      p3_beat <= p2_beat;
      case (op_stream[2])
        2'd0: begin
          p3_last_fetch_base <= {p2_tile.height, 1'b1};
          p3_row_offset <= $signed({2'b00, p2_fetch[7:1]}) - 9'sd2;
          if (p2_fetch[0]) begin
            p3_first <= {2'b00, p2_tile.other_first};
            p3_count <= {1'b0, p2_tile.other_count};
          end else begin
            p3_first <= {2'b00, ref_first_of(p2_tile.column)};
            p3_count <= {2'b00, p2_tile.ref_count};
          end
        end
        2'd1: begin
          p3_last_fetch_base <= {1'b0, p2_tile.height};
          p3_row_offset <= $signed({1'b0, p2_fetch});
          p3_first <= p2_tile.colour_first;
          p3_count <= p2_tile.colour_count;
        end
        default: begin
          p3_last_fetch_base <= {1'b0, p2_tile.height};
          p3_row_offset <= $signed({1'b0, p2_fetch});
          p3_first <= {5'd0, p2_tile.column[4:1]};
          p3_count <= 5'd1;
        end
      endcase
    end
  end

  // stage 4: image row, first beat, camera
  logic signed [12:0] p4_row;
  logic [8:0]         p4_first;
  logic [4:0]         p4_remaining;
  logic               p4_tile_last;
  logic               p4_camera;
  logic               camera;
  logic [7:0]         last_fetch;

  // luma: fetch 2H+7 is the last (two fetches a row, H+4 rows); others: H-1
  assign last_fetch = (op_stream[3] == 2'd0) ? p3_last_fetch_base + 8'd6 : p3_last_fetch_base - 8'd1;
  assign camera = (op_stream[3] == 2'd0) ? (p3_eye ^ p3_fetch[0]) : (op_stream[3] == 2'd1) ? ~p3_eye : p3_eye;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (op_type[3] == OP_DESC) begin
        p4_row <= '0;
        p4_first <= '0;
        p4_remaining <= 5'd2;
        p4_tile_last <= 1'b0;
      end else begin
        p4_row <= $signed({2'b00, p3_y0}) + 13'(p3_row_offset);
        p4_first <= p3_first + {4'd0, p3_beat};
        p4_remaining <= p3_count - p3_beat;
        p4_tile_last <= p3_fetch == last_fetch;
      end
      p4_camera <= camera;
    end
  end

  // stage 5: clamp the row, plane stride
  // The plane's stride and base are looked up from the stream and camera in
  // the stage that first needs them, because the configuration holds still
  // through the job and a descriptor address until its read is issued.
  logic [10:0] p5_row;
  logic [8:0]  p5_first;
  logic [4:0]  p5_remaining;
  logic [4:0]  p5_need;
  logic        p5_tile_last;
  logic        p5_camera;
  logic [15:4] p5_stride;
  logic [4:0]  cap;

  // a descriptor read rides on stream 0 and keeps its two beats
  always_comb begin
    case (op_stream[4])
      2'd0: cap = (op_type[4] == OP_DESC) ? 5'd2 : 5'(stream_cap(0));
      2'd1: cap = 5'(stream_cap(1));
      default: cap = 5'(stream_cap(2));
    endcase
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (p4_row < 0) begin
        p5_row <= '0;
      end else if (p4_row > $signed({2'b00, height_max})) begin
        p5_row <= height_max;
      end else begin
        p5_row <= p4_row[10:0];
      end
      p5_first <= p4_first;
      p5_remaining <= p4_remaining;
      p5_need <= (p4_remaining > cap) ? cap : p4_remaining;
      p5_tile_last <= p4_tile_last;
      p5_camera <= p4_camera;
      if (op_type[4] == OP_DESC) begin
        p5_stride <= '0;
      end else begin
        case (op_stream[4])
          2'd0: p5_stride <= luma_stride;
          2'd1: p5_stride <= colour_stride;
          default: p5_stride <= mask_stride;
        endcase
      end
    end
  end

  // stage 6: row x stride, in three 4-bit slices
  logic [14:0] p6_product0;
  logic [14:0] p6_product1;
  logic [14:0] p6_product2;
  logic [8:0]  p6_first;
  logic [4:0]  p6_remaining;
  logic [4:0]  p6_need;
  logic        p6_tile_last;
  logic        p6_camera;

  always_ff @(posedge clk) begin
    if (advance) begin
      p6_product0 <= p5_row * p5_stride[7:4];
      p6_product1 <= p5_row * p5_stride[11:8];
      p6_product2 <= p5_row * p5_stride[15:12];
      p6_first <= p5_first;
      p6_remaining <= p5_remaining;
      p6_need <= p5_need;
      p6_tile_last <= p5_tile_last;
      p6_camera <= p5_camera;
    end
  end

  // stage 7: row offset in beats
  logic [23:0] p7_offset;
  logic [4:0]  p7_remaining;
  logic [4:0]  p7_need;
  logic        p7_tile_last;
  logic [39:4] p7_base;

  always_ff @(posedge clk) begin
    if (advance) begin
      p7_offset <= {9'd0, p6_product0}
                 + {5'd0, p6_product1, 4'd0}
                 + {1'b0, p6_product2, 8'd0}
                 + {15'd0, p6_first};
      p7_remaining <= p6_remaining;
      p7_need <= p6_need;
      p7_tile_last <= p6_tile_last;
      if (op_type[6] == OP_DESC) begin
        p7_base <= {desc_address, 1'b0};
      end else begin
        case (op_stream[6])
          2'd0: p7_base <= luma_base[p6_camera];
          2'd1: p7_base <= colour_base[p6_camera];
          default: p7_base <= mask_base[p6_camera];
        endcase
      end
    end
  end

  // stage 8: address
  logic [39:4] p8_address;
  logic [4:0]  p8_remaining;
  logic [4:0]  p8_need;
  logic        p8_tile_last;

  always_ff @(posedge clk) begin
    if (advance) begin
      p8_address <= p7_base + {12'd0, p7_offset};
      p8_remaining <= p7_remaining;
      p8_need <= p7_need;
      p8_tile_last <= p7_tile_last;
    end
  end

  // stage 9: length, stopping at the 4 KB boundary
  // The address is held inverted, so that the kit's flop, which has a QN
  // output alone, takes stage 8's QN and drives the AR slice from its own.
  logic [39:4] p9_address;
  logic [39:4] p9_address_inverted;
  logic [4:0]  p9_length;
  logic        p9_row_end;
  logic        p9_tile_end;
  logic [8:0]  page_room;
  logic [4:0]  length;

  assign p9_address = ~p9_address_inverted;
  assign page_room = 9'd256 - {1'b0, p8_address[11:4]};
  assign length = ({4'd0, p8_need} > page_room) ? page_room[4:0] : p8_need;

  always_ff @(posedge clk) begin
    if (advance) begin
      p9_address_inverted <= ~p8_address;
      p9_length <= length;
      p9_row_end <= length == p8_remaining;
      p9_tile_end <= (length == p8_remaining) & p8_tile_last;
    end
  end

  // AR and commit
  // The AR leaves through a slice in the hub, because the port's ready comes
  // from the south edge and advance fans out to the whole pipeline.
  logic        p9_is_read;
  logic        request_ready;
  logic [3:0]  request_id;
  logic [39:4] request_address;
  logic [4:0]  request_length;

  assign p9_is_read = op_valid[9] & (op_type[9] != OP_ERROR);
  assign advance = ~p9_is_read | request_ready;
  assign request_id = (op_type[9] == OP_DESC) ? 4'd6 : {1'b0, op_engine[9]};

  sgm_skid_slice #(.WIDTH(45)) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (p9_is_read),
    .in_ready  (request_ready),
    .in_data   ({request_id, p9_address, p9_length - 5'd1}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, request_address, request_length})
  );

  assign ar_addr = {request_address, 4'd0};
  assign ar_len = {3'd0, request_length};

  // A burst is committed to its stream one cycle after it enters the slice,
  // from flops, because the streams sit beside their engines along the hub.
  // The stream stays locked until then.
  logic burst_issued;

  assign burst_issued = op_valid[9] & advance & (op_type[9] == OP_BURST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= burst_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_issued) begin
      commit_engine <= op_engine[9];
      commit_stream <= op_stream[9];
      commit_length <= p9_length;
      commit_row_end <= p9_row_end;
      commit_tile_end <= p9_tile_end;
    end
  end

  assign desc_issued = op_valid[9] & advance & (op_type[9] == OP_DESC);

  assign read_error_address_valid = op_valid[9] & (op_type[9] == OP_ERROR);
  assign read_error_address = {p9_address, 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_lock <= 1'b0;
      desc_settle <= 1'b0;
    end else begin
      desc_settle <= desc_issued;
      if (desc_grant) begin
        desc_lock <= 1'b1;
      end else if (desc_issued) begin
        desc_lock <= 1'b0;
      end
    end
  end

  // tag FIFOs, one per engine, in AR order
  // A push shifts every entry of the engine's FIFO along and the oldest tag
  // is read at its count less one. All of a FIFO's flops then share one
  // enable and one clock gate, where an entry written in place would need a
  // multiplexer on each bit.
  tag_t [5:0][TAG_DEPTH-1:0] tags;
  logic [5:0][TAG_BITS-1:0]  tag_count;
  tag_t [5:0]                tag_head;
  logic [5:0]                tag_pop;

  // a luma tag's tile_last marks the tile's last beat in the order
  logic tag_tile_last;

  assign tag_tile_last = (commit_stream == 2'd0) ? luma_step_last : commit_tile_end;

  for (genvar e = 0; e < 6; e++) begin : g_tags
    logic push;

    assign push = commit & (commit_engine == 3'(e));
    assign tag_head[e] = tags[e][tag_count[e] - 1'b1];

    always_ff @(posedge clk) begin
      if (push) begin
        tags[e] <= {tags[e][TAG_DEPTH-2:0], tag_t'{kind: 2'(commit_stream + 2'd1), row_last: commit_row_end, tile_last: tag_tile_last}};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_count[e] <= '0;
      end else if (push != tag_pop[e]) begin
        tag_count[e] <= push ? tag_count[e] + 1'b1 : tag_count[e] - 1'b1;
      end
    end
  end

  // R beat register
  // Every beat is registered in the hub before it is routed, because the port
  // registers sit on the south edge, a whole cycle of wire away. RID is
  // decoded on the way in, one bit for each engine.
  logic [5:0]   beat_engine;
  logic         beat_desc;
  logic [127:0] beat_data;
  logic         beat_error;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_engine <= '0;
      beat_desc <= 1'b0;
    end else begin
      for (int e = 0; e < 6; e++) begin
        beat_engine[e] <= r_valid & (r_id == 4'(e));
      end
      beat_desc <= r_valid & (r_id == 4'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      beat_data <= r_data;
      beat_error <= r_error;
      beat_last <= r_last;
    end
  end

  assign desc_beat_valid = beat_desc;
  assign desc_beat_data = beat_data[89:0];
  assign desc_beat_error = beat_error;

  // R routing
  logic         skid_valid;
  logic [5:0]   skid_engine;
  logic [127:0] skid_data;
  logic         skid_error;
  logic         skid_last;
  logic         beat_valid;
  logic         route;
  logic [5:0]   route_engine;
  logic [127:0] route_data;
  logic         route_error;
  logic         route_last;
  logic [1:0]   route_kind;
  logic         route_row_last;

  assign beat_valid = |beat_engine;

  // The command takes the bus only while the skid register is empty, so a
  // beat arriving in that cycle always has a place and RREADY stays high. The
  // tile setup holds its command fields, so it takes one command at a time.
  assign command_taken = command_valid & ~skid_valid & ~|setup_valid;
  assign route = ~command_taken & (skid_valid | beat_valid);
  assign route_engine = skid_valid ? skid_engine : beat_engine;
  assign route_data = skid_valid ? skid_data : beat_data;
  assign route_error = skid_valid ? skid_error : beat_error;
  assign route_last = skid_valid ? skid_last : beat_last;

  always_comb begin
    route_kind = '0;
    route_row_last = 1'b0;
    for (int e = 0; e < 6; e++) begin
      route_kind = route_kind | (tag_head[e].kind & {2{route_engine[e]}});
      route_row_last = route_row_last | (tag_head[e].row_last & route_engine[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (command_taken | skid_valid) & beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((command_taken || skid_valid) && beat_valid) begin
      skid_engine <= beat_engine;
      skid_data <= beat_data;
      skid_error <= beat_error;
      skid_last <= beat_last;
    end
  end

  assign tag_pop = {6{route & route_last}} & route_engine;

  // engine bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      for (int e = 0; e < 6; e++) begin
        in_valid[e] <= command_taken ? (command_engine == 3'(e)) : (route & route_engine[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      in_kind <= KIND_COMMAND;
      in_last <= 1'b1;
      in_error <= 1'b0;
      in_data <= {42'd0, command};
    end else if (route) begin
      in_kind <= route_kind;
      in_last <= route_last & route_row_last;
      in_error <= route_error;
      in_data <= route_data;
    end
  end

  // receive position of each stream, kept for the address of a failing beat
  // Each engine's slice reads its own tag head, which is the routed beat's tag
  // whenever its route bit is set, so that only the route bits and route_last
  // cross the hub to the slices.
  logic [5:0][STREAMS-1:0]       receive_slot;
  logic [5:0][STREAMS-1:0][7:0]  receive_fetch;
  logic [5:0][STREAMS-1:0][4:0]  receive_beat;
  logic [5:0]                    head_slot;
  logic [5:0][7:0]               head_fetch;
  logic [5:0][4:0]               head_beat;

  for (genvar e = 0; e < 6; e++) begin : g_receive
    logic [1:0] stream;
    logic       hit;

    assign stream = tag_head[e].kind - 2'd1;
    assign hit = route & route_engine[e];
    assign head_slot[e] = receive_slot[e][stream];
    assign head_fetch[e] = receive_fetch[e][stream];
    assign head_beat[e] = receive_beat[e][stream];

    // Luma beats return in issue order. A FIFO keeps the cursor of each issued
    // beat and whether it closed the oldest pass, and a copy of the order state
    // follows the returning beats with it, to name the fetch and beat of each.
    // The FIFO never holds more than the stream's credits. Only a beat of pass
    // 0 can close it, so such a beat is kept as pass 3. It shifts at each
    // push, as the tag FIFOs do.
    logic [LUMA_BEATS-1:0][3:0]        luma_cursor;
    logic [$clog2(LUMA_BEATS):0]       luma_count;
    logic [$clog2(LUMA_BEATS)-1:0]     luma_read_pointer;
    logic                              luma_push;
    logic                              luma_pop;
    luma_pick_t                        receive_pick;
    logic                              receive_shift;
    luma_order_t                       receive_order;

    assign luma_push = commit & (commit_engine == 3'(e)) & (commit_stream == 2'd0);
    assign luma_pop = hit & (stream == 2'd0);

    always_ff @(posedge clk) begin
      if (luma_push) begin
        luma_cursor <= {luma_cursor[LUMA_BEATS-2:0], luma_step_shift ? 2'd3 : luma_step_choice.pass, luma_step_choice.fetch};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        luma_count <= '0;
      end else if (luma_push != luma_pop) begin
        luma_count <= luma_push ? luma_count + 1'b1 : luma_count - 1'b1;
      end
    end

    assign luma_read_pointer = $clog2(LUMA_BEATS)'(luma_count - 1'b1);

    assign receive_pick.valid = 1'b1;
    assign receive_shift = luma_cursor[luma_read_pointer][3:2] == 2'd3;
    assign receive_pick.pass = receive_shift ? 2'd0 : luma_cursor[luma_read_pointer][3:2];
    assign receive_pick.fetch = luma_cursor[luma_read_pointer][1:0];
    assign receive_pick.beat = luma_beat(receive_order, receive_pick.pass, receive_pick.fetch);

    // the tag's tile_last marks a tile's last luma beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receive_slot[e][0] <= 1'b0;
        receive_order <= '0;
      end else if (luma_pop) begin
        if (tag_head[e].tile_last) begin
          receive_slot[e][0] <= ~receive_slot[e][0];
          receive_order <= '0;
        end else begin
          receive_order <= luma_follow(receive_order, receive_pick, receive_shift);
        end
      end
    end

    assign receive_fetch[e][0] = {receive_order.first_pass + {4'd0, receive_pick.pass}, receive_pick.fetch};
    assign receive_beat[e][0] = {1'b0, receive_pick.beat};

    for (genvar k = 1; k < STREAMS; k++) begin : g_stream
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          receive_slot[e][k] <= 1'b0;
          receive_fetch[e][k] <= '0;
          receive_beat[e][k] <= '0;
        end else if (hit && stream == 2'(k)) begin
          if (route_last && tag_head[e].row_last) begin
            receive_beat[e][k] <= '0;
            if (tag_head[e].tile_last) begin
              receive_fetch[e][k] <= '0;
              receive_slot[e][k] <= ~receive_slot[e][k];
            end else begin
              receive_fetch[e][k] <= receive_fetch[e][k] + 8'd1;
            end
          end else begin
            receive_beat[e][k] <= receive_beat[e][k] + 5'd1;
          end
        end
      end
    end
  end

  // position of the routed beat
  logic [2:0] route_id;
  logic [1:0] route_stream;
  logic       route_slot;
  logic [7:0] route_fetch;
  logic [4:0] route_beat;

  assign route_stream = route_kind - 2'd1;

  always_comb begin
    route_id = '0;
    route_slot = 1'b0;
    route_fetch = '0;
    route_beat = '0;
    for (int e = 0; e < 6; e++) begin
      route_id = route_id | (3'(e) & {3{route_engine[e]}});
      route_slot = route_slot | (head_slot[e] & route_engine[e]);
      route_fetch = route_fetch | (head_fetch[e] & {8{route_engine[e]}});
      route_beat = route_beat | (head_beat[e] & {5{route_engine[e]}});
    end
  end

  // first failing beat
  logic error_capture;

  assign read_error = route & route_error;
  assign error_capture = read_error & ~error_claimed & ~error_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
      error_granted <= 1'b0;
    end else if (error_capture) begin
      error_pending <= 1'b1;
    end else if (error_grant) begin
      error_granted <= 1'b1;
    end else if (read_error_address_valid) begin
      error_pending <= 1'b0;
      error_granted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_capture) begin
      error_engine <= route_id;
      error_stream <= route_stream;
      error_slot <= route_slot;
      error_fetch <= route_fetch;
      error_beat <= route_beat;
    end
  end

endmodule
