// Fill unit of the engine. Colour rows of the other camera are written back to back into the colour
// memory, used as a ring of 64 beats, the winners of every started row wait in one of four row
// slots, and each mask beat lands at once in one of four mask rows. Once a row's winners, mask and
// colour are all in, a sampler reads the colour at each hole pixel's winning disparity, two cycles
// a pixel, into an 8-beat result buffer that offers a 4-beat burst only when all of its beats are
// there, so a burst leaves at one beat a cycle.
module sgm_fill
  import sgm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          command_valid,
  input  tile_command_t command,

  input  logic          row_start,
  output logic          row_room,
  input  logic          luma_tile_done,

  input  logic          win_valid,
  input  logic [4:0]    win_k,
  input  logic [5:0]    win_x,
  input  logic [6:0]    win_y,
  input  logic          win_tag,

  input  logic          colour_valid,
  input  logic [127:0]  colour_data,
  input  logic          colour_last,
  input  logic          colour_error,
  output logic          colour_pop,
  input  logic          colour_urgent,
  output logic [6:0]    colour_held,

  input  logic          mask_valid,
  input  logic [127:0]  mask_data,
  input  logic          mask_last,
  input  logic          mask_error,
  output logic          mask_released,
  output logic          mask_dropped,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [127:0]  out_data,
  output logic [15:0]   out_strb,
  output logic          out_eye,
  output logic [10:0]   out_row,
  output logic [10:0]   out_col,
  output logic          out_last,

  output logic          tile_done,
  output logic          busy
);

  localparam int ROW_SLOTS = 4;
  localparam int SETUP_CYCLES = 6;

  localparam logic [1:0] SAMPLE_IDLE = 2'd0;
  localparam logic [1:0] SAMPLE_SETUP = 2'd1;
  localparam logic [1:0] SAMPLE_RUN = 2'd2;
  localparam logic [1:0] SAMPLE_DRAIN = 2'd3;

  // tile queue
  logic [1:0]        tiles_pushed;
  logic [1:0]        tiles_written;
  logic [1:0]        tiles_head;
  logic              push_pending;
  logic [10:0]       push_rows_left;
  logic [6:0]        push_height;
  logic [1:0][10:0]  tile_x0;
  logic [1:0][10:0]  tile_y0;
  logic [1:0][10:0]  tile_width;
  logic [1:0][6:0]   tile_height;
  logic [1:0]        tile_eye;
  logic [1:0][7:0]   tile_d_bg;
  logic [1:0][6:0]   tile_visible_rows;

  // row starts
  logic [1:0]        start_tile;
  logic [5:0]        start_row;
  logic [1:0]        starts_pending;
  logic [2:0]        rows_owed;
  logic              start_settled;
  logic              start_available;
  logic              start_ready;
  logic              start_visible;
  logic              start_tile_end;
  logic              start_last;
  logic              start_take;
  logic              start_allocate;
  logic [2:0]        rows_owed_next;

  // luma stream: tiles whose every luma beat the line buffer has taken
  logic [1:0]        luma_tile;

  // row slots
  logic [1:0]                  slot_allocate;
  logic [ROW_SLOTS-1:0]        slot_held;
  logic [ROW_SLOTS-1:0]        slot_complete;
  logic [ROW_SLOTS-1:0]        slot_last;
  logic [ROW_SLOTS-1:0][5:0]   slot_row;
  logic [ROW_SLOTS-1:0][1:0]   slot_tile;
  logic [ROW_SLOTS-1:0][63:0]  slot_mask;
  logic [ROW_SLOTS-1:0][63:0][4:0] slot_winners;
  logic [ROW_SLOTS-1:0]        win_match;
  logic [ROW_SLOTS-1:0]        win_stored;
  logic [4:0]                  win_stored_k;
  logic                        win_stored_last;
  logic [ROW_SLOTS-1:0]        sample_shift;
  logic [ROW_SLOTS-1:0]        slot_shift;

  // mask stream
  logic [1:0]           mask_tile;
  logic [5:0]           mask_row;
  logic [1:0]           mask_tile_next;
  logic [5:0]           mask_row_next;
  logic [1:0]           mask_slot;
  logic                 mask_visible;
  logic                 mask_tile_end;
  logic                 mask_upper;
  logic                 mask_store;
  logic [ROW_SLOTS-1:0] mask_full;
  logic [63:0]          mask_bits;

  // colour stream
  logic [1:0]        colour_tile;
  logic [5:0]        colour_row;
  logic [1:0]        colour_slot;
  logic              colour_half;
  logic [6:0]        colour_address;
  logic [6:0]        colour_row_base;
  logic [4:0]        colour_row_beats;
  logic [ROW_SLOTS-1:0]      colour_full;
  logic [ROW_SLOTS-1:0][6:0] colour_base;
  logic [ROW_SLOTS-1:0][4:0] colour_beats;
  logic              colour_settled;
  logic              colour_available;
  logic              colour_ready;
  logic              colour_visible;
  logic              colour_free;
  logic              colour_write;
  logic              colour_beat_written;
  logic              colour_row_end;
  logic              colour_tile_end;
  logic              colour_release;

  // colour memory port
  logic              ram_enable;
  logic              ram_write;
  logic [6:0]        ram_address;
  logic [63:0]       ram_write_data;
  logic [63:0]       ram_read_data;
  logic              sample_read;
  logic [6:0]        sample_address;

  // sampler control
  logic [1:0]        sample_state;
  logic [1:0]        sample_slot;
  logic [1:0]        sample_colour;
  logic [2:0]        setup_count;
  logic [5:0]        sample_x;
  logic              issue_gap;
  logic              issue_blocked;
  logic              issue;
  logic              sample_go;
  logic              tile_consumed;
  logic [7:0]        beat_reserved;

  // row setup
  logic              setup_entry;
  logic [10:0]       setup_x0;
  logic [10:0]       setup_width;
  logic [10:0]       setup_y0;
  logic [5:0]        setup_row;
  logic [12:0]       setup_shift;
  logic [12:0]       window_start;
  logic [12:0]       window_end;
  logic              start_below;
  logic              start_above;
  logic              end_below;
  logic              end_above;
  logic [6:0]        clamped_start;
  logic [6:0]        clamped_end;
  logic [12:0]       start_negated;
  logic [11:0]       width_left;
  logic [6:0]        row_limit;
  logic [6:0]        row_low;
  logic [6:0]        row_span;
  logic [3:0]        row_phase;
  logic [6:0]        row_base;
  logic              row_eye;
  logic [10:0]       row_image_row;
  logic [4:0]        row_column_base;
  logic              row_last;

  // sample pipeline
  logic [4:0]        sample_k;
  logic              sample_hole;
  logic              s1_valid, s2_valid, s3_valid, s4_valid, s5_valid, s6_valid, s7_valid, s8_valid, s9_valid;
  logic              s1_last, s2_last, s3_last, s4_last, s5_last, s6_last, s7_last, s8_last, s9_last;
  logic              s1_fill, s2_fill, s3_fill, s4_fill, s5_fill, s6_fill, s7_fill, s8_fill, s9_fill;
  logic [5:0]        s8_x, s9_x;
  logic [6:0]        s1_offset;
  logic [7:0]        s2_offset;
  logic [6:0]        s3_column;
  logic [8:0]        s4_byte;
  logic [6:0]        s5_address;
  logic [2:0]        s5_byte, s6_byte, s7_byte, s8_byte;
  logic              s5_straddle, s6_straddle;
  logic [6:0]        s6_address;
  logic [23:0]       first_colour;
  logic [87:0]       first_bytes;
  logic [23:0]       s8_colour;
  logic [23:0]       s9_colour;

  // result buffer and output
  logic [31:0][23:0] result_colour;
  logic [31:0]       result_fill;
  logic [1:0]        burst_ready;
  logic [1:0]        burst_eye;
  logic [1:0][10:0]  burst_row;
  logic [1:0][6:0]   burst_column;
  logic [1:0]        burst_last;
  logic              burst_end;
  logic              out_half;
  logic [1:0]        out_beat;
  logic              out_load;
  logic [3:0][23:0]  out_colour;

  // Tile queue

  // The visible row count is written one cycle after the command, so a tile becomes
  // usable only once tiles_written has moved past it.
  always_ff @(posedge clk) begin
    if (command_valid) begin
      tile_x0[tiles_pushed[0]] <= command.x0;
      tile_y0[tiles_pushed[0]] <= command.y0;
      tile_width[tiles_pushed[0]] <= command.image_width;
      tile_height[tiles_pushed[0]] <= command.height;
      tile_eye[tiles_pushed[0]] <= command.eye;
      tile_d_bg[tiles_pushed[0]] <= command.d_bg;
      push_rows_left <= command.image_height - command.y0;
      push_height <= command.height;
    end
    if (push_pending) begin
      if (push_rows_left < {4'd0, push_height})
        tile_visible_rows[tiles_written[0]] <= push_rows_left[6:0];
      else
        tile_visible_rows[tiles_written[0]] <= push_height;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
      tiles_pushed <= 2'd0;
      tiles_written <= 2'd0;
      tiles_head <= 2'd0;
      tile_done <= 1'b0;
    end else begin
      push_pending <= command_valid;
      if (command_valid)
        tiles_pushed <= tiles_pushed + 2'd1;
      if (push_pending)
        tiles_written <= tiles_written + 2'd1;
      if (out_valid && out_ready && out_last)
        tiles_head <= tiles_head + 2'd1;
      tile_done <= out_valid && out_ready && out_last;
    end
  end

  // Stream positions

  // Each stream position keeps its row checks in flops, so a position waits one cycle
  // after it moves before it acts again.
  always_ff @(posedge clk) begin
    start_available <= start_tile != tiles_written;
    start_visible <= {1'b0, start_row} < tile_visible_rows[start_tile[0]];
    start_tile_end <= ({1'b0, start_row} + 7'd1) == tile_height[start_tile[0]];
    start_last <= ({1'b0, start_row} + 7'd1) == tile_visible_rows[start_tile[0]];
    colour_available <= colour_tile != tiles_written;
    colour_visible <= {1'b0, colour_row} < tile_visible_rows[colour_tile[0]];
    colour_tile_end <= ({1'b0, colour_row} + 7'd1) == tile_height[colour_tile[0]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_settled <= 1'b0;
      colour_settled <= 1'b0;
    end else begin
      start_settled <= !start_take;
      colour_settled <= !colour_row_end;
    end
  end

  // Row starts

  assign start_ready = (starts_pending != 2'd0) && start_available && start_settled;
  assign start_take = start_ready && (!start_visible || !slot_held[slot_allocate]);
  assign start_allocate = start_take && start_visible;

  // Rows below the image get no slot, and their winners find no match and are dropped.
  always_comb begin
    rows_owed_next = rows_owed;
    if (row_start)
      rows_owed_next = rows_owed_next + 3'd1;
    if (start_take && !start_visible)
      rows_owed_next = rows_owed_next - 3'd1;
    if (issue && (sample_x == 6'd63))
      rows_owed_next = rows_owed_next - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_tile <= 2'd0;
      start_row <= 6'd0;
      starts_pending <= 2'd0;
      rows_owed <= 3'd0;
      row_room <= 1'b0;
      slot_allocate <= 2'd0;
    end else begin
      starts_pending <= starts_pending + {1'b0, row_start} - {1'b0, start_take};
      rows_owed <= rows_owed_next;
      row_room <= rows_owed_next < 3'(ROW_SLOTS);
      if (start_take) begin
        if (start_tile_end) begin
          start_row <= 6'd0;
          start_tile <= start_tile + 2'd1;
        end else begin
          start_row <= start_row + 6'd1;
        end
      end
      if (start_allocate)
        slot_allocate <= slot_allocate + 2'd1;
    end
  end

  // Row slots

  // A winner finds its row by y among the slots still collecting. Those rows are at most
  // four consecutive tile rows, which differ in y because a tile has at least eight rows.
  // Winners and sampler shifts are applied one cycle late, so that each slot's shift
  // enable comes straight from flops. The sampler issues at most every other cycle, so
  // its shift is done before it reads the slot again.
  always_comb begin
    for (int i = 0; i < ROW_SLOTS; i++) begin
      win_match[i] = win_valid && slot_held[i] && !slot_complete[i] && (win_y == {1'b0, slot_row[i]});
      slot_shift[i] = win_stored[i] || sample_shift[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_stored <= '0;
      sample_shift <= '0;
    end else begin
      win_stored <= win_match;
      for (int i = 0; i < ROW_SLOTS; i++)
        sample_shift[i] <= issue && (sample_slot == 2'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      win_stored_k <= win_k;
      win_stored_last <= win_x == 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_SLOTS; i++) begin
      if (!rst_n) begin
        slot_held[i] <= 1'b0;
        slot_complete[i] <= 1'b0;
      end else begin
        if (start_allocate && (slot_allocate == 2'(i))) begin
          slot_held[i] <= 1'b1;
          slot_complete[i] <= 1'b0;
        end else if (issue && (sample_x == 6'd63) && (sample_slot == 2'(i))) begin
          slot_held[i] <= 1'b0;
        end else if (win_stored[i] && win_stored_last) begin
          slot_complete[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_SLOTS; i++) begin
      if (start_allocate && (slot_allocate == 2'(i))) begin
        slot_row[i] <= start_row;
        slot_tile[i] <= start_tile;
        slot_last[i] <= start_last;
      end
      if (slot_shift[i])
        slot_winners[i] <= {win_stored_k, slot_winners[i][63:1]};
    end
  end

  // Mask stream

  // A mask beat is stored in the cycle it arrives, so the row checks for the next position are
  // registered every cycle from the position that the current beat leaves behind. The k-th row
  // inside the image takes mask row k mod 4, the same index as its row slot, and the credits
  // guarantee that this mask row is free.
  always_comb begin
    mask_tile_next = mask_tile;
    mask_row_next = mask_row;
    if (mask_valid) begin
      if (mask_tile_end) begin
        mask_tile_next = mask_tile + 2'd1;
        mask_row_next = 6'd0;
      end else begin
        mask_row_next = mask_row + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_visible <= {1'b0, mask_row_next} < tile_visible_rows[mask_tile_next[0]];
    mask_tile_end <= ({1'b0, mask_row_next} + 7'd1) == tile_height[mask_tile_next[0]];
    mask_upper <= tile_x0[mask_tile_next[0]][6];
  end

  assign mask_store = mask_valid && mask_visible;

  // An errored mask beat fills nothing in its row.
  always_comb begin
    if (mask_upper)
      mask_bits = mask_data[127:64];
    else
      mask_bits = mask_data[63:0];
    if (mask_error)
      mask_bits = 64'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_tile <= 2'd0;
      mask_row <= 6'd0;
      mask_slot <= 2'd0;
      mask_full <= '0;
      mask_released <= 1'b0;
      mask_dropped <= 1'b0;
    end else begin
      mask_tile <= mask_tile_next;
      mask_row <= mask_row_next;
      if (mask_store)
        mask_slot <= mask_slot + 2'd1;
      for (int i = 0; i < ROW_SLOTS; i++) begin
        if (mask_store && (mask_slot == 2'(i)))
          mask_full[i] <= 1'b1;
        else if (issue && (sample_x == 6'd63) && (sample_slot == 2'(i)))
          mask_full[i] <= 1'b0;
      end
      mask_released <= issue && (sample_x == 6'd63);
      mask_dropped <= mask_valid && !mask_visible;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROW_SLOTS; i++) begin
      if (mask_store && (mask_slot == 2'(i)))
        slot_mask[i] <= mask_bits;
    end
  end

  // Colour stream

  // The sampler owns the memory port whenever it reads, so a beat goes in as two words in
  // cycles that the sampler leaves free. Rows below the image are dropped. A row is written from
  // the word after the previous row and needs a free entry of the colour row table.
  assign colour_ready = colour_valid && colour_available && colour_settled;
  assign colour_free = colour_ready && colour_visible && !colour_full[colour_slot];
  assign colour_write = colour_free && !sample_read;
  assign colour_beat_written = colour_write && colour_half;
  assign colour_pop = colour_ready && (!colour_visible || colour_beat_written);
  assign colour_row_end = colour_pop && colour_last;
  assign colour_release = s6_valid && s6_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      colour_tile <= 2'd0;
      colour_row <= 6'd0;
      colour_slot <= 2'd0;
      colour_half <= 1'b0;
      colour_address <= 7'd0;
      colour_row_base <= 7'd0;
      colour_row_beats <= 5'd0;
      colour_full <= '0;
      colour_held <= 7'd0;
    end else begin
      if (colour_write) begin
        colour_half <= !colour_half;
        colour_address <= colour_address + 7'd1;
      end
      if (colour_row_end && colour_visible) begin
        colour_row_base <= colour_address + 7'd1;
        colour_row_beats <= 5'd0;
        colour_slot <= colour_slot + 2'd1;
      end else if (colour_beat_written) begin
        colour_row_beats <= colour_row_beats + 5'd1;
      end
      if (colour_row_end) begin
        if (colour_tile_end) begin
          colour_row <= 6'd0;
          colour_tile <= colour_tile + 2'd1;
        end else begin
          colour_row <= colour_row + 6'd1;
        end
      end
      for (int i = 0; i < ROW_SLOTS; i++) begin
        if (colour_row_end && colour_visible && (colour_slot == 2'(i)))
          colour_full[i] <= 1'b1;
        else if (colour_release && (sample_colour == 2'(i)))
          colour_full[i] <= 1'b0;
      end
      colour_held <= colour_held + 7'(colour_beat_written) - (colour_release ? 7'(colour_beats[sample_colour]) : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (colour_row_end && colour_visible) begin
      colour_base[colour_slot] <= colour_row_base;
      colour_beats[colour_slot] <= colour_row_beats + 5'd1;
    end
  end

  // Colour memory port

  assign sample_read = (s5_valid && s5_fill) || (s6_valid && s6_fill && s6_straddle);
  assign sample_address = s5_valid ? s5_address : s6_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ram_enable <= 1'b0;
    else
      ram_enable <= sample_read || colour_write;
  end

  always_ff @(posedge clk) begin
    ram_write <= !sample_read;
    if (sample_read)
      ram_address <= sample_address;
    else
      ram_address <= colour_address;
    if (colour_write) begin
      if (colour_half)
        ram_write_data <= colour_data[127:64];
      else
        ram_write_data <= colour_data[63:0];
    end
  end

  sgm_sram_128x64 u_colour_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Sampler control

  // The last row of a tile that is shown waits until every colour and mask beat of the tile is
  // in, the front has started all its rows and the line buffer has taken every luma beat of the
  // tile, rows below the image included, because its last beat ends the tile: no read of the tile
  // is then outstanding when the tile completes.
  always_ff @(posedge clk) begin
    if (!rst_n)
      luma_tile <= 2'd0;
    else if (luma_tile_done)
      luma_tile <= luma_tile + 2'd1;
  end

  assign tile_consumed = (start_tile != slot_tile[sample_slot])
                      && (colour_tile != slot_tile[sample_slot])
                      && (mask_tile != slot_tile[sample_slot])
                      && (luma_tile != slot_tile[sample_slot]);
  assign sample_go = slot_held[sample_slot] && slot_complete[sample_slot] && mask_full[sample_slot]
                  && colour_full[sample_colour] && (!slot_last[sample_slot] || tile_consumed);

  // While the skid is more than half full and its head can be written, no pixel is issued, so
  // the port is free for the skid once the reads in flight are done.
  assign issue_blocked = ((sample_x[1:0] == 2'd0) && beat_reserved[sample_x[4:2]])
                      || (colour_urgent && colour_free);
  assign issue = (sample_state == SAMPLE_RUN) && !issue_gap && !issue_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_state <= SAMPLE_IDLE;
      sample_slot <= 2'd0;
      sample_colour <= 2'd0;
      setup_count <= 3'd0;
      sample_x <= 6'd0;
      issue_gap <= 1'b0;
    end else begin
      issue_gap <= issue;
      case (sample_state)
        SAMPLE_IDLE: begin
          setup_count <= 3'd0;
          if (sample_go)
            sample_state <= SAMPLE_SETUP;
        end
        SAMPLE_SETUP: begin
          setup_count <= setup_count + 3'd1;
          if (setup_count == 3'(SETUP_CYCLES - 1))
            sample_state <= SAMPLE_RUN;
        end
        SAMPLE_RUN: begin
          if (issue) begin
            sample_x <= sample_x + 6'd1;
            if (sample_x == 6'd63) begin
              sample_state <= SAMPLE_DRAIN;
              sample_slot <= sample_slot + 2'd1;
            end
          end
        end
        default: begin
          if (s9_valid && s9_last) begin
            sample_state <= SAMPLE_IDLE;
            sample_colour <= sample_colour + 2'd1;
          end
        end
      endcase
    end
  end

  // Row setup

  // These registers settle one after another while the state stays in setup, so
  // each holds a single add or compare.
  assign setup_entry = slot_tile[sample_slot][0];

  always_ff @(posedge clk) begin
    if (sample_state == SAMPLE_SETUP) begin
      setup_x0 <= tile_x0[setup_entry];
      setup_width <= tile_width[setup_entry];
      row_eye <= tile_eye[setup_entry];
      row_column_base <= tile_x0[setup_entry][10:6];
      row_last <= slot_last[sample_slot];
      setup_y0 <= tile_y0[setup_entry];
      setup_row <= slot_row[sample_slot];
      if (tile_eye[setup_entry])
        setup_shift <= {5'd0, tile_d_bg[setup_entry]};
      else
        setup_shift <= {5'h1f, ~tile_d_bg[setup_entry]} - 13'd30;

      window_start <= {2'd0, setup_x0} + setup_shift;
      row_image_row <= setup_y0 + {5'd0, setup_row};
      width_left <= {1'b0, setup_width} - {1'b0, setup_x0};

      window_end <= window_start + 13'd94;
      start_negated <= 13'd0 - window_start;
      start_below <= window_start[12];
      start_above <= !window_start[12] && (window_start[11:0] >= {1'b0, setup_width});
      if (width_left > 12'd64)
        row_limit <= 7'd64;
      else
        row_limit <= width_left[6:0];

      end_below <= window_end[12];
      end_above <= !window_end[12] && (window_end[11:0] >= {1'b0, setup_width});
      if (start_below)
        clamped_start <= 7'd0;
      else if (start_above)
        clamped_start <= setup_width[6:0] - 7'd1;
      else
        clamped_start <= window_start[6:0];

      if (end_below)
        clamped_end <= 7'd0;
      else if (end_above)
        clamped_end <= setup_width[6:0] - 7'd1;
      else
        clamped_end <= window_end[6:0];
      row_phase <= clamped_start[3:0] + {clamped_start[2:0], 1'b0};

      row_span <= clamped_end - clamped_start;
      if (!start_below)
        row_low <= 7'd0;
      else if (start_negated[12:7] != 6'd0)
        row_low <= 7'd127;
      else
        row_low <= start_negated[6:0];

      row_base <= colour_base[sample_colour];
    end
  end

  // Sample pipeline

  // A pixel's column in the fetched window is x + 31 - k for the left eye and x + k for
  // the right eye, then clamped to the part of the window that lies in the image. The
  // clamp stands in for border pixels, which are never written to the colour memory.
  assign sample_k = slot_winners[sample_slot][0];
  assign sample_hole = slot_mask[sample_slot][sample_x] && ({1'b0, sample_x} < row_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_last <= sample_x == 6'd63;
      s1_fill <= sample_hole;
      s1_offset <= {1'b0, sample_x} + {2'd0, sample_k ^ {5{!row_eye}}};
    end

    if (s1_valid) begin
      s2_last <= s1_last;
      s2_fill <= s1_fill;
      s2_offset <= {1'b0, s1_offset} - {1'b0, row_low};
    end

    if (s2_valid) begin
      s3_last <= s2_last;
      s3_fill <= s2_fill;
      if (s2_offset[7])
        s3_column <= 7'd0;
      else if (s2_offset[6:0] > row_span)
        s3_column <= row_span;
      else
        s3_column <= s2_offset[6:0];
    end

    if (s3_valid) begin
      s4_last <= s3_last;
      s4_fill <= s3_fill;
      s4_byte <= {2'd0, s3_column} + {1'b0, s3_column, 1'b0} + {5'd0, row_phase};
    end

    if (s4_valid) begin
      s5_last <= s4_last;
      s5_fill <= s4_fill;
      s5_address <= row_base + {1'b0, s4_byte[8:3]};
      s5_byte <= s4_byte[2:0];
      s5_straddle <= s4_byte[2] && s4_byte[1];
    end

    if (s5_valid) begin
      s6_last <= s5_last;
      s6_fill <= s5_fill;
      s6_address <= s5_address + 7'd1;
      s6_byte <= s5_byte;
      s6_straddle <= s5_straddle;
    end

    if (s6_valid) begin
      s7_last <= s6_last;
      s7_fill <= s6_fill;
      s7_byte <= s6_byte;
    end

    if (s7_valid) begin
      s8_last <= s7_last;
      s8_fill <= s7_fill;
      s8_byte <= s7_byte;
      first_colour <= first_bytes[{s7_byte, 3'd0} +: 24];
    end

    if (s8_valid) begin
      s9_x <= s8_x;
      s9_last <= s8_last;
      s9_fill <= s8_fill;
      s9_colour <= s8_colour;
    end
  end

  // The sampler issues every pixel of a row in order and the pipeline drops none, so the result
  // position is counted as the pixels enter stage 8 instead of being carried along.
  always_ff @(posedge clk) begin
    if (!rst_n)
      s8_x <= 6'd63;
    else if (s7_valid)
      s8_x <= s8_x + 6'd1;
  end

  // The first word keeps only the pixel's bytes. The second word is read only for a straddling
  // pixel, and only those take bytes from it.
  assign first_bytes = {24'd0, ram_read_data};

  always_comb begin
    case (s8_byte)
      3'd6: s8_colour = {ram_read_data[7:0], first_colour[15:0]};
      3'd7: s8_colour = {ram_read_data[15:0], first_colour[7:0]};
      default: s8_colour = first_colour;
    endcase
  end

  // Result buffer

  // Pixel x goes to entry x mod 32, so each half of the buffer holds one burst of 16 pixels.
  // Entries are written in pairs, so that the 50 flops of a pair share one clock gate instead of
  // each taking a hold multiplexer. An odd pixel goes in from stage 8 together with its even
  // neighbour, which still waits in stage 9 because the sampler issues at most every other cycle.
  logic pair_write;

  assign pair_write = s8_valid && s8_x[0];
  assign burst_end = s9_valid && (s9_x[3:0] == 4'hf);

  always_ff @(posedge clk) begin
    if (pair_write) begin
      result_colour[{s8_x[4:1], 1'b0}] <= s9_colour;
      result_colour[{s8_x[4:1], 1'b1}] <= s8_colour;
      result_fill[{s8_x[4:1], 1'b0}] <= s9_fill;
      result_fill[{s8_x[4:1], 1'b1}] <= s8_fill;
    end
    if (burst_end) begin
      burst_eye[s9_x[4]] <= row_eye;
      burst_row[s9_x[4]] <= row_image_row;
      burst_column[s9_x[4]] <= {row_column_base, s9_x[5:4]};
      burst_last[s9_x[4]] <= row_last && s9_last;
    end
  end

  // Output

  assign out_load = burst_ready[out_half] && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_reserved <= 8'd0;
      burst_ready <= 2'd0;
      out_half <= 1'b0;
      out_beat <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (issue && (sample_x[1:0] == 2'd0) && (sample_x[4:2] == 3'(i)))
          beat_reserved[i] <= 1'b1;
        else if (out_load && ({out_half, out_beat} == 3'(i)))
          beat_reserved[i] <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (burst_end && (s9_x[4] == 1'(h)))
          burst_ready[h] <= 1'b1;
        else if (out_load && (out_half == 1'(h)) && (out_beat == 2'd3))
          burst_ready[h] <= 1'b0;
      end
      if (out_load) begin
        out_beat <= out_beat + 2'd1;
        if (out_beat == 2'd3)
          out_half <= !out_half;
      end
      if (out_load)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      for (int i = 0; i < 4; i++) begin
        out_colour[i] <= result_colour[{out_half, out_beat, 2'(i)}];
        out_strb[4*i +: 4] <= {4{result_fill[{out_half, out_beat, 2'(i)}]}};
      end
      out_eye <= burst_eye[out_half];
      out_row <= burst_row[out_half];
      out_col <= {burst_column[out_half], out_beat, 2'd0};
      out_last <= burst_last[out_half] && (out_beat == 2'd3);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      out_data[32*i +: 32] = {8'hff, out_colour[i]};
  end

  assign busy = (tiles_written != tiles_head) || push_pending || out_valid || (rows_owed != 3'd0);

endmodule
