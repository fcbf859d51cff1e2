module sgm_engine
  import sgm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // tile commands and read data, routed by RID
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic         in_last,
  input  logic         in_error,
  input  logic [127:0] in_data,

  // landing space returned, one beat a pulse
  output logic         credit_luma,
  output logic         credit_colour,
  output logic         credit_mask,

  // result beats, four RGBA pixels each
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [15:0]  out_strb,
  output logic         out_eye,
  output logic [10:0]  out_row,
  output logic [10:0]  out_col,
  output logic         out_last,

  output logic         tile_ready,
  output logic         busy,
  output logic         clock_on,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The wake block (reset pipeline, valid bits and the root gate's enable) runs on the free clock.
  // The root gate stays open through reset and three cycles after it, while a beat waits in an input
  // or output port register, and while a tile is held, so every gated flop sees its reset, every read
  // beat lands and every result beat leaves. The port registers' data sit behind gates of their own
  // at the same depth as the root gate, so an idle engine clocks only the wake block.
  logic         in_valid_q;
  logic [1:0]   in_kind_q;
  logic         in_last_q;
  logic         in_error_q;
  logic [127:0] in_data_q;
  logic [2:0]   reset_stage;
  logic         reset_n;
  logic         gate_enable;
  logic         hold_clock;
  logic         engine_clk;
  logic         in_clk;
  logic         result_waiting;

  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[1:0], rst_n};
  end

  assign reset_n = reset_stage[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  // input port register
  sgm_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_kind_q <= in_kind;
    in_last_q <= in_last;
    in_error_q <= in_error;
    in_data_q <= in_data;
  end

  // root gate
  assign gate_enable = (reset_stage != 3'b111) || in_valid_q || result_waiting || hold_clock;

  sgm_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // root gate as seen from the free clock
  // A flop on the gated clock toggles at every edge that the gate passes, so clock_on follows the
  // gate itself and not only its enable.
  logic gate_toggle;
  logic gate_toggle_seen;

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      gate_toggle <= 1'b0;
    end else begin
      gate_toggle <= ~gate_toggle;
    end
  end

  always_ff @(posedge clk) begin
    gate_toggle_seen <= gate_toggle;
    clock_on <= gate_toggle != gate_toggle_seen;
  end

  assign scan_out = '0;

  // tile commands
  logic          command_valid;
  tile_command_t command;
  logic          tile_done;
  logic          control_busy;

  assign command_valid = in_valid_q && (in_kind_q == KIND_COMMAND);
  assign command = tile_command_t'(in_data_q[$bits(tile_command_t)-1:0]);

  // control
  logic               pass_valid;
  logic               pass_ready;
  logic               pass_first;
  logic               pass_odd;
  logic               pass_census;
  logic [6:0]         pass_base;
  logic [11:0]        pass_key;
  logic [10:0]        pass_limit;
  logic signed [12:0] pass_start_reference;
  logic signed [12:0] pass_start_other;
  logic               pass_tag;
  logic               pass_eye;
  logic [7:0]         pass_p1;
  logic [7:0]         pass_p2;
  logic [9:0]         pass_threshold;
  logic [4:0]         pass_pair;
  logic               pass_last;
  logic               tile_finished;
  logic               line_busy;

  // no command is offered while the gated logic is still in reset
  logic queue_room;

  assign tile_ready = queue_room && (reset_stage == 3'b111);

  sgm_engine_ctrl u_ctrl (
    .clk                  (engine_clk),
    .rst_n                (reset_n),
    .command_valid        (command_valid),
    .command              (command),
    .tile_done            (tile_done),
    .tile_finished        (tile_finished),
    .line_busy            (line_busy),
    .tile_ready           (queue_room),
    .busy                 (control_busy),
    .hold_clock           (hold_clock),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass_first           (pass_first),
    .pass_odd             (pass_odd),
    .pass_census          (pass_census),
    .pass_base            (pass_base),
    .pass_key             (pass_key),
    .pass_limit           (pass_limit),
    .pass_start_reference (pass_start_reference),
    .pass_start_other     (pass_start_other),
    .pass_tag             (pass_tag),
    .pass_eye             (pass_eye),
    .pass_p1              (pass_p1),
    .pass_p2              (pass_p2),
    .pass_threshold       (pass_threshold),
    .pass_pair            (pass_pair),
    .pass_last            (pass_last)
  );

  // landing
  localparam int SLOT_BITS = $clog2(LUMA_BEATS);

  logic                  luma_head_valid;
  logic [SLOT_BITS-1:0]  luma_head_slot;
  logic                  luma_take;
  logic                  luma_release;
  logic [SLOT_BITS-1:0]  luma_release_slot;
  logic [SLOT_BITS-1:0]  luma_read_slot [4];
  logic [3:0]            luma_read_byte [2];
  logic [7:0]            luma_read_data [4];
  logic                  colour_valid;
  logic [127:0]          colour_data;
  logic                  colour_last;
  logic                  colour_error;
  logic                  colour_pop;
  logic                  colour_urgent;
  logic [6:0]            colour_held;
  logic                  mask_valid;
  logic [127:0]          mask_data;
  logic                  mask_last;
  logic                  mask_error;
  logic                  mask_released;
  logic                  mask_dropped;

  sgm_landing u_landing (
    .clk                (engine_clk),
    .rst_n              (reset_n),
    .beat_valid         (in_valid_q),
    .beat_kind          (in_kind_q),
    .beat_last          (in_last_q),
    .beat_error         (in_error_q),
    .beat_data          (in_data_q),
    .luma_head_valid    (luma_head_valid),
    .luma_head_slot     (luma_head_slot),
    .luma_take          (luma_take),
    .luma_release       (luma_release),
    .luma_release_slot  (luma_release_slot),
    .luma_read_slot     (luma_read_slot),
    .luma_read_byte     (luma_read_byte),
    .luma_read_data     (luma_read_data),
    .colour_valid       (colour_valid),
    .colour_data        (colour_data),
    .colour_last        (colour_last),
    .colour_error       (colour_error),
    .colour_pop         (colour_pop),
    .colour_urgent      (colour_urgent),
    .colour_held        (colour_held),
    .mask_valid         (mask_valid),
    .mask_data          (mask_data),
    .mask_last          (mask_last),
    .mask_error         (mask_error),
    .mask_released      (mask_released),
    .mask_dropped       (mask_dropped),
    .credit_luma        (credit_luma),
    .credit_colour      (credit_colour),
    .credit_mask        (credit_mask)
  );

  // line buffer
  logic        census_start;
  logic        census_window;
  logic [1:0]  pop_first;
  logic [1:0]  pop_second;
  logic        column_valid;
  logic        column_window;
  logic [6:0]  column_k;
  logic [95:0] column_luma;
  logic        luma_tile_done;

  sgm_line_buffer u_line_buffer (
    .clk                  (engine_clk),
    .rst_n                (reset_n),
    .test_mode            (test_mode),
    .pass_valid           (pass_valid),
    .pass_ready           (pass_ready),
    .pass_first           (pass_first),
    .pass_odd             (pass_odd),
    .pass_census          (pass_census),
    .pass_base            (pass_base),
    .pass_limit           (pass_limit),
    .pass_start_reference (pass_start_reference),
    .pass_start_other     (pass_start_other),
    .census_start         (census_start),
    .census_window        (census_window),
    .pass_key             (pass_key),
    .pass_tag             (pass_tag),
    .pass_last            (pass_last),
    .luma_head_valid      (luma_head_valid),
    .luma_head_slot       (luma_head_slot),
    .luma_take            (luma_take),
    .luma_release         (luma_release),
    .luma_release_slot    (luma_release_slot),
    .luma_read_slot       (luma_read_slot),
    .luma_read_byte       (luma_read_byte),
    .luma_read_data       (luma_read_data),
    .pop_first            (pop_first),
    .pop_second           (pop_second),
    .column_valid         (column_valid),
    .column_window        (column_window),
    .column_k             (column_k),
    .column_luma          (column_luma),
    .luma_tile_done       (luma_tile_done),
    .busy                 (line_busy)
  );

  // census and cost
  logic                       row_room;
  logic                       row_start;
  logic                       cost_valid;
  logic [GROUP_BITS-1:0]      cost_group;
  logic                       cost_row;
  logic [5:0]                 cost_x;
  logic [6:0]                 cost_y;
  logic [LANES*COST_BITS-1:0] cost_lanes;
  logic [7:0]                 cost_p1;
  logic [7:0]                 cost_p2;
  logic [9:0]                 cost_threshold;
  logic                       cost_tag;

  sgm_census u_census (
    .clk              (engine_clk),
    .rst_n            (reset_n),
    .census_start     (census_start),
    .census_window    (census_window),
    .census_tag       (pass_tag),
    .census_eye       (pass_eye),
    .census_p1        (pass_p1),
    .census_p2        (pass_p2),
    .census_threshold (pass_threshold),
    .census_pair      (pass_pair),
    .census_last      (pass_last),
    .column_valid     (column_valid),
    .column_window    (column_window),
    .column_k         (column_k),
    .column_luma      (column_luma),
    .pop_first        (pop_first),
    .pop_second       (pop_second),
    .row_room         (row_room),
    .row_start        (row_start),
    .tile_finished    (tile_finished),
    .cost_valid       (cost_valid),
    .cost_group       (cost_group),
    .cost_row         (cost_row),
    .cost_x           (cost_x),
    .cost_y           (cost_y),
    .cost_lanes       (cost_lanes),
    .cost_p1          (cost_p1),
    .cost_p2          (cost_p2),
    .cost_threshold   (cost_threshold),
    .cost_tag         (cost_tag)
  );

  // aggregation and winner
  logic       win_valid;
  logic [4:0] win_k;
  logic [5:0] win_x;
  logic [6:0] win_y;
  logic       win_tag;

  sgm_aggregation u_aggregation (
    .clk            (engine_clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .cost_valid     (cost_valid),
    .cost_group     (cost_group),
    .cost_row       (cost_row),
    .cost_x         (cost_x),
    .cost_y         (cost_y),
    .cost_lanes     (cost_lanes),
    .cost_p1        (cost_p1),
    .cost_p2        (cost_p2),
    .cost_threshold (cost_threshold),
    .cost_tag       (cost_tag),
    .win_valid      (win_valid),
    .win_k          (win_k),
    .win_x          (win_x),
    .win_y          (win_y),
    .win_tag        (win_tag)
  );

  // fill
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic [15:0]  fill_strb;
  logic         fill_eye;
  logic [10:0]  fill_row;
  logic [10:0]  fill_col;
  logic         fill_last;
  logic         fill_tile_done;
  logic         fill_busy;

  sgm_fill u_fill (
    .clk           (engine_clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .command_valid (command_valid),
    .command       (command),
    .row_start     (row_start),
    .row_room      (row_room),
    .luma_tile_done (luma_tile_done),
    .win_valid     (win_valid),
    .win_k         (win_k),
    .win_x         (win_x),
    .win_y         (win_y),
    .win_tag       (win_tag),
    .colour_valid  (colour_valid),
    .colour_data   (colour_data),
    .colour_last   (colour_last),
    .colour_error  (colour_error),
    .colour_pop    (colour_pop),
    .colour_urgent (colour_urgent),
    .colour_held   (colour_held),
    .mask_valid    (mask_valid),
    .mask_data     (mask_data),
    .mask_last     (mask_last),
    .mask_error    (mask_error),
    .mask_released (mask_released),
    .mask_dropped  (mask_dropped),
    .out_valid     (fill_valid),
    .out_ready     (fill_ready),
    .out_data      (fill_data),
    .out_strb      (fill_strb),
    .out_eye       (fill_eye),
    .out_row       (fill_row),
    .out_col       (fill_col),
    .out_last      (fill_last),
    .tile_done     (fill_tile_done),
    .busy          (fill_busy)
  );

  // result port register
  // The result beats leave through an output register and a skid entry, so out_ready reaches only
  // their valid bits and the gate, and the fill sees a ready from a flop. A tile is released when
  // its last beat is taken here at the port, not when it leaves the fill, so the tile stays held and
  // the root gate open until the beat in the skid or output register is accepted.
  localparam int RESULT_BITS = 128 + 16 + 1 + 11 + 11 + 1;

  logic                   port_valid;
  logic [RESULT_BITS-1:0] port_beat;
  logic                   skid_valid;
  logic [RESULT_BITS-1:0] skid_beat;
  logic [RESULT_BITS-1:0] fill_beat;
  logic                   port_take;
  logic                   port_drain;
  logic                   port_load;
  logic                   port_tile_done;
  logic                   out_clk;

  assign fill_beat = {fill_last, fill_col, fill_row, fill_eye, fill_strb, fill_data};
  assign fill_ready = ~skid_valid;
  assign port_take = fill_valid & ~skid_valid;
  assign port_drain = ~port_valid | out_ready;
  assign port_load = port_drain & (skid_valid | fill_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_tile_done <= 1'b0;
    end else begin
      if (port_drain) begin
        port_valid <= skid_valid | port_take;
        skid_valid <= 1'b0;
      end else if (port_take) begin
        skid_valid <= 1'b1;
      end
      port_tile_done <= port_valid & out_ready & out_last;
    end
  end

  // output register and skid entry, each behind its own gate
  logic skid_clk;

  sgm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  sgm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (port_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    port_beat <= skid_valid ? skid_beat : fill_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= fill_beat;
  end

  assign result_waiting = port_valid | skid_valid;
  assign tile_done = port_tile_done;
  assign busy = control_busy | result_waiting;

  assign out_valid = port_valid;
  assign out_last = port_beat[RESULT_BITS-1];
  assign out_col = port_beat[166:156];
  assign out_row = port_beat[155:145];
  assign out_eye = port_beat[144];
  assign out_strb = port_beat[143:128];
  assign out_data = port_beat[127:0];

endmodule
