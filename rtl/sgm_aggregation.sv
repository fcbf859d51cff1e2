// Four-path aggregation and winner of one engine. A pixel enters as GROUPS
// cycles of LANES costs. A token for each cycle (valid, group, row) runs down a
// 12-stage pipeline and clocks the paths, the path store and the winner, while
// the pixel's own fields move in registers loaded on its first group. The
// winner leaves AGG_LATENCY cycles after the pixel's last group entered.
module sgm_aggregation
  import sgm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // cost stream from the census
  input  logic                        cost_valid,
  input  logic [GROUP_BITS-1:0]       cost_group,
  input  logic                        cost_row,
  input  logic [5:0]                  cost_x,
  input  logic [6:0]                  cost_y,
  input  logic [LANES*COST_BITS-1:0]  cost_lanes,
  input  logic [7:0]                  cost_p1,
  input  logic [7:0]                  cost_p2,
  input  logic [SUM_BITS-1:0]         cost_threshold,
  input  logic                        cost_tag,

  // winner stream to the fill
  output logic                        win_valid,
  output logic [4:0]                  win_k,
  output logic [5:0]                  win_x,
  output logic [6:0]                  win_y,
  output logic                        win_tag
);

  localparam int STAGES = 12;
  localparam int LEVEL_BITS = LANES * PATH_BITS;

  // slot tokens: valid, group and row of the group in each stage
  logic valid [0:STAGES];
  logic [GROUP_BITS-1:0] group [0:STAGES];
  logic row [0:STAGES];
  logic first [0:STAGES];
  logic last [0:STAGES];

  assign valid[0] = cost_valid;
  assign group[0] = cost_group;
  assign row[0] = cost_row;

  for (genvar s = 0; s <= STAGES; s++) begin : g_token
    assign first[s] = valid[s] && group[s] == '0;
    assign last[s] = valid[s] && group[s] == GROUP_BITS'(GROUPS - 1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        valid[s] <= 1'b0;
      end
    end else begin
      for (int s = 1; s <= STAGES; s++) begin
        valid[s] <= valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 1; s <= STAGES; s++) begin
      group[s] <= group[s-1];
      row[s] <= row[s-1];
    end
  end

  // stage 1: pixel fields
  logic [5:0] x1;
  logic [6:0] y1;
  logic tag1;
  logic [7:0] p1_1;
  logic [7:0] p2_1;
  logic [SUM_BITS-1:0] threshold1;

  always_ff @(posedge clk) begin
    if (first[0]) begin
      x1 <= cost_x;
      y1 <= cost_y;
      tag1 <= cost_tag;
      p1_1 <= cost_p1;
      p2_1 <= cost_p2;
      threshold1 <= cost_threshold;
    end
  end

  // path starts: left, up-left, up, up-right
  logic [3:0] start1;

  assign start1[0] = x1 == 6'd0;
  assign start1[1] = x1 == 6'd0 || y1 == 7'd0;
  assign start1[2] = y1 == 7'd0;
  assign start1[3] = x1 == 6'd63 || y1 == 7'd0;

  // Row rotation of the diagonal memories: twice the row count of the stream
  // plus the stream, so that it steps by one from each row to the next across
  // pairs and tiles. A restart at each tile would let the new first row
  // overwrite words that the old second row has still to read.
  logic [4:0] turn [2];
  logic [5:0] rotation1;

  assign rotation1 = {turn[row[1]], row[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn[0] <= '0;
      turn[1] <= '0;
    end else if (first[1] && x1 == 6'd63) begin
      turn[row[1]] <= turn[row[1]] + 5'd1;
    end
  end

  // stage 2: read fields
  logic [5:0] x2;
  logic [5:0] rotation2;
  logic [3:0] start2;

  always_ff @(posedge clk) begin
    if (first[1]) begin
      x2 <= x1;
      rotation2 <= rotation1;
      start2 <= start1;
    end
  end

  // stage 4: P1 and the fields carried to the winner
  logic [7:0] p1_4;
  logic [SUM_BITS-1:0] threshold4;
  logic [5:0] x4;
  logic [6:0] y4;
  logic tag4;
  logic [5:0] rotation4;

  always_ff @(posedge clk) begin
    if (first[3]) begin
      p1_4 <= p1_1;
      threshold4 <= threshold1;
      x4 <= x2;
      y4 <= y1;
      tag4 <= tag1;
      rotation4 <= rotation2;
    end
  end

  // stage 5: P2 and path starts
  logic [7:0] p2_5;
  logic [3:0] start5;

  always_ff @(posedge clk) begin
    if (first[4]) begin
      p2_5 <= p2_1;
      start5 <= start2;
    end
  end

  // stage 8: write and winner fields
  logic [SUM_BITS-1:0] threshold8;
  logic [5:0] x8;
  logic [6:0] y8;
  logic tag8;
  logic [5:0] rotation8;
  logic column_first8;
  logic column_last8;

  always_ff @(posedge clk) begin
    if (first[7]) begin
      threshold8 <= threshold4;
      x8 <= x4;
      y8 <= y4;
      tag8 <= tag4;
      rotation8 <= rotation4;
      column_first8 <= x4 == 6'd0;
      column_last8 <= x4 == 6'd63;
    end
  end

  // stage 12: winner position
  logic [5:0] x12;
  logic [6:0] y12;
  logic tag12;

  always_ff @(posedge clk) begin
    if (first[11]) begin
      x12 <= x8;
      y12 <= y8;
      tag12 <= tag8;
    end
  end

  // Costs, stages 1 to 5. They move every cycle, like the tokens, because only stage 5 reads them
  // and only for a valid group, so the flops need no hold multiplexers.
  logic [LANES*COST_BITS-1:0] cost [1:5];

  always_ff @(posedge clk) begin
    cost[1] <= cost_lanes;
    for (int s = 2; s <= 5; s++) begin
      cost[s] <= cost[s-1];
    end
  end

  // stage 6: C + P2 capped at 255, shared by the four paths
  logic [LEVEL_BITS-1:0] cost_penalty;
  logic [PATH_BITS:0] penalty_sum [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      penalty_sum[i] = {{(PATH_BITS+1-COST_BITS){1'b0}}, cost[5][i*COST_BITS +: COST_BITS]} + {1'b0, p2_5};
    end
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      for (int i = 0; i < LANES; i++) begin
        if (penalty_sum[i][PATH_BITS]) begin
          cost_penalty[i*PATH_BITS +: PATH_BITS] <= '1;
        end else begin
          cost_penalty[i*PATH_BITS +: PATH_BITS] <= penalty_sum[i][PATH_BITS-1:0];
        end
      end
    end
  end

  // paths
  logic [DISPARITIES*PATH_BITS-1:0] previous_up_left;
  logic [DISPARITIES*PATH_BITS-1:0] previous_up;
  logic [DISPARITIES*PATH_BITS-1:0] previous_up_right;
  logic [PATH_BITS-1:0] minimum_up_left;
  logic [PATH_BITS-1:0] minimum_up;
  logic [PATH_BITS-1:0] minimum_up_right;
  logic [LEVEL_BITS-1:0] level_left;
  logic [LEVEL_BITS-1:0] level_up_left;
  logic [LEVEL_BITS-1:0] level_up;
  logic [LEVEL_BITS-1:0] level_up_right;

  sgm_path #(
    .HORIZONTAL (1'b1)
  ) u_path_left (
    .clk              (clk),
    .previous_word    ('0),
    .previous_minimum ('0),
    .window_group     (group[2]),
    .select_valid     (valid[3]),
    .add_valid        (valid[4]),
    .offset_valid     (valid[5]),
    .level_valid      (valid[6]),
    .window_row       (row[2]),
    .offset_row       (row[5]),
    .history_valid    (valid[7]),
    .history_group    (group[7]),
    .history_row      (row[7]),
    .reduce_valid     (valid[8]),
    .minimum_valid    (valid[9]),
    .minimum_first    (first[9]),
    .minimum_last     (last[9]),
    .minimum_row      (row[9]),
    .p1               (p1_4),
    .cost             (cost[5]),
    .start            (start5[0]),
    .cost_penalty     (cost_penalty),
    .level            (level_left)
  );

  sgm_path u_path_up_left (
    .clk              (clk),
    .previous_word    (previous_up_left),
    .previous_minimum (minimum_up_left),
    .window_group     (group[2]),
    .select_valid     (valid[3]),
    .add_valid        (valid[4]),
    .offset_valid     (valid[5]),
    .level_valid      (valid[6]),
    .window_row       (row[2]),
    .offset_row       (row[5]),
    .history_valid    (valid[7]),
    .history_group    (group[7]),
    .history_row      (row[7]),
    .reduce_valid     (valid[8]),
    .minimum_valid    (valid[9]),
    .minimum_first    (first[9]),
    .minimum_last     (last[9]),
    .minimum_row      (row[9]),
    .p1               (p1_4),
    .cost             (cost[5]),
    .start            (start5[1]),
    .cost_penalty     (cost_penalty),
    .level            (level_up_left)
  );

  sgm_path u_path_up (
    .clk              (clk),
    .previous_word    (previous_up),
    .previous_minimum (minimum_up),
    .window_group     (group[2]),
    .select_valid     (valid[3]),
    .add_valid        (valid[4]),
    .offset_valid     (valid[5]),
    .level_valid      (valid[6]),
    .window_row       (row[2]),
    .offset_row       (row[5]),
    .history_valid    (valid[7]),
    .history_group    (group[7]),
    .history_row      (row[7]),
    .reduce_valid     (valid[8]),
    .minimum_valid    (valid[9]),
    .minimum_first    (first[9]),
    .minimum_last     (last[9]),
    .minimum_row      (row[9]),
    .p1               (p1_4),
    .cost             (cost[5]),
    .start            (start5[2]),
    .cost_penalty     (cost_penalty),
    .level            (level_up)
  );

  sgm_path u_path_up_right (
    .clk              (clk),
    .previous_word    (previous_up_right),
    .previous_minimum (minimum_up_right),
    .window_group     (group[2]),
    .select_valid     (valid[3]),
    .add_valid        (valid[4]),
    .offset_valid     (valid[5]),
    .level_valid      (valid[6]),
    .window_row       (row[2]),
    .offset_row       (row[5]),
    .history_valid    (valid[7]),
    .history_group    (group[7]),
    .history_row      (row[7]),
    .reduce_valid     (valid[8]),
    .minimum_valid    (valid[9]),
    .minimum_first    (first[9]),
    .minimum_last     (last[9]),
    .minimum_row      (row[9]),
    .p1               (p1_4),
    .cost             (cost[5]),
    .start            (start5[3]),
    .cost_penalty     (cost_penalty),
    .level            (level_up_right)
  );

  // previous-row memories
  sgm_path_store u_path_store (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .read_pixel         (first[2]),
    .read_skip          (start2[3:1]),
    .read_column        (x2),
    .read_rotation      (rotation2),
    .tree_pixel         (first[3]),
    .reduce_pixel       (first[4]),
    .minimum_pixel      (first[5]),
    .level_valid        (valid[7]),
    .level_group        (group[7]),
    .level_up_left      (level_up_left),
    .level_up           (level_up),
    .level_up_right     (level_up_right),
    .write_pixel        (last[8]),
    .write_column       (x8),
    .write_column_first (column_first8),
    .write_column_last  (column_last8),
    .write_rotation     (rotation8),
    .previous_up_left   (previous_up_left),
    .previous_up        (previous_up),
    .previous_up_right  (previous_up_right),
    .minimum_up_left    (minimum_up_left),
    .minimum_up         (minimum_up),
    .minimum_up_right   (minimum_up_right)
  );

  // winner
  sgm_winner u_winner (
    .clk            (clk),
    .rst_n          (rst_n),
    .sum_valid      (valid[7]),
    .total_valid    (valid[8]),
    .reduce_valid   (valid[9]),
    .reduce_group   (group[9]),
    .minimum_valid  (valid[10]),
    .minimum_first  (first[10]),
    .compare_pixel  (last[11]),
    .select_pixel   (last[12]),
    .level_left     (level_left),
    .level_up_left  (level_up_left),
    .level_up       (level_up),
    .level_up_right (level_up_right),
    .threshold      (threshold8),
    .pixel_x        (x12),
    .pixel_y        (y12),
    .pixel_tag      (tag12),
    .win_valid      (win_valid),
    .win_k          (win_k),
    .win_x          (win_x),
    .win_y          (win_y),
    .win_tag        (win_tag)
  );

endmodule
