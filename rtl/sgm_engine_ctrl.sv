// Engine control. It holds the current tile and one queued tile in two slots, offers tile_ready while
// a slot is free, and hands the line buffer each tile's passes in order: two fill passes that load
// the tile's first four luma rows, then one census pass for every row pair. A tile counts as held
// from its command until the fill reports its last result beat accepted, which keeps the clock on.
module sgm_engine_ctrl
  import sgm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               command_valid,
  input  tile_command_t      command,
  input  logic               tile_done,
  input  logic               tile_finished,
  input  logic               line_busy,

  output logic               tile_ready,
  output logic               busy,
  output logic               hold_clock,

  // passes to the line buffer
  output logic               pass_valid,
  input  logic               pass_ready,
  output logic               pass_first,
  output logic               pass_odd,
  output logic               pass_census,
  output logic [6:0]         pass_base,
  output logic [11:0]        pass_key,
  output logic [10:0]        pass_limit,
  output logic signed [12:0] pass_start_reference,
  output logic signed [12:0] pass_start_other,
  output logic               pass_tag,
  output logic               pass_eye,
  output logic [7:0]         pass_p1,
  output logic [7:0]         pass_p2,
  output logic [9:0]         pass_threshold,
  output logic [4:0]         pass_pair,
  output logic               pass_last
);

  localparam logic [6:0] TILE_WORDS = 7'd99;

  tile_command_t      tiles [2];
  logic signed [12:0] start_reference [2];
  logic signed [12:0] start_other [2];
  logic [10:0]        limit [2];
  logic [1:0]         pending;
  logic               accept_slot;
  logic [1:0]         held;
  logic [1:0]         fill_released;
  logic [1:0]         front_released;
  logic               release_tile;
  logic [AGG_LATENCY+7:0] finish_delay;

  logic               generate_slot;
  logic [5:0]         generate_q;
  logic [6:0]         generate_base;
  logic               last_pass;

  // The other view starts 33 columns left of the shifted tile for the left eye and 2 columns left
  // for the right eye. The offset is formed with the command and added a cycle later, and the
  // tile's passes are offered only from then on.
  logic              launch;
  logic              launch_slot;
  logic signed [9:0] other_offset;

  always_ff @(posedge clk) begin
    if (command_valid) begin
      tiles[accept_slot] <= command;
      limit[accept_slot] <= command.image_width - 11'd1;
      if (command.eye) begin
        other_offset <= $signed({2'b00, command.d_bg}) - 10'sd2;
      end else begin
        other_offset <= $signed({2'b11, ~command.d_bg}) - 10'sd32;
      end
    end
    launch_slot <= accept_slot;
    // x0 is a multiple of 64, so only its upper bits take part in the sums
    if (launch) begin
      start_reference[launch_slot] <= {7'({2'b00, tiles[launch_slot].x0[10:6]} - 7'd1), 6'd62};
      start_other[launch_slot] <= {7'({2'b00, tiles[launch_slot].x0[10:6]} + {{3{other_offset[9]}}, other_offset[9:6]}),
                                   other_offset[5:0]};
    end
  end

  assign last_pass = (generate_q == 6'(tiles[generate_slot].height[6:1]) + 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      accept_slot <= 1'b0;
      held <= '0;
      launch <= 1'b0;
      fill_released <= '0;
      front_released <= '0;
      finish_delay <= '0;
      generate_slot <= 1'b0;
      generate_q <= '0;
      generate_base <= '0;
    end else begin
      launch <= command_valid;
      if (command_valid) begin
        accept_slot <= !accept_slot;
      end
      finish_delay <= {finish_delay[AGG_LATENCY+6:0], tile_finished};
      if (command_valid && !release_tile) begin
        held <= held + 2'd1;
      end else if (!command_valid && release_tile) begin
        held <= held - 2'd1;
      end
      if (tile_done && !release_tile) begin
        fill_released <= fill_released + 2'd1;
      end else if (!tile_done && release_tile) begin
        fill_released <= fill_released - 2'd1;
      end
      if (finish_delay[AGG_LATENCY+7] && !release_tile) begin
        front_released <= front_released + 2'd1;
      end else if (!finish_delay[AGG_LATENCY+7] && release_tile) begin
        front_released <= front_released - 2'd1;
      end
      for (int s = 0; s < 2; s++) begin
        if (launch && (launch_slot == 1'(s))) begin
          pending[s] <= 1'b1;
        end else if (pass_valid && pass_ready && last_pass && (generate_slot == 1'(s))) begin
          pending[s] <= 1'b0;
        end
      end
      if (pass_valid && pass_ready) begin
        if (last_pass) begin
          generate_slot <= !generate_slot;
          generate_q <= '0;
          generate_base <= generate_base + TILE_WORDS;
        end else begin
          generate_q <= generate_q + 6'd1;
        end
      end
    end
  end

  // a tile is released once the fill has sent its last beat and its last winner has left the front
  assign release_tile = (fill_released != 2'd0) && (front_released != 2'd0);

  assign tile_ready = (held != 2'd2);
  assign busy = (held != 2'd0);
  assign hold_clock = (held != 2'd0) || line_busy;

  assign pass_valid = pending[generate_slot];
  assign pass_first = (generate_q == 6'd0);
  assign pass_odd = generate_q[0];
  assign pass_census = (generate_q >= 6'd2);
  assign pass_base = generate_base;
  assign pass_key = (generate_q < 6'd2) ? 12'd0 : {generate_q - 6'd2, 6'd0} + 12'd35;
  assign pass_limit = limit[generate_slot];
  assign pass_start_reference = start_reference[generate_slot];
  assign pass_start_other = start_other[generate_slot];
  assign pass_tag = generate_slot;
  assign pass_eye = tiles[generate_slot].eye;
  assign pass_p1 = tiles[generate_slot].p1;
  assign pass_p2 = tiles[generate_slot].p2;
  assign pass_threshold = tiles[generate_slot].threshold;
  assign pass_pair = 5'(generate_q - 6'd2);
  assign pass_last = last_pass;

endmodule
