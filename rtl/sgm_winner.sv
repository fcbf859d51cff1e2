// Winner select. The four path levels of a group are summed to S, and each
// index keeps its margin max(S - T, 0) while the running minimum of S is
// formed. After the last group an index qualifies when its margin is at most
// the minimum, and the lowest qualifying index wins.
module sgm_winner
  import sgm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // slot strobes, stages 7 to 12
  input  logic                       sum_valid,
  input  logic                       total_valid,
  input  logic                       reduce_valid,
  input  logic [GROUP_BITS-1:0]      reduce_group,
  input  logic                       minimum_valid,
  input  logic                       minimum_first,
  input  logic                       compare_pixel,
  input  logic                       select_pixel,

  // path levels, stage 7
  input  logic [LANES*PATH_BITS-1:0] level_left,
  input  logic [LANES*PATH_BITS-1:0] level_up_left,
  input  logic [LANES*PATH_BITS-1:0] level_up,
  input  logic [LANES*PATH_BITS-1:0] level_up_right,

  // pixel fields, threshold at stage 8, position at stage 12
  input  logic [SUM_BITS-1:0]        threshold,
  input  logic [5:0]                 pixel_x,
  input  logic [6:0]                 pixel_y,
  input  logic                       pixel_tag,

  output logic                       win_valid,
  output logic [4:0]                 win_k,
  output logic [5:0]                 win_x,
  output logic [6:0]                 win_y,
  output logic                       win_tag
);

  function automatic logic [SUM_BITS-1:0] smaller(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b);
    return (b < a) ? b : a;
  endfunction

  // stage 7: pair sums
  logic [PATH_BITS:0] sum_left [LANES];
  logic [PATH_BITS:0] sum_up [LANES];

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int i = 0; i < LANES; i++) begin
        sum_left[i] <= {1'b0, level_left[i*PATH_BITS +: PATH_BITS]} + {1'b0, level_up_left[i*PATH_BITS +: PATH_BITS]};
        sum_up[i] <= {1'b0, level_up[i*PATH_BITS +: PATH_BITS]} + {1'b0, level_up_right[i*PATH_BITS +: PATH_BITS]};
      end
    end
  end

  // stage 8: S and its margin over T, clamped at zero
  logic [SUM_BITS-1:0] total [LANES];
  logic [SUM_BITS-1:0] margin [LANES];
  logic [SUM_BITS+1:0] excess [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      excess[i] = {3'b000, sum_left[i]} + {3'b000, sum_up[i]} - {2'b00, threshold};
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      for (int i = 0; i < LANES; i++) begin
        total[i] <= {1'b0, sum_left[i]} + {1'b0, sum_up[i]};
        if (excess[i][SUM_BITS+1]) begin
          margin[i] <= '0;
        end else begin
          margin[i] <= excess[i][SUM_BITS-1:0];
        end
      end
    end
  end

  // stage 9: group minimum down to two, margins kept by group
  logic [SUM_BITS-1:0] half_minimum [2];
  logic [SUM_BITS-1:0] half_next [2];
  logic [SUM_BITS-1:0] kept [GROUPS][LANES];
  logic [SUM_BITS-1:0] kept_first [LANES];

  always_comb begin
    logic [SUM_BITS-1:0] tree [LANES];
    tree = total;
    for (int step = 1; step < LANES / 2; step = step * 2) begin
      for (int i = 0; i + step < LANES; i = i + 2 * step) begin
        tree[i] = smaller(tree[i], tree[i+step]);
      end
    end
    half_next[0] = tree[0];
    half_next[1] = tree[LANES/2];
  end

  always_ff @(posedge clk) begin
    if (reduce_valid) begin
      half_minimum <= half_next;
      kept[reduce_group] <= margin;
    end
  end

  // stage 10: running minimum of S; the first group is copied once more
  // because the next pixel overwrites it one cycle before the compare
  logic [SUM_BITS-1:0] running_minimum;
  logic [SUM_BITS-1:0] running_next;

  always_comb begin
    running_next = smaller(half_minimum[0], half_minimum[1]);
    if (!minimum_first) begin
      running_next = smaller(running_next, running_minimum);
    end
  end

  always_ff @(posedge clk) begin
    if (minimum_valid) begin
      running_minimum <= running_next;
    end
  end

  always_ff @(posedge clk) begin
    if (minimum_valid && minimum_first) begin
      kept_first <= kept[0];
    end
  end

  // stage 11: indices qualified T of the minimum
  logic [DISPARITIES-1:0] qualified;

  always_ff @(posedge clk) begin
    if (compare_pixel) begin
      for (int i = 0; i < LANES; i++) begin
        qualified[i] <= kept_first[i] <= running_minimum;
      end
      for (int g = 1; g < GROUPS; g++) begin
        for (int i = 0; i < LANES; i++) begin
          qualified[g*LANES+i] <= kept[g][i] <= running_minimum;
        end
      end
    end
  end

  // stage 12: lowest qualifying index, as a one-hot and its binary code
  logic [DISPARITIES-1:0] first;
  logic [4:0] lowest;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < DISPARITIES; k++) begin
      first[k] = qualified[k] && !seen;
      seen = seen || qualified[k];
    end
  end

  always_comb begin
    lowest = '0;
    for (int k = 0; k < DISPARITIES; k++) begin
      lowest = lowest | ({5{first[k]}} & 5'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= select_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (select_pixel) begin
      win_k <= lowest;
      win_x <= pixel_x;
      win_y <= pixel_y;
      win_tag <= pixel_tag;
    end
  end

endmodule
