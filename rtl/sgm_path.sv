// One aggregation path, LANES disparities a cycle. Stages 3 to 6 pick the
// predecessor's costs at k - 1, k and k + 1, keep the best candidate, add the
// match cost and subtract the predecessor's minimum, capped at C + P2. The
// horizontal instance keeps the previous pixel of each row and its minimum
// itself, and the vertical instances get both from the path store.
module sgm_path
  import sgm_pkg::*;
#(
  parameter bit HORIZONTAL = 1'b0
) (
  input  logic                            clk,

  // predecessor word and minimum from the path store
  input  logic [DISPARITIES*PATH_BITS-1:0] previous_word,
  input  logic [PATH_BITS-1:0]            previous_minimum,

  // slot strobes, stages 2 to 6
  input  logic [GROUP_BITS-1:0]           window_group,
  input  logic                            select_valid,
  input  logic                            add_valid,
  input  logic                            offset_valid,
  input  logic                            level_valid,

  // own history, stages 2 to 9 (horizontal path only)
  input  logic                            window_row,
  input  logic                            offset_row,
  input  logic                            history_valid,
  input  logic [GROUP_BITS-1:0]           history_group,
  input  logic                            history_row,
  input  logic                            reduce_valid,
  input  logic                            minimum_valid,
  input  logic                            minimum_first,
  input  logic                            minimum_last,
  input  logic                            minimum_row,

  input  logic [7:0]                      p1,
  input  logic [LANES*COST_BITS-1:0]      cost,
  input  logic                            start,
  input  logic [LANES*PATH_BITS-1:0]      cost_penalty,

  output logic [LANES*PATH_BITS-1:0]      level
);

  localparam int WORD_BITS = DISPARITIES * PATH_BITS;
  localparam logic [PATH_BITS-1:0] ABSENT = '1;

  function automatic logic [PATH_BITS-1:0] smaller(input logic [PATH_BITS-1:0] a, input logic [PATH_BITS-1:0] b);
    return (b < a) ? b : a;
  endfunction

  logic [WORD_BITS-1:0] word;
  logic [PATH_BITS-1:0] minimum;

  // predecessor source
  if (HORIZONTAL) begin : g_horizontal
    // Keep the history as an array of groups and write it by element. A
    // part-select with a computed base comes out of Yosys as a select at a
    // negative offset, which Verilator misreads.
    logic [GROUPS-1:0][LANES*PATH_BITS-1:0] history [2];
    logic [PATH_BITS-1:0] history_minimum [2];
    logic [PATH_BITS-1:0] pair_minimum [LANES/2];
    logic [PATH_BITS-1:0] group_minimum;
    logic [PATH_BITS-1:0] running_minimum;
    logic [PATH_BITS-1:0] reduced;
    logic [PATH_BITS-1:0] running_next;

    logic choice_row;

    // private copy of the row select, which drives the whole history word
    always_ff @(posedge clk) begin
      choice_row <= window_row;
    end

    assign word = history[choice_row];

    // The loop from a level to the next pixel of the row is five registers:
    // pair minimum, group minimum, running minimum, row minimum and level.
    // The row minimum is taken in stage 5 so that stage 6 sees a plain flop.
    always_ff @(posedge clk) begin
      if (offset_valid) begin
        minimum <= history_minimum[offset_row];
      end
    end

    // keep the level word of the previous pixel of each row
    always_ff @(posedge clk) begin
      if (history_valid) begin
        history[history_row][history_group] <= level;
      end
    end

    // group minimum, first level
    always_ff @(posedge clk) begin
      if (history_valid) begin
        for (int i = 0; i < LANES / 2; i++) begin
          if (level[2*i*PATH_BITS +: PATH_BITS] < level[(2*i+1)*PATH_BITS +: PATH_BITS]) begin
            pair_minimum[i] <= level[2*i*PATH_BITS +: PATH_BITS];
          end else begin
            pair_minimum[i] <= level[(2*i+1)*PATH_BITS +: PATH_BITS];
          end
        end
      end
    end

    // group minimum, remaining levels as a balanced tree
    always_comb begin
      logic [PATH_BITS-1:0] tree [LANES/2];
      tree = pair_minimum;
      for (int step = 1; step < LANES / 2; step = step * 2) begin
        for (int i = 0; i + step < LANES / 2; i = i + 2 * step) begin
          tree[i] = smaller(tree[i], tree[i+step]);
        end
      end
      reduced = tree[0];
    end

    always_ff @(posedge clk) begin
      if (reduce_valid) begin
        group_minimum <= reduced;
      end
    end

    // running minimum over the groups of a pixel
    always_comb begin
      running_next = group_minimum;
      if (!minimum_first && running_minimum < group_minimum) begin
        running_next = running_minimum;
      end
    end

    always_ff @(posedge clk) begin
      if (minimum_valid) begin
        running_minimum <= running_next;
      end
    end

    always_ff @(posedge clk) begin
      if (minimum_valid && minimum_last) begin
        history_minimum[minimum_row] <= running_next;
      end
    end
  end else begin : g_vertical
    assign word = previous_word;
    assign minimum = previous_minimum;
  end

  // predecessor window of the group, k - 1 to k + LANES, absent ends as 255
  logic [PATH_BITS-1:0] window [GROUPS][LANES+2];
  logic [PATH_BITS-1:0] selected [LANES+2];

  for (genvar g = 0; g < GROUPS; g++) begin : g_window
    for (genvar j = 0; j < LANES + 2; j++) begin : g_entry
      localparam int K = g * LANES + j - 1;
      if (K < 0 || K >= DISPARITIES) begin : g_absent
        assign window[g][j] = ABSENT;
      end else begin : g_present
        assign window[g][j] = word[K*PATH_BITS +: PATH_BITS];
      end
    end
  end

  // One-hot group select, registered in each path so that the window
  // multiplexers do not hang on one shared token flop.
  logic [GROUPS-1:0] choice;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      choice[g] <= window_group == GROUP_BITS'(g);
    end
  end

  always_comb begin
    for (int j = 0; j < LANES + 2; j++) begin
      selected[j] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        selected[j] = selected[j] | ({PATH_BITS{choice[g]}} & window[g][j]);
      end
    end
  end

  // Stage 3: own index and the smaller neighbour. The lane registers here and in stage 4 take one
  // assignment each, because Yosys makes these arrays memories, and a second write port would keep
  // them from their stage's clock gate.
  logic [PATH_BITS-1:0] centre [LANES];
  logic [PATH_BITS-1:0] neighbour [LANES];

  always_ff @(posedge clk) begin
    if (select_valid) begin
      for (int i = 0; i < LANES; i++) begin
        centre[i] <= selected[i+1];
        neighbour[i] <= smaller(selected[i], selected[i+2]);
      end
    end
  end

  // stage 4: best of own index and neighbour plus P1
  logic [PATH_BITS-1:0] best [LANES];
  logic [PATH_BITS:0] penalised [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      penalised[i] = {1'b0, neighbour[i]} + {1'b0, p1};
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      for (int i = 0; i < LANES; i++) begin
        best[i] <= (penalised[i] < {1'b0, centre[i]}) ? penalised[i][PATH_BITS-1:0] : centre[i];
      end
    end
  end

  // stage 5: add the match cost, or take the cost alone at a path start
  logic [PATH_BITS:0] offset [LANES];
  logic offset_start;

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      offset_start <= start;
      for (int i = 0; i < LANES; i++) begin
        if (start) begin
          offset[i] <= {{(PATH_BITS+1-COST_BITS){1'b0}}, cost[i*COST_BITS +: COST_BITS]};
        end else begin
          offset[i] <= {1'b0, best[i]} + {{(PATH_BITS+1-COST_BITS){1'b0}}, cost[i*COST_BITS +: COST_BITS]};
        end
      end
    end
  end

  // stage 6: subtract the minimum and cap at min(C + P2, 255), which also saturates
  logic [PATH_BITS-1:0] subtrahend;
  logic [PATH_BITS:0] difference [LANES];

  assign subtrahend = offset_start ? '0 : minimum;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      difference[i] = offset[i] - {1'b0, subtrahend};
    end
  end

  always_ff @(posedge clk) begin
    if (level_valid) begin
      for (int i = 0; i < LANES; i++) begin
        if (difference[i] < {1'b0, cost_penalty[i*PATH_BITS +: PATH_BITS]}) begin
          level[i*PATH_BITS +: PATH_BITS] <= difference[i][PATH_BITS-1:0];
        end else begin
          level[i*PATH_BITS +: PATH_BITS] <= cost_penalty[i*PATH_BITS +: PATH_BITS];
        end
      end
    end
  end

endmodule
