// Luma line buffer. One 64-bit word per tile column holds four luma rows of both views, and each
// pass over a tile's 99 words reads a word, adds the two rows that the landing delivers, hands the
// six-row column to the census and writes the four newest rows back. Four contexts run passes in
// order; a pass follows its predecessor word by word, and a tile's first pass follows the previous
// tile's last pass 29 words behind, because tile bases step through the 128-word ring by 99.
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

  // luma landing
  input  logic [6:0]            luma_fetch_count,
  input  logic                  luma_fetch_open,
  input  logic [LUMA_BEATS-1:0] luma_link_valid,
  output logic                  luma_request,
  output logic [1:0]            luma_request_type,
  output logic [5:0]            luma_request_fetch,
  output logic [SLOT_BITS-1:0]  luma_request_slot,
  input  logic [127:0]          luma_response_data,
  input  logic [SLOT_BITS-1:0]  luma_response_slot,

  // census queue space, returned per window
  input  logic [1:0]            pop_first,
  input  logic [1:0]            pop_second,

  // six-row columns to the census
  output logic                  column_valid,
  output logic                  column_window,
  output logic [6:0]            column_k,
  output logic [95:0]           column_luma,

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

  localparam logic [1:0] REQUEST_HEAD = 2'd0;
  localparam logic [1:0] REQUEST_NEXT = 2'd1;
  localparam logic [1:0] REQUEST_FINISH = 2'd2;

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
  logic [6:0]          context_address [CONTEXTS];
  logic [10:0]         context_limit [CONTEXTS];

  // cursors, four a context: reference and other view of the pass's first row, then of its second
  logic [CURSORS-1:0]        cursor_active;
  logic [CURSORS-1:0]        cursor_have;
  logic [CURSORS-1:0]        cursor_wait;
  logic [6:0]                cursor_fetch [CURSORS];
  logic signed [12:0]        cursor_sum [CURSORS];
  logic [10:0]               cursor_column [CURSORS];
  logic [6:0]                cursor_index [CURSORS];
  logic [6:0]                cursor_address [CURSORS];
  logic [SLOT_BITS-1:0]      cursor_slot [CURSORS];
  logic [127:0]              cursor_data [CURSORS];

  logic [CURSORS-1:0]        cursor_ready;
  logic [7:0]                cursor_byte [CURSORS];
  logic [CURSORS-1:0]        cursor_done;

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

  assign busy = (context_active != '0) || (cursor_active != '0);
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

  // port arbitration: a pending write first, then paced steps, then the rest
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
    if (!write_due) begin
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
  logic [31:0] grant_bytes;
  logic        grant_reference;

  assign grant_write_only = context_first[grant_context];
  assign grant_k = context_k[grant_context];
  assign grant_address = context_address[grant_context];
  assign grant_reference = (grant_k >= REFERENCE_WORD);
  assign grant_bytes = {cursor_byte[4*grant_context + 3], cursor_byte[4*grant_context + 2],
                        cursor_byte[4*grant_context + 1], cursor_byte[4*grant_context]};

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
    memory_enable = write_due || grant;
    memory_write = write_due || (grant && grant_write_only);
    memory_address = write_due ? write_address : grant_address;
    memory_write_data = write_due ? merged_word : {32'd0, grant_bytes};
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
      write_due <= grant && !grant_write_only;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      write_context <= grant_context;
      write_address <= grant_address;
      write_odd <= context_odd[grant_context];
      write_census <= context_census[grant_context];
      write_window <= context_window[grant_context];
      write_k <= grant_k;
      write_bytes <= grant_bytes;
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

  assign progress_step = write_due || (grant && grant_write_only);
  assign progress_context = write_due ? write_context : grant_context;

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

  // cursor outputs
  always_comb begin
    for (int j = 0; j < CURSORS; j++) begin
      logic [6:0] length;
      length = j[0] ? OTHER_COLUMNS : REFERENCE_COLUMNS;
      cursor_done[j] = (cursor_index[j] == length);
      cursor_ready[j] = cursor_active[j] && cursor_have[j] && !cursor_wait[j] && !cursor_done[j]
        && (cursor_column[j][10:4] == cursor_address[j]);
      cursor_byte[j] = cursor_data[j][8*cursor_column[j][3:0] +: 8];
    end
  end

  // cursor requests to the landing, one a cycle, from registered arrival flags
  logic [CURSORS-1:0] head_arrived;
  logic [CURSORS-1:0] next_arrived;
  logic [CURSORS-1:0] want_head;
  logic [CURSORS-1:0] want_next;
  logic [CURSORS-1:0] want_finish;
  logic               request_any;
  logic [3:0]         request_cursor;
  logic [1:0]         request_type;

  always_ff @(posedge clk) begin
    for (int j = 0; j < CURSORS; j++) begin
      logic [6:0] behind;
      behind = luma_fetch_count - cursor_fetch[j];
      head_arrived[j] <= cursor_active[j] && !cursor_have[j]
        && (((behind != 7'd0) && !behind[6]) || ((behind == 7'd0) && luma_fetch_open));
      next_arrived[j] <= cursor_have[j] && luma_link_valid[cursor_slot[j]];
    end
  end

  // Wants are registered like the step readiness: a cursor's own request is the only thing that can
  // make them stale, so the granted cursor is masked for one decision.
  logic [CURSORS-1:0] want_head_q;
  logic [CURSORS-1:0] want_next_q;
  logic [CURSORS-1:0] want_finish_q;

  always_comb begin
    for (int j = 0; j < CURSORS; j++) begin
      logic idle;
      idle = cursor_active[j] && !cursor_wait[j];
      want_head[j] = idle && !cursor_have[j] && head_arrived[j];
      want_next[j] = idle && cursor_have[j] && !cursor_done[j]
        && (cursor_column[j][10:4] != cursor_address[j]) && next_arrived[j];
      want_finish[j] = idle && cursor_have[j] && cursor_done[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      want_head_q <= '0;
      want_next_q <= '0;
      want_finish_q <= '0;
    end else begin
      for (int j = 0; j < CURSORS; j++) begin
        logic taken;
        taken = request_any && (request_cursor == 4'(j));
        want_head_q[j] <= want_head[j] && !taken;
        want_next_q[j] <= want_next[j] && !taken;
        want_finish_q[j] <= want_finish[j] && !taken;
      end
    end
  end

  // lowest requesting cursor, found by a tree that carries the request type along
  logic [CURSORS-1:0] tree_want [5];
  logic [CURSORS-1:0] tree_finish [5];
  logic [CURSORS-1:0] tree_next [5];
  logic [3:0]         tree_index [5][CURSORS];

  always_comb begin
    for (int j = 0; j < CURSORS; j++) begin
      tree_want[0][j] = want_head_q[j] || want_next_q[j] || want_finish_q[j];
      tree_finish[0][j] = want_finish_q[j];
      tree_next[0][j] = want_next_q[j];
      tree_index[0][j] = '0;
    end
    for (int l = 0; l < 4; l++) begin
      for (int n = 0; n < CURSORS; n++) begin
        tree_want[l+1][n] = 1'b0;
        tree_finish[l+1][n] = 1'b0;
        tree_next[l+1][n] = 1'b0;
        tree_index[l+1][n] = '0;
      end
      for (int n = 0; n < (CURSORS >> (l + 1)); n++) begin
        logic low;
        low = tree_want[l][2*n];
        tree_want[l+1][n] = low || tree_want[l][2*n+1];
        tree_finish[l+1][n] = low ? tree_finish[l][2*n] : tree_finish[l][2*n+1];
        tree_next[l+1][n] = low ? tree_next[l][2*n] : tree_next[l][2*n+1];
        tree_index[l+1][n] = low ? tree_index[l][2*n] : tree_index[l][2*n+1];
        tree_index[l+1][n][l] = !low;
      end
    end
    request_any = tree_want[4][0];
    request_cursor = tree_index[4][0];
    if (tree_finish[4][0]) begin
      request_type = REQUEST_FINISH;
    end else if (tree_next[4][0]) begin
      request_type = REQUEST_NEXT;
    end else begin
      request_type = REQUEST_HEAD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_request <= 1'b0;
    end else begin
      luma_request <= request_any;
    end
  end

  always_ff @(posedge clk) begin
    luma_request_type <= request_type;
    luma_request_fetch <= cursor_fetch[request_cursor][5:0];
    luma_request_slot <= cursor_slot[request_cursor];
  end

  // responses arrive three cycles after the request is chosen
  logic [2:0] response_valid;
  logic [3:0] response_cursor [3];
  logic [2:0] response_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= '0;
    end else begin
      response_valid[0] <= request_any && (request_type != REQUEST_FINISH);
      response_valid[2:1] <= response_valid[1:0];
    end
  end

  always_ff @(posedge clk) begin
    response_cursor[0] <= request_cursor;
    response_cursor[1] <= response_cursor[0];
    response_cursor[2] <= response_cursor[1];
    response_next[0] <= (request_type == REQUEST_NEXT);
    response_next[2:1] <= response_next[1:0];
  end

  // cursor state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_active <= '0;
      cursor_have <= '0;
      cursor_wait <= '0;
    end else begin
      for (int j = 0; j < CURSORS; j++) begin
        if (pass_accept && (next_context == 2'(j / 4))) begin
          cursor_active[j] <= 1'b1;
          cursor_have[j] <= 1'b0;
          cursor_wait[j] <= 1'b0;
        end else if (request_any && (request_cursor == 4'(j))) begin
          cursor_have[j] <= 1'b0;
          if (want_finish_q[j]) begin
            cursor_active[j] <= 1'b0;
          end else begin
            cursor_wait[j] <= 1'b1;
          end
        end else if (response_valid[2] && (response_cursor[2] == 4'(j))) begin
          cursor_have[j] <= 1'b1;
          cursor_wait[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < CURSORS; j++) begin
      logic consume;
      logic signed [12:0] start;
      logic signed [12:0] following;
      start = j[0] ? pass_start_other : pass_start_reference;
      following = cursor_sum[j] + 13'sd1;
      // the clamped column follows the sum without a full compare: zero while the sum is negative,
      // then one step a column until it sticks at the last image column
      consume = grant && (grant_context == 2'(j / 4)) && (j[0] || grant_reference);
      if (pass_accept && (next_context == 2'(j / 4))) begin
        cursor_fetch[j] <= {next_pass, 2'(j % 4)};
        cursor_sum[j] <= start;
        cursor_column[j] <= clamp_column(start, pass_limit);
        cursor_index[j] <= '0;
      end else if (consume) begin
        cursor_sum[j] <= following;
        if (cursor_sum[j][12]) begin
          cursor_column[j] <= '0;
        end else if (cursor_column[j] != context_limit[j / 4]) begin
          cursor_column[j] <= cursor_column[j] + 11'd1;
        end
        cursor_index[j] <= cursor_index[j] + 7'd1;
      end
      if (response_valid[2] && (response_cursor[2] == 4'(j))) begin
        cursor_data[j] <= luma_response_data;
        cursor_slot[j] <= luma_response_slot;
        cursor_address[j] <= response_next[2] ? cursor_address[j] + 7'd1 : cursor_column[j][10:4];
      end
    end
  end

endmodule
