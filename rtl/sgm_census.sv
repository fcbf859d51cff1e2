// Census and cost unit. Each of two census windows takes the six-row columns of one pass at a time
// and makes the 5x5 census of both views for both rows of the pair. Every step's result waits in a
// short queue of its window and row: a row's first 31 other-view values go on into the row's bank,
// and the rest are taken by the row's pixel slots, so a row starts with its full 32-entry history.
// A slot sequencer interleaves the pair's two rows, GROUPS cycles a pixel, and LANES Hamming units
// turn a group of the history into costs.
module sgm_census
  import sgm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // pass start on a window, with the pass's tile
  input  logic                     census_start,
  input  logic                     census_window,
  input  logic                     census_tag,
  input  logic                     census_eye,
  input  logic [7:0]               census_p1,
  input  logic [7:0]               census_p2,
  input  logic [9:0]               census_threshold,
  input  logic [4:0]               census_pair,
  input  logic                     census_last,

  // six-row columns from the line buffer
  input  logic                     column_valid,
  input  logic                     column_window,
  input  logic [6:0]               column_k,
  input  logic [95:0]              column_luma,
  output logic [1:0]               pop_first,
  output logic [1:0]               pop_second,

  // tile rows towards the fill
  input  logic                     row_room,
  output logic                     row_start,
  output logic                     tile_finished,

  // cost stream
  output logic                     cost_valid,
  output logic [GROUP_BITS-1:0]    cost_group,
  output logic                     cost_row,
  output logic [5:0]               cost_x,
  output logic [6:0]               cost_y,
  output logic [LANES*COST_BITS-1:0] cost_lanes,
  output logic [7:0]               cost_p1,
  output logic [7:0]               cost_p2,
  output logic [9:0]               cost_threshold,
  output logic                     cost_tag
);

  localparam int BANK = 31;
  localparam int HISTORY = 32;
  localparam logic [6:0] FIRST_WORD = 7'(CENSUS_FIRST_WORD);
  localparam logic [6:0] PIXEL_WORD = 7'(CENSUS_FIRST_WORD + BANK);
  localparam int FIRST_COUNT_BITS = $clog2(CENSUS_FIRST_QUEUE + 1);
  localparam int SECOND_COUNT_BITS = $clog2(CENSUS_SECOND_QUEUE + 1);

  typedef logic [CENSUS_BITS-1:0] census_t;

  typedef struct packed {
    logic       tag;
    logic       eye;
    logic [7:0] p1;
    logic [7:0] p2;
    logic [9:0] threshold;
    logic [4:0] pair;
    logic       last;
  } row_info_t;

  // a queue entry: the census of one step for one row, and whether it belongs in the bank
  typedef struct packed {
    logic    preload;
    census_t reference_view;
    census_t other_view;
  } entry_t;

  // 24 neighbours in raster order, a bit set where the neighbour is darker than the centre
  function automatic census_t census_of(input logic [7:0] pixel [5][5]);
    census_t bits;
    int      i;
    i = 0;
    bits = '0;
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        if ((dy != 2) || (dx != 2)) begin
          bits[i] = (pixel[dy][dx] < pixel[2][2]);
          i++;
        end
      end
    end
    return bits;
  endfunction

  // windows: four stored columns each, the fifth is the incoming one
  logic [95:0] window_columns [2][4];
  row_info_t   window_info [2];

  always_ff @(posedge clk) begin
    if (census_start) begin
      window_info[census_window] <= '{tag: census_tag, eye: census_eye, p1: census_p1, p2: census_p2,
                                      threshold: census_threshold, pair: census_pair, last: census_last};
    end
    if (column_valid) begin
      window_columns[column_window][0] <= window_columns[column_window][1];
      window_columns[column_window][1] <= window_columns[column_window][2];
      window_columns[column_window][2] <= window_columns[column_window][3];
      window_columns[column_window][3] <= column_luma;
    end
  end

  // census of both views for both rows
  entry_t first_push;
  entry_t second_push;

  always_comb begin
    logic [95:0] columns [5];
    logic [7:0]  pixel [5][5];
    for (int c = 0; c < 4; c++) begin
      columns[c] = window_columns[column_window][c];
    end
    columns[4] = column_luma;
    first_push.preload = (column_k < PIXEL_WORD);
    second_push.preload = (column_k < PIXEL_WORD);
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*dy +: 8];
      end
    end
    first_push.reference_view = census_of(pixel);
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*dy + 8 +: 8];
      end
    end
    first_push.other_view = census_of(pixel);
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*(dy + 1) +: 8];
      end
    end
    second_push.reference_view = census_of(pixel);
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*(dy + 1) + 8 +: 8];
      end
    end
    second_push.other_view = census_of(pixel);
  end

  logic push;

  assign push = column_valid && (column_k >= FIRST_WORD);

  // Step queues of each window and row, head at entry 0. The line buffer reserves an entry in both
  // queues of the window for every step from word CENSUS_FIRST_WORD on, and a pop returns it. The
  // pixels of a row leave by its slots, and the preload values leave into the row's bank once the
  // bank has been loaded into the history, which also holds the next pass's preload back.
  entry_t                       first_queue [2][CENSUS_FIRST_QUEUE];
  logic [FIRST_COUNT_BITS-1:0]  first_count [2];
  entry_t                       second_queue [2][CENSUS_SECOND_QUEUE];
  logic [SECOND_COUNT_BITS-1:0] second_count [2];

  logic first_take;
  logic second_take;
  logic first_move;
  logic second_move;
  logic first_window;
  logic second_window;
  logic first_bank_window;
  logic second_bank_window;

  assign pop_first[0] = (first_take && !first_window) || (first_move && !first_bank_window);
  assign pop_first[1] = (first_take && first_window) || (first_move && first_bank_window);
  assign pop_second[0] = (second_take && !second_window) || (second_move && !second_bank_window);
  assign pop_second[1] = (second_take && second_window) || (second_move && second_bank_window);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        first_count[w] <= '0;
        second_count[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        logic here;
        here = push && (column_window == 1'(w));
        first_count[w] <= first_count[w] + FIRST_COUNT_BITS'(here) - FIRST_COUNT_BITS'(pop_first[w]);
        second_count[w] <= second_count[w] + SECOND_COUNT_BITS'(here) - SECOND_COUNT_BITS'(pop_second[w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      logic here;
      here = push && (column_window == 1'(w));
      for (int e = 0; e < CENSUS_FIRST_QUEUE; e++) begin
        if (here && (FIRST_COUNT_BITS'(e) == first_count[w] - FIRST_COUNT_BITS'(pop_first[w]))) begin
          first_queue[w][e] <= first_push;
        end else if (pop_first[w] && (e < CENSUS_FIRST_QUEUE - 1)) begin
          first_queue[w][e] <= first_queue[w][(e + 1) % CENSUS_FIRST_QUEUE];
        end
      end
      for (int e = 0; e < CENSUS_SECOND_QUEUE; e++) begin
        if (here && (SECOND_COUNT_BITS'(e) == second_count[w] - SECOND_COUNT_BITS'(pop_second[w]))) begin
          second_queue[w][e] <= second_push;
        end else if (pop_second[w] && (e < CENSUS_SECOND_QUEUE - 1)) begin
          second_queue[w][e] <= second_queue[w][(e + 1) % CENSUS_SECOND_QUEUE];
        end
      end
    end
  end

  // heads that hold a pixel
  logic first_pixel [2];
  logic second_pixel [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      first_pixel[w] = (first_count[w] != '0) && !first_queue[w][0].preload;
      second_pixel[w] = (second_count[w] != '0) && !second_queue[w][0].preload;
    end
  end

  // slot sequencer: the first row decides at phase 0, the second at phase GROUPS
  localparam int PHASE_BITS = $clog2(2 * GROUPS);
  localparam logic [PHASE_BITS-1:0] FIRST_PREPARE = PHASE_BITS'(2 * GROUPS - 1);
  localparam logic [PHASE_BITS-1:0] SECOND_PREPARE = PHASE_BITS'(GROUPS - 1);

  logic [PHASE_BITS-1:0] phase;
  logic [5:0] first_x;
  logic [5:0] second_x;
  logic       first_can;
  logic       second_can;
  logic [6:0] first_ahead;
  logic [6:0] second_needed;

  // Each decision is prepared in the cycle before its slot. Queues only fill meanwhile and the
  // positions and row_room only change with the decisions, so the early look is exact or late.
  logic first_ready;
  logic second_ready;

  always_comb begin
    first_ahead = (first_x == 6'd63) ? 7'd63 : {1'b0, first_x} + 7'd1;
    second_needed = {1'b0, second_x} + 7'(ROW_SKEW);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_ready <= 1'b0;
      second_ready <= 1'b0;
    end else begin
      first_ready <= (phase == FIRST_PREPARE) && first_pixel[first_window]
        && ((first_window == second_window) || ({1'b0, second_x} > first_ahead))
        && ((first_x != 6'd0) || row_room);
      second_ready <= (phase == SECOND_PREPARE) && second_pixel[second_window]
        && ((first_window != second_window) || ({1'b0, first_x} > second_needed))
        && ((second_x != 6'd0) || row_room);
    end
  end

  assign first_can = first_ready;
  assign second_can = second_ready;

  assign first_take = first_can;
  assign second_take = second_can;
  assign row_start = (first_can && (first_x == 6'd0)) || (second_can && (second_x == 6'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      first_x <= '0;
      second_x <= '0;
      first_window <= 1'b0;
      second_window <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      if (first_can) begin
        first_x <= first_x + 6'd1;
        if (first_x == 6'd63) begin
          first_window <= !first_window;
        end
      end
      if (second_can) begin
        second_x <= second_x + 6'd1;
        if (second_x == 6'd63) begin
          second_window <= !second_window;
        end
      end
    end
  end

  // Banks of the next rows' first 31 other-view values. A bank is emptied when its row loads it at
  // pixel 0, and then takes the preload of the next pass, which comes from the other window.
  census_t    first_bank [BANK];
  census_t    second_bank [BANK];
  logic [4:0] first_bank_count;
  logic [4:0] second_bank_count;
  logic       first_load;
  logic       second_load;

  assign first_load = first_can && (first_x == 6'd0);
  assign second_load = second_can && (second_x == 6'd0);
  assign first_move = !first_load && (first_bank_count != 5'(BANK)) && (first_count[first_bank_window] != '0)
    && first_queue[first_bank_window][0].preload;
  assign second_move = !second_load && (second_bank_count != 5'(BANK)) && (second_count[second_bank_window] != '0)
    && second_queue[second_bank_window][0].preload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank_count <= '0;
      second_bank_count <= '0;
      first_bank_window <= 1'b0;
      second_bank_window <= 1'b0;
    end else begin
      if (first_load) begin
        first_bank_count <= '0;
      end else if (first_move) begin
        first_bank_count <= first_bank_count + 5'd1;
        if (first_bank_count == 5'(BANK - 1)) begin
          first_bank_window <= !first_bank_window;
        end
      end
      if (second_load) begin
        second_bank_count <= '0;
      end else if (second_move) begin
        second_bank_count <= second_bank_count + 5'd1;
        if (second_bank_count == 5'(BANK - 1)) begin
          second_bank_window <= !second_bank_window;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_move) begin
      for (int m = 0; m < BANK - 1; m++) begin
        first_bank[m] <= first_bank[m + 1];
      end
      first_bank[BANK - 1] <= first_queue[first_bank_window][0].other_view;
    end
    if (second_move) begin
      for (int m = 0; m < BANK - 1; m++) begin
        second_bank[m] <= second_bank[m + 1];
      end
      second_bank[BANK - 1] <= second_queue[second_bank_window][0].other_view;
    end
  end

  // histories of the two rows, entry m holding other-view column x + 2 + m
  census_t   first_history [HISTORY];
  census_t   second_history [HISTORY];
  census_t   first_centre;
  census_t   second_centre;
  row_info_t first_info;
  row_info_t second_info;

  always_ff @(posedge clk) begin
    if (first_can) begin
      for (int m = 0; m < HISTORY - 1; m++) begin
        first_history[m] <= (first_x == 6'd0) ? first_bank[m] : first_history[m + 1];
      end
      first_history[HISTORY - 1] <= first_queue[first_window][0].other_view;
      first_centre <= first_queue[first_window][0].reference_view;
      if (first_x == 6'd0) begin
        first_info <= window_info[first_window];
      end
    end
    if (second_can) begin
      for (int m = 0; m < HISTORY - 1; m++) begin
        second_history[m] <= (second_x == 6'd0) ? second_bank[m] : second_history[m + 1];
      end
      second_history[HISTORY - 1] <= second_queue[second_window][0].other_view;
      second_centre <= second_queue[second_window][0].reference_view;
      if (second_x == 6'd0) begin
        second_info <= window_info[second_window];
      end
    end
  end

  // GROUPS groups a pixel
  logic                  emit_valid;
  logic [GROUP_BITS-1:0] emit_group;
  logic       emit_row;
  logic [5:0] emit_x;
  logic       emit_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_group <= '0;
    end else begin
      if (first_can || second_can) begin
        emit_valid <= 1'b1;
        emit_group <= '0;
      end else if (emit_group == GROUP_BITS'(GROUPS - 1)) begin
        emit_valid <= 1'b0;
      end else begin
        emit_group <= emit_group + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_can) begin
      emit_row <= 1'b0;
      emit_x <= first_x;
      emit_end <= 1'b0;
    end else if (second_can) begin
      emit_row <= 1'b1;
      emit_x <= second_x;
      emit_end <= (second_x == 6'd63) && second_info.last;
    end
  end

  // Select a group of the history. Lane i takes k = LANES * group + i for the right eye and
  // HISTORY - 1 - k for the left, which is lane LANES - 1 - i's entry of the mirrored group. So
  // every lane reads from its own entries, with the group mirrored for the left eye, and the left
  // eye's lanes are put back in order when the costs leave.
  row_info_t             emit_info;
  census_t               emit_centre;
  census_t               emit_lane [LANES];
  logic [GROUP_BITS-1:0] emit_read;

  always_comb begin
    emit_info = emit_row ? second_info : first_info;
    emit_centre = emit_row ? second_centre : first_centre;
    emit_read = emit_info.eye ? emit_group : GROUP_BITS'(GROUPS - 1) - emit_group;
    for (int i = 0; i < LANES; i++) begin
      int k;
      k = LANES * emit_read + i;
      emit_lane[i] = emit_row ? second_history[k] : first_history[k];
    end
  end

  logic       select_valid;
  logic [GROUP_BITS-1:0] select_group;
  logic       select_row;
  logic [5:0] select_x;
  logic       select_end;
  census_t    select_difference [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= emit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      select_group <= emit_group;
      select_row <= emit_row;
      select_x <= emit_x;
      select_end <= emit_end && (emit_group == GROUP_BITS'(GROUPS - 1));
      for (int i = 0; i < LANES; i++) begin
        select_difference[i] <= emit_lane[i] ^ emit_centre;
      end
    end
  end

  // Hamming distance in two steps: three bytes, then their sum
  logic       count_valid;
  logic [GROUP_BITS-1:0] count_group;
  logic       count_row;
  logic [5:0] count_x;
  logic       count_end;
  logic [3:0] count_part [LANES][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      count_group <= select_group;
      count_row <= select_row;
      count_x <= select_x;
      count_end <= select_end;
      for (int i = 0; i < LANES; i++) begin
        for (int b = 0; b < 3; b++) begin
          logic [3:0] ones;
          ones = '0;
          for (int n = 0; n < 8; n++) begin
            ones = ones + 4'(select_difference[i][8*b + n]);
          end
          count_part[i][b] <= ones;
        end
      end
    end
  end

  // A row's fields change only at its next row's pixel 0, after its last pixel has left here.
  row_info_t count_info;

  assign count_info = count_row ? second_info : first_info;

  // The tile's end is reported with the last group of its last pixel, so the control's delay
  // to the winner does not depend on the lane count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      tile_finished <= 1'b0;
    end else begin
      cost_valid <= count_valid;
      tile_finished <= count_valid && count_end;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      cost_group <= count_group;
      cost_row <= count_row;
      cost_x <= count_x;
      cost_y <= {1'b0, count_info.pair, count_row};
      cost_p1 <= count_info.p1;
      cost_p2 <= count_info.p2;
      cost_threshold <= count_info.threshold;
      cost_tag <= count_info.tag;
      for (int i = 0; i < LANES; i++) begin
        int j;
        j = count_info.eye ? i : LANES - 1 - i;
        cost_lanes[COST_BITS*i +: COST_BITS] <= 5'(count_part[j][0]) + 5'(count_part[j][1]) + 5'(count_part[j][2]);
      end
    end
  end

endmodule
