// Previous-row levels of the up-left, up and up-right paths, one 64 x 256
// memory each. A pixel reads its predecessor's word in stage 2 and writes its
// own word to the same address in stage 8 of its last group, so each memory
// takes one read and one write a slot, in different cycles. The diagonal
// memories rotate their addresses by one word a row, which puts a pixel's
// predecessor at the pixel's own address.
module sgm_path_store
  import sgm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // predecessor read, stage 2
  input  logic                             read_pixel,
  input  logic [2:0]                       read_skip,
  input  logic [5:0]                       read_column,
  input  logic [5:0]                       read_rotation,

  // minimum tree, stages 3 to 5
  input  logic                             tree_pixel,
  input  logic                             reduce_pixel,
  input  logic                             minimum_pixel,

  // new levels, stage 7
  input  logic                             level_valid,
  input  logic [GROUP_BITS-1:0]            level_group,
  input  logic [LANES*PATH_BITS-1:0]       level_up_left,
  input  logic [LANES*PATH_BITS-1:0]       level_up,
  input  logic [LANES*PATH_BITS-1:0]       level_up_right,

  // word write, stage 8 of the last group
  input  logic                             write_pixel,
  input  logic [5:0]                       write_column,
  input  logic                             write_column_first,
  input  logic                             write_column_last,
  input  logic [5:0]                       write_rotation,

  output logic [DISPARITIES*PATH_BITS-1:0] previous_up_left,
  output logic [DISPARITIES*PATH_BITS-1:0] previous_up,
  output logic [DISPARITIES*PATH_BITS-1:0] previous_up_right,
  output logic [PATH_BITS-1:0]             minimum_up_left,
  output logic [PATH_BITS-1:0]             minimum_up,
  output logic [PATH_BITS-1:0]             minimum_up_right
);

  localparam int MEMORIES = 3;
  localparam int WORD_BITS = DISPARITIES * PATH_BITS;
  localparam int GROUP_LEVEL_BITS = LANES * PATH_BITS;

  function automatic logic [PATH_BITS-1:0] smaller(input logic [PATH_BITS-1:0] a, input logic [PATH_BITS-1:0] b);
    return (b < a) ? b : a;
  endfunction

  // addresses: up-left at column - rotation, up at column, up-right at column + rotation
  logic [5:0] read_address [MEMORIES];
  logic [5:0] write_address [MEMORIES];

  assign read_address[0] = read_column - read_rotation;
  assign read_address[1] = read_column;
  assign read_address[2] = read_column + read_rotation;
  assign write_address[0] = write_column - write_rotation;
  assign write_address[1] = write_column;
  assign write_address[2] = write_column + write_rotation;

  logic [GROUP_LEVEL_BITS-1:0] level [MEMORIES];
  logic [WORD_BITS-1:0] read_word [MEMORIES];
  logic [PATH_BITS-1:0] minimum [MEMORIES];

  assign level[0] = level_up_left;
  assign level[1] = level_up;
  assign level[2] = level_up_right;

  assign previous_up_left = read_word[0];
  assign previous_up = read_word[1];
  assign previous_up_right = read_word[2];
  assign minimum_up_left = minimum[0];
  assign minimum_up = minimum[1];
  assign minimum_up_right = minimum[2];

  // Up-left: the word of a row's column 0 is held until the previous row's
  // column 63 writes, at the same rotated address, and goes in its place.
  // Column 63 has no up-left successor, and an earlier write of column 0 would
  // overwrite the word that column 63 has still to read. A start word is the
  // cost alone, so only the costs are held.
  logic column_first;
  logic column_last;
  logic hold_full;
  logic end_written;
  logic [DISPARITIES*COST_BITS-1:0] hold_cost;
  logic [WORD_BITS-1:0] held_word;
  logic [MEMORIES-1:0] write_enable;
  logic [WORD_BITS-1:0] memory_word [MEMORIES];

  assign column_first = write_pixel && write_column_first;
  assign column_last = write_pixel && write_column_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_full <= 1'b0;
      end_written <= 1'b1;
    end else if (column_first) begin
      hold_full <= !end_written;
      end_written <= 1'b0;
    end else if (column_last) begin
      hold_full <= 1'b0;
      end_written <= !hold_full;
    end
  end

  always_ff @(posedge clk) begin
    if (column_first && !end_written) begin
      for (int k = 0; k < DISPARITIES; k++) begin
        hold_cost[k*COST_BITS +: COST_BITS] <= memory_word[0][k*PATH_BITS +: COST_BITS];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < DISPARITIES; k++) begin
      held_word[k*PATH_BITS +: PATH_BITS] = {{(PATH_BITS-COST_BITS){1'b0}}, hold_cost[k*COST_BITS +: COST_BITS]};
    end
  end

  assign write_enable[0] = write_pixel && !(column_first && !end_written) && !(column_last && !hold_full);
  assign write_enable[1] = write_pixel;
  assign write_enable[2] = write_pixel;

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    // Groups are written by element, as in the horizontal path's history, to
    // avoid a negative-offset select in Yosys's output that Verilator misreads.
    logic [GROUPS-1:0][GROUP_LEVEL_BITS-1:0] write_word;
    logic [WORD_BITS-1:0] write_data;
    logic enable;
    logic [5:0] address;

    // gather the groups of the word to write
    always_ff @(posedge clk) begin
      if (level_valid) begin
        write_word[level_group] <= level[m];
      end
    end

    assign memory_word[m] = write_word;

    // Memory port. Counted from the slots at the cost input, reads fall in
    // the third cycle of a slot and writes (GROUPS + 7 cycles after the
    // pixel's start) in the last, so pixels must start a whole number of slots
    // apart or a write can meet a read.
    assign enable = (read_pixel && !read_skip[m]) || write_enable[m];
    assign address = write_pixel ? write_address[m] : read_address[m];

    if (m == 0) begin : g_held
      assign write_data = column_last ? held_word : write_word;
    end else begin : g_direct
      assign write_data = write_word;
    end

    sgm_sram_64x256 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (enable),
      .write      (write_enable[m]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_word[m])
    );

    // Minimum of the read word. The stage after the macro only compares the pairs, and the next
    // stage picks the smaller of each pair from the macro's outputs, which hold the word for the
    // whole slot, so the pair minima need no registers.
    logic [DISPARITIES/2-1:0] pair_low;
    logic [PATH_BITS-1:0]     half [DISPARITIES/2];
    logic [PATH_BITS-1:0]     quarter [4];
    logic [PATH_BITS-1:0]     quarter_next [4];
    logic [PATH_BITS-1:0]     minimum_next;

    always_ff @(posedge clk) begin
      if (tree_pixel) begin
        for (int i = 0; i < DISPARITIES / 2; i++) begin
          pair_low[i] <= read_word[m][2*i*PATH_BITS +: PATH_BITS] < read_word[m][(2*i+1)*PATH_BITS +: PATH_BITS];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < DISPARITIES / 2; i++) begin
        if (pair_low[i]) begin
          half[i] = read_word[m][2*i*PATH_BITS +: PATH_BITS];
        end else begin
          half[i] = read_word[m][(2*i+1)*PATH_BITS +: PATH_BITS];
        end
      end
    end

    // 16 to 4
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        quarter_next[i] = smaller(smaller(half[4*i], half[4*i+1]), smaller(half[4*i+2], half[4*i+3]));
      end
    end

    always_ff @(posedge clk) begin
      if (reduce_pixel) begin
        quarter <= quarter_next;
      end
    end

    // 4 to 1
    assign minimum_next = smaller(smaller(quarter[0], quarter[1]), smaller(quarter[2], quarter[3]));

    always_ff @(posedge clk) begin
      if (minimum_pixel) begin
        minimum[m] <= minimum_next;
      end
    end
  end

endmodule
