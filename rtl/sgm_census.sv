// Census and cost unit. Each of two census windows takes the six-row columns of one pass at a time
// and makes the 5x5 census of both views for both rows of the pair. The first 31 other-view values
// of a row are banked during the previous row, so a row starts with its full 32-entry history; later
// values and the reference census queue for the row's pixels. A slot sequencer interleaves the pair's
// two rows, GROUPS cycles a pixel, and LANES Hamming units turn a group of the history into costs.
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
  localparam int SECOND_DEPTH = 8;
  localparam logic [6:0] FIRST_CENSUS_WORD = 7'd4;
  localparam logic [6:0] PRELOAD_WORDS = 7'd35;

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
  census_t census_first_reference;
  census_t census_first_other;
  census_t census_second_reference;
  census_t census_second_other;

  always_comb begin
    logic [95:0] columns [5];
    logic [7:0]  pixel [5][5];
    for (int c = 0; c < 4; c++) begin
      columns[c] = window_columns[column_window][c];
    end
    columns[4] = column_luma;
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*dy +: 8];
      end
    end
    census_first_reference = census_of(pixel);
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*dy + 8 +: 8];
      end
    end
    census_first_other = census_of(pixel);
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*(dy + 1) +: 8];
      end
    end
    census_second_reference = census_of(pixel);
    for (int dy = 0; dy < 5; dy++) begin
      for (int dx = 0; dx < 5; dx++) begin
        pixel[dy][dx] = columns[dx][16*(dy + 1) + 8 +: 8];
      end
    end
    census_second_other = census_of(pixel);
  end

  logic       result_valid;
  logic       result_window;
  logic [6:0] result_k;
  census_t    result_first_reference;
  census_t    result_first_other;
  census_t    result_second_reference;
  census_t    result_second_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= column_valid && (column_k >= FIRST_CENSUS_WORD);
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      result_window <= column_window;
      result_k <= column_k;
      result_first_reference <= census_first_reference;
      result_first_other <= census_first_other;
      result_second_reference <= census_second_reference;
      result_second_other <= census_second_other;
    end
  end

  logic bank_push;
  logic queue_push;

  assign bank_push = result_valid && (result_k < PRELOAD_WORDS);
  assign queue_push = result_valid && (result_k >= PRELOAD_WORDS);

  // banks of the next row's first 31 other-view values
  census_t bank_first [2][BANK];
  census_t bank_second [2][BANK];

  always_ff @(posedge clk) begin
    if (bank_push) begin
      for (int m = 0; m < BANK - 1; m++) begin
        bank_first[result_window][m] <= bank_first[result_window][m + 1];
        bank_second[result_window][m] <= bank_second[result_window][m + 1];
      end
      bank_first[result_window][BANK - 1] <= result_first_other;
      bank_second[result_window][BANK - 1] <= result_second_other;
    end
  end

  // pixel queues: two entries for the first row, eight for the second, which runs four pixels behind
  census_t    first_reference [2][2];
  census_t    first_other [2][2];
  logic [1:0] first_count [2];
  census_t    second_reference [2][SECOND_DEPTH];
  census_t    second_other [2][SECOND_DEPTH];
  logic [2:0] second_write [2];
  logic [2:0] second_read [2];
  logic [3:0] second_count [2];

  logic first_take;
  logic second_take;
  logic first_window;
  logic second_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < 2; w++) begin
        first_count[w] <= '0;
        second_write[w] <= '0;
        second_read[w] <= '0;
        second_count[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        logic push;
        logic take_first;
        logic take_second;
        push = queue_push && (result_window == 1'(w));
        take_first = first_take && (first_window == 1'(w));
        take_second = second_take && (second_window == 1'(w));
        if (push && !take_first) begin
          first_count[w] <= first_count[w] + 2'd1;
        end else if (!push && take_first) begin
          first_count[w] <= first_count[w] - 2'd1;
        end
        if (push) begin
          second_write[w] <= second_write[w] + 3'd1;
        end
        if (take_second) begin
          second_read[w] <= second_read[w] + 3'd1;
        end
        if (push && !take_second) begin
          second_count[w] <= second_count[w] + 4'd1;
        end else if (!push && take_second) begin
          second_count[w] <= second_count[w] - 4'd1;
        end
      end
    end
  end

  // the first-row queue shifts so that its head is always entry 0
  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      logic push;
      logic take_first;
      push = queue_push && (result_window == 1'(w));
      take_first = first_take && (first_window == 1'(w));
      if (take_first) begin
        first_reference[w][0] <= first_reference[w][1];
        first_other[w][0] <= first_other[w][1];
      end
      if (push) begin
        if (first_count[w] == (take_first ? 2'd1 : 2'd0)) begin
          first_reference[w][0] <= result_first_reference;
          first_other[w][0] <= result_first_other;
        end else begin
          first_reference[w][1] <= result_first_reference;
          first_other[w][1] <= result_first_other;
        end
      end
      if (push) begin
        second_reference[w][second_write[w]] <= result_second_reference;
        second_other[w][second_write[w]] <= result_second_other;
      end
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
      first_ready <= (phase == FIRST_PREPARE) && (first_count[first_window] != 2'd0)
        && ((first_window == second_window) || ({1'b0, second_x} > first_ahead))
        && ((first_x != 6'd0) || row_room);
      second_ready <= (phase == SECOND_PREPARE) && (second_count[second_window] != 4'd0)
        && ((first_window != second_window) || ({1'b0, first_x} > second_needed))
        && ((second_x != 6'd0) || row_room);
    end
  end

  assign first_can = first_ready;
  assign second_can = second_ready;

  assign first_take = first_can;
  assign second_take = second_can;
  assign pop_first = {first_can && first_window, first_can && !first_window};
  assign pop_second = {second_can && second_window, second_can && !second_window};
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
        first_history[m] <= (first_x == 6'd0) ? bank_first[first_window][m] : first_history[m + 1];
      end
      first_history[HISTORY - 1] <= first_other[first_window][0];
      first_centre <= first_reference[first_window][0];
      if (first_x == 6'd0) begin
        first_info <= window_info[first_window];
      end
    end
    if (second_can) begin
      for (int m = 0; m < HISTORY - 1; m++) begin
        second_history[m] <= (second_x == 6'd0) ? bank_second[second_window][m] : second_history[m + 1];
      end
      second_history[HISTORY - 1] <= second_other[second_window][second_read[second_window]];
      second_centre <= second_reference[second_window][second_read[second_window]];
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

  // select a group of the history: lane i takes k = LANES * group + i
  row_info_t emit_info;
  census_t   emit_centre;
  census_t   emit_lane [LANES];

  always_comb begin
    emit_info = emit_row ? second_info : first_info;
    emit_centre = emit_row ? second_centre : first_centre;
    for (int i = 0; i < LANES; i++) begin
      int k;
      k = LANES * emit_group + i;
      if (emit_info.eye) begin
        emit_lane[i] = emit_row ? second_history[k] : first_history[k];
      end else begin
        emit_lane[i] = emit_row ? second_history[HISTORY - 1 - k] : first_history[HISTORY - 1 - k];
      end
    end
  end

  logic       select_valid;
  logic [GROUP_BITS-1:0] select_group;
  logic       select_row;
  logic [5:0] select_x;
  logic       select_end;
  row_info_t  select_info;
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
      select_info <= emit_info;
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
  row_info_t  count_info;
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
      count_info <= select_info;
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
        cost_lanes[COST_BITS*i +: COST_BITS] <= 5'(count_part[i][0]) + 5'(count_part[i][1]) + 5'(count_part[i][2]);
      end
    end
  end

endmodule
