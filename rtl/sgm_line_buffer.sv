// Luma line buffer. One 64-bit word per tile column holds four luma rows of both views, and each
// pass over a tile's 99 words reads a word, adds the two rows that it takes from the luma pool, hands
// the six-row column to the census and writes the four newest rows back. Four contexts run passes in
// order, and each pass has four cursors (reference and other view of its two rows) that hold one pool
// entry each. Pool beats are handed out strictly in arrival order, to the cursor whose next beat has
// the lowest key of its tile, so the cursors take beats in the order that the read DMA issued them.
module sgm_line_buffer
  import sgm_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(LUMA_BEATS)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // next pass from the control
  input  logic                  pass_valid,
  output logic                  pass_ready,
  input  logic                  pass_first,
  input  logic                  pass_odd,
  input  logic                  pass_census,
  input  logic [6:0]            pass_base,
  input  logic [10:0]           pass_limit,
  input  logic signed [12:0]    pass_start_reference,
  input  logic signed [12:0]    pass_start_other,
  output logic                  census_start,
  output logic                  census_window,

  input  logic [11:0]           pass_key,
  input  logic                  pass_tag,
  input  logic                  pass_last,

  // luma pool
  input  logic                  luma_head_valid,
  input  logic [SLOT_BITS-1:0]  luma_head_slot,
  output logic                  luma_take,
  output logic                  luma_release,
  output logic [SLOT_BITS-1:0]  luma_release_slot,
  output logic [SLOT_BITS-1:0]  luma_read_slot [4],
  output logic [3:0]            luma_read_byte [2],
  input  logic [7:0]            luma_read_data [4],

  // census queue space, returned per window
  input  logic [1:0]            pop_first,
  input  logic [1:0]            pop_second,

  // six-row columns to the census
  output logic                  column_valid,
  output logic                  column_window,
  output logic [6:0]            column_k,
  output logic [95:0]           column_luma,

  // every luma beat of the handing tile has been taken: one pulse a tile, in tile order
  output logic                  luma_tile_done,

  output logic                  busy
);

  localparam int CONTEXTS = 4;
  localparam int CURSORS = 4 * CONTEXTS;
  localparam logic [7:0] TILE_WORDS = 8'd99;
  localparam logic [7:0] RING_SPARE = 8'd29;
  localparam logic [6:0] REFERENCE_WORD = 7'd31;
  localparam logic [6:0] REFERENCE_COLUMNS = 7'd68;
  localparam logic [6:0] OTHER_COLUMNS = 7'd99;
  localparam logic [1:0] FIRST_QUEUE = 2'(CENSUS_FIRST_QUEUE);
  localparam logic [3:0] SECOND_QUEUE = 4'(CENSUS_SECOND_QUEUE);

  localparam logic [12:0] REFERENCE_OFFSET = 13'd31;

  function automatic logic [10:0] clamp_column(input logic signed [12:0] column, input logic [10:0] limit);
    if (column < 0) begin
      return '0;
    end
    if (column > $signed({2'b00, limit})) begin
      return limit;
    end
    return column[10:0];
  endfunction

  // contexts
  logic [CONTEXTS-1:0] context_active;
  logic [4:0]          context_pass [CONTEXTS];
  logic [6:0]          context_k [CONTEXTS];
  logic [6:0]          context_progress [CONTEXTS];
  logic [CONTEXTS-1:0] context_first;
  logic [CONTEXTS-1:0] context_odd;
  logic [CONTEXTS-1:0] context_census;
  logic [CONTEXTS-1:0] context_window;
  logic [CONTEXTS-1:0] context_ended;
  logic [6:0]          context_address [CONTEXTS];
  logic [10:0]         context_limit [CONTEXTS];

  // column position of each view of a context: 0 reference, 1 other
  logic signed [12:0] view_sum [CONTEXTS][2];
  logic [10:0]        view_column [CONTEXTS][2];
  logic [6:0]         view_final [CONTEXTS][2];
  logic [12:0]        view_origin [CONTEXTS][2];
  logic [11:0]        view_take_key [CONTEXTS][2];
  logic [CONTEXTS-1:0] context_tag;

  // cursors, four a context: reference and other view of the pass's first row, then of its second
  logic [CURSORS-1:0]   cursor_active;
  logic [CURSORS-1:0]   cursor_have;
  logic [SLOT_BITS-1:0] cursor_slot [CURSORS];
  logic [6:0]           cursor_address [CURSORS];
  logic [11:0]          cursor_key [CURSORS];

  logic [CURSORS-1:0]   cursor_ready;
  logic [CURSORS-1:0]   cursor_remaining;
  logic [CURSORS-1:0]   cursor_want;
  logic [CURSORS-1:0]   cursor_finish;

  // pass sequence
  logic [4:0] next_pass;
  logic       next_window;
  logic [1:0] window_free;
  logic [1:0] next_context;
  logic [CONTEXTS-1:0] context_free;
  logic       pass_accept;

  assign next_context = next_pass[1:0];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_free[c] = !context_active[c] && (cursor_active[4*c +: 4] == 4'b0000);
    end
  end

  // The clock stays on for the cycle after a release, so that the credit pulse ends.
  logic release_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= luma_release;
    end
  end

  assign busy = (context_active != '0) || (cursor_active != '0) || release_q;
  assign pass_ready = context_free[next_context] && (!pass_census || window_free[next_window]);
  assign pass_accept = pass_valid && pass_ready;
  assign census_start = pass_accept && pass_census;
  assign census_window = next_window;

  // step conditions
  logic [1:0]          first_reserved [2];
  logic [3:0]          second_reserved [2];
  logic [CONTEXTS-1:0] step_ready;
  logic [CONTEXTS-1:0] step_main;
  logic [CONTEXTS-1:0] step_ready_q;
  logic [CONTEXTS-1:0] step_main_q;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      logic [1:0] previous;
      logic [7:0] previous_progress;
      logic       order_ok;
      logic       cursors_ok;
      logic       pace_ok;
      logic       main;
      previous = 2'(c - 1);
      if (context_active[previous] && (context_pass[previous] == context_pass[c] - 5'd1)) begin
        previous_progress = {1'b0, context_progress[previous]};
      end else begin
        previous_progress = TILE_WORDS;
      end
      order_ok = (previous_progress + (context_first[c] ? RING_SPARE : 8'd0)) > {1'b0, context_k[c]};
      cursors_ok = cursor_ready[4*c + 1] && cursor_ready[4*c + 3];
      if (context_k[c] >= REFERENCE_WORD) begin
        cursors_ok = cursors_ok && cursor_ready[4*c] && cursor_ready[4*c + 2];
      end
      main = context_census[c] && (context_k[c] >= 7'(CENSUS_FIRST_WORD));
      pace_ok = !main
        || ((first_reserved[context_window[c]] < FIRST_QUEUE) && (second_reserved[context_window[c]] < SECOND_QUEUE));
      step_main[c] = main;
      step_ready[c] = context_active[c] && ({1'b0, context_k[c]} < TILE_WORDS) && order_ok && cursors_ok && pace_ok;
    end
  end

  // Port arbitration: paced steps first, then the rest. A granted step takes the port in the next
  // cycle (issue), where it reads its word, or writes it on a first fill pass, and reads its four
  // bytes from the pool. A read is written back in the cycle after the issue, so no step is granted
  // while a read issues.
  logic                issue_valid;
  logic                issue_write_only;
  logic [1:0]          issue_context;
  logic [6:0]          issue_address;
  logic                issue_odd;
  logic                issue_census;
  logic                issue_window;
  logic [6:0]          issue_k;
  logic [31:0]         issue_bytes;

  logic                write_due;
  logic [1:0]          write_context;
  logic [6:0]          write_address;
  logic                write_odd;
  logic                write_census;
  logic                write_window;
  logic [6:0]          write_k;
  logic [31:0]         write_bytes;

  logic                grant;
  logic [1:0]          grant_context;

  // Readiness is registered. Only a context's own step can make it stale, so a granted context
  // sits out the next decision and steps at most every other cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_ready_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        step_ready_q[c] <= step_ready[c] && !(grant && (grant_context == 2'(c)));
      end
    end
  end

  always_ff @(posedge clk) begin
    step_main_q <= step_main;
  end

  always_comb begin
    grant = 1'b0;
    grant_context = '0;
    if (!(issue_valid && !issue_write_only)) begin
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (step_ready_q[c]) begin
          grant = 1'b1;
          grant_context = 2'(c);
        end
      end
      for (int c = CONTEXTS - 1; c >= 0; c--) begin
        if (step_ready_q[c] && step_main_q[c]) begin
          grant_context = 2'(c);
        end
      end
    end
  end

  logic        grant_write_only;
  logic [6:0]  grant_k;
  logic [6:0]  grant_address;

  assign grant_write_only = context_first[grant_context];
  assign grant_k = context_k[grant_context];
  assign grant_address = context_address[grant_context];

  // The pool entries and byte positions are taken at the grant. A cursor of the granted context
  // can take a new beat in the issue cycle at the earliest, and its old entry is not written again
  // before the cycle after its release, so the issue still reads the granted bytes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      issue_write_only <= grant_write_only;
      issue_context <= grant_context;
      issue_address <= grant_address;
      issue_odd <= context_odd[grant_context];
      issue_census <= context_census[grant_context];
      issue_window <= context_window[grant_context];
      issue_k <= grant_k;
      for (int i = 0; i < 4; i++) begin
        luma_read_slot[i] <= cursor_slot[4*grant_context + i];
      end
      for (int v = 0; v < 2; v++) begin
        luma_read_byte[v] <= view_column[grant_context][v][3:0];
      end
    end
  end

  assign issue_bytes = {luma_read_data[3], luma_read_data[2], luma_read_data[1], luma_read_data[0]};

  // memory port
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic [63:0] merged_word;

  // new rows replace the two oldest slots: 0 and 1 on even passes, 2 and 3 on odd ones
  always_comb begin
    merged_word = memory_read_data;
    if (write_odd) begin
      merged_word[47:32] = write_bytes[15:0];
      merged_word[63:48] = write_bytes[31:16];
    end else begin
      merged_word[15:0] = write_bytes[15:0];
      merged_word[31:16] = write_bytes[31:16];
    end
  end

  always_comb begin
    memory_enable = write_due || issue_valid;
    memory_write = write_due || (issue_valid && issue_write_only);
    memory_address = write_due ? write_address : issue_address;
    memory_write_data = write_due ? merged_word : {32'd0, issue_bytes};
  end

  sgm_sram_128x64 u_memory (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else begin
      write_due <= issue_valid && !issue_write_only;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      write_context <= issue_context;
      write_address <= issue_address;
      write_odd <= issue_odd;
      write_census <= issue_census;
      write_window <= issue_window;
      write_k <= issue_k;
      write_bytes <= issue_bytes;
    end
  end

  // six-row column: the four stored rows oldest first, then the two new rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= write_due && write_census;
    end
  end

  always_ff @(posedge clk) begin
    if (write_due) begin
      column_window <= write_window;
      column_k <= write_k;
      if (write_odd) begin
        column_luma <= {write_bytes, memory_read_data[31:0], memory_read_data[63:32]};
      end else begin
        column_luma <= {write_bytes, memory_read_data[63:32], memory_read_data[31:0]};
      end
    end
  end

  // context state
  logic       progress_step;
  logic [1:0] progress_context;

  assign progress_step = write_due || (issue_valid && issue_write_only);
  assign progress_context = write_due ? write_context : issue_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_active <= '0;
      next_pass <= '0;
      next_window <= 1'b0;
      window_free <= 2'b11;
    end else begin
      if (pass_accept) begin
        context_active[next_context] <= 1'b1;
        next_pass <= next_pass + 5'd1;
        if (pass_census) begin
          next_window <= !next_window;
          window_free[next_window] <= 1'b0;
        end
      end
      if (progress_step && ({1'b0, context_progress[progress_context]} == TILE_WORDS - 8'd1)) begin
        context_active[progress_context] <= 1'b0;
        if (context_census[progress_context]) begin
          window_free[context_window[progress_context]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_accept) begin
      context_pass[next_context] <= next_pass;
      context_k[next_context] <= '0;
      context_ended[next_context] <= 1'b0;
      context_progress[next_context] <= '0;
      context_first[next_context] <= pass_first;
      context_odd[next_context] <= pass_odd;
      context_census[next_context] <= pass_census;
      context_window[next_context] <= next_window;
      context_address[next_context] <= pass_base;
      context_limit[next_context] <= pass_limit;
    end
    if (grant) begin
      context_k[grant_context] <= grant_k + 7'd1;
      context_ended[grant_context] <= ({1'b0, grant_k} == TILE_WORDS - 8'd1);
      context_address[grant_context] <= grant_address + 7'd1;
    end
    if (progress_step) begin
      context_progress[progress_context] <= context_progress[progress_context] + 7'd1;
    end
  end

  // census queue reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        first_reserved[w] <= '0;
        second_reserved[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        logic reserve;
        reserve = grant && step_main_q[grant_context] && (context_window[grant_context] == 1'(w));
        if (reserve && !pop_first[w]) begin
          first_reserved[w] <= first_reserved[w] + 2'd1;
        end else if (!reserve && pop_first[w]) begin
          first_reserved[w] <= first_reserved[w] - 2'd1;
        end
        if (reserve && !pop_second[w]) begin
          second_reserved[w] <= second_reserved[w] + 4'd1;
        end else if (!reserve && pop_second[w]) begin
          second_reserved[w] <= second_reserved[w] - 4'd1;
        end
      end
    end
  end

  // cursor state seen by the steps and the hand-out
  always_comb begin
    for (int j = 0; j < CURSORS; j++) begin
      logic [10:0] column;
      column = view_column[j / 4][j % 2];
      cursor_ready[j] = cursor_active[j] && cursor_have[j] && (column[10:4] == cursor_address[j]);
      cursor_remaining[j] = cursor_active[j] && (!cursor_have[j] || (cursor_address[j] != view_final[j / 4][j % 2]));
      cursor_want[j] = cursor_remaining[j] && (!cursor_have[j] || (column[10:4] != cursor_address[j]));
      cursor_finish[j] = cursor_active[j] && context_ended[j / 4];
    end
  end

  // key of the beat that a take would give each view
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int v = 0; v < 2; v++) begin
        view_take_key[c][v] = 12'(view_origin[c][v] + {2'b00, view_column[c][v][10:4], 4'd0} + 13'd16);
      end
    end
  end

  // Owner of the pool's oldest beat: the cursor of the handing tile whose next beat has the lowest
  // key, then the oldest pass, then the lowest cursor. A pass that is offered but not yet accepted
  // owns every key from its own base on, so a candidate above that base waits. The search takes two
  // cycles: each context's best cursor, then the best context.
  logic                hand_tag;
  logic [1:0]          tile_complete;
  logic [CURSORS-1:0]  candidate;
  logic [15:0]         rank [CURSORS];
  logic [CURSORS-1:0]  tree_valid [3];
  logic [15:0]         tree_rank [3][CURSORS];
  logic [3:0]          tree_index [3][CURSORS];
  logic [CURSORS-1:0]  tree_want [3];

  always_comb begin
    for (int j = 0; j < CURSORS; j++) begin
      logic [1:0] age;
      age = 2'(context_pass[j / 4] - next_pass);
      candidate[j] = cursor_remaining[j] && (context_tag[j / 4] == hand_tag);
      rank[j] = {cursor_key[j], age, 2'(j % 4)};
    end
    for (int j = 0; j < CURSORS; j++) begin
      tree_valid[0][j] = candidate[j];
      tree_rank[0][j] = rank[j];
      tree_index[0][j] = 4'(j);
      tree_want[0][j] = cursor_want[j];
    end
    for (int l = 0; l < 2; l++) begin
      for (int n = 0; n < CURSORS; n++) begin
        tree_valid[l+1][n] = 1'b0;
        tree_rank[l+1][n] = '0;
        tree_index[l+1][n] = '0;
        tree_want[l+1][n] = 1'b0;
      end
      for (int n = 0; n < (CURSORS >> (l + 1)); n++) begin
        logic low;
        low = tree_valid[l][2*n] && (!tree_valid[l][2*n+1] || (tree_rank[l][2*n] <= tree_rank[l][2*n+1]));
        tree_valid[l+1][n] = tree_valid[l][2*n] || tree_valid[l][2*n+1];
        tree_rank[l+1][n] = low ? tree_rank[l][2*n] : tree_rank[l][2*n+1];
        tree_index[l+1][n] = low ? tree_index[l][2*n] : tree_index[l][2*n+1];
        tree_want[l+1][n] = low ? tree_want[l][2*n] : tree_want[l][2*n+1];
      end
    end
  end

  // best cursor of each context, with the offered pass of the same cycle
  logic [CONTEXTS-1:0] best_valid_q;
  logic [15:0]         best_rank_q [CONTEXTS];
  logic [3:0]          best_index_q [CONTEXTS];
  logic [CONTEXTS-1:0] best_want_q;
  logic                offered_q;
  logic [11:0]         offered_key_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid_q <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        best_valid_q[c] <= tree_valid[2][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      best_rank_q[c] <= tree_rank[2][c];
      best_index_q[c] <= tree_index[2][c];
      best_want_q[c] <= tree_want[2][c];
    end
    offered_q <= pass_valid && (pass_tag == hand_tag);
    offered_key_q <= pass_key;
  end

  // best context; the compare with the offered pass runs beside it
  logic [CONTEXTS-1:0] final_valid [3];
  logic [15:0]         final_rank [3][CONTEXTS];
  logic [3:0]          final_index [3][CONTEXTS];
  logic [CONTEXTS-1:0] final_want [3];
  logic [CONTEXTS-1:0] final_above [3];
  logic                owner_found;
  logic [3:0]          owner;
  logic                owner_want;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      final_valid[0][c] = best_valid_q[c];
      final_rank[0][c] = best_rank_q[c];
      final_index[0][c] = best_index_q[c];
      final_want[0][c] = best_want_q[c];
      final_above[0][c] = offered_q && (best_rank_q[c][15:4] > offered_key_q);
    end
    for (int l = 0; l < 2; l++) begin
      for (int n = 0; n < CONTEXTS; n++) begin
        final_valid[l+1][n] = 1'b0;
        final_rank[l+1][n] = '0;
        final_index[l+1][n] = '0;
        final_want[l+1][n] = 1'b0;
        final_above[l+1][n] = 1'b0;
      end
      for (int n = 0; n < (CONTEXTS >> (l + 1)); n++) begin
        logic low;
        low = final_valid[l][2*n] && (!final_valid[l][2*n+1] || (final_rank[l][2*n] <= final_rank[l][2*n+1]));
        final_valid[l+1][n] = final_valid[l][2*n] || final_valid[l][2*n+1];
        final_rank[l+1][n] = low ? final_rank[l][2*n] : final_rank[l][2*n+1];
        final_index[l+1][n] = low ? final_index[l][2*n] : final_index[l][2*n+1];
        final_want[l+1][n] = low ? final_want[l][2*n] : final_want[l][2*n+1];
        final_above[l+1][n] = low ? final_above[l][2*n] : final_above[l][2*n+1];
      end
    end
    owner = final_index[2][0];
    owner_found = final_valid[2][0] && !final_above[2][0];
    owner_want = final_want[2][0];
  end

  // The owner is registered, so it reflects the cursors of two cycles back. Only a take or an
  // accepted pass changes the keys, and an offered pass is already counted, so the two cycles after
  // a take are skipped. A cursor's want only falls at its own take, so the registered want of the
  // owner can be late by two cycles but is never wrong.
  logic       owner_valid_q;
  logic [3:0] owner_q;
  logic       owner_want_q;
  logic       take;
  logic [1:0] take_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid_q <= 1'b0;
      take_q <= '0;
    end else begin
      owner_valid_q <= owner_found;
      take_q <= {take_q[0], take};
    end
  end

  always_ff @(posedge clk) begin
    owner_q <= owner;
    owner_want_q <= owner_want;
  end

  assign take = owner_valid_q && owner_want_q && (take_q == 2'b00) && luma_head_valid;
  assign luma_take = take;

  // The handing tile moves on once its last pass is accepted and none of its cursors needs a beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hand_tag <= 1'b0;
      tile_complete <= '0;
    end else begin
      if (pass_accept && pass_last) begin
        tile_complete[pass_tag] <= 1'b1;
      end
      if (tile_complete[hand_tag] && !(|candidate)) begin
        tile_complete[hand_tag] <= 1'b0;
        hand_tag <= !hand_tag;
      end
    end
  end

  assign luma_tile_done = tile_complete[hand_tag] && !(|candidate);

  // entry release, one a cycle: the old entry of a take, else a finished cursor's
  logic       finish_any;
  logic [3:0] finish_cursor;

  always_comb begin
    finish_any = 1'b0;
    finish_cursor = '0;
    for (int j = CURSORS - 1; j >= 0; j--) begin
      if (cursor_finish[j]) begin
        finish_any = 1'b1;
        finish_cursor = 4'(j);
      end
    end
    if (take && cursor_have[owner_q]) begin
      luma_release = 1'b1;
      luma_release_slot = cursor_slot[owner_q];
    end else begin
      luma_release = finish_any && cursor_have[finish_cursor];
      luma_release_slot = cursor_slot[finish_cursor];
    end
  end

  // cursor state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_active <= '0;
      cursor_have <= '0;
    end else begin
      for (int j = 0; j < CURSORS; j++) begin
        if (pass_accept && (next_context == 2'(j / 4))) begin
          cursor_active[j] <= 1'b1;
          cursor_have[j] <= 1'b0;
        end else if (take && (owner_q == 4'(j))) begin
          cursor_have[j] <= 1'b1;
        end else if (finish_any && !(take && cursor_have[owner_q]) && (finish_cursor == 4'(j))) begin
          cursor_active[j] <= 1'b0;
          cursor_have[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CURSORS; j++) begin
      if (pass_accept && (next_context == 2'(j / 4))) begin
        cursor_key[j] <= 12'(pass_key + ((j % 2 == 1) ? 12'd0 : 12'(REFERENCE_OFFSET)));
      end else if (take && (owner_q == 4'(j))) begin
        cursor_key[j] <= view_take_key[j / 4][j % 2];
      end
      if (take && (owner_q == 4'(j))) begin
        cursor_slot[j] <= luma_head_slot;
        cursor_address[j] <= view_column[j / 4][j % 2][10:4];
      end
    end
  end

  // view columns: the clamped column follows the sum without a full compare, zero while the sum is
  // negative, then one step a column until it sticks at the last image column
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int v = 0; v < 2; v++) begin
        logic signed [12:0] start;
        logic [12:0]        offset;
        logic [6:0]         length;
        logic [10:0]        last_column;
        logic               consume;
        start = (v == 1) ? pass_start_other : pass_start_reference;
        offset = (v == 1) ? 13'd0 : REFERENCE_OFFSET;
        length = (v == 1) ? OTHER_COLUMNS : REFERENCE_COLUMNS;
        last_column = clamp_column(start + $signed({6'd0, length}) - 13'sd1, pass_limit);
        consume = grant && (grant_context == 2'(c)) && ((v == 1) || (context_k[c] >= REFERENCE_WORD));
        if (pass_accept && (next_context == 2'(c))) begin
          view_sum[c][v] <= start;
          view_column[c][v] <= clamp_column(start, pass_limit);
          view_final[c][v] <= last_column[10:4];
          view_origin[c][v] <= {1'b0, pass_key} + offset - start;
        end else if (consume) begin
          view_sum[c][v] <= view_sum[c][v] + 13'sd1;
          if (view_sum[c][v][12]) begin
            view_column[c][v] <= '0;
          end else if (view_column[c][v] != context_limit[c]) begin
            view_column[c][v] <= view_column[c][v] + 11'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_accept) begin
      context_tag[next_context] <= pass_tag;
    end
  end

endmodule
