// Band scheduler. It reads the descriptor list as one two-beat burst a
// descriptor, keeps up to four descriptors requested or queued, skips the ones that fail the checks or came with an error, and gives
// the others in order to the next engine that shows tile_ready. The job ends
// when every descriptor is skipped or has all of its result bursts answered;
// the first failing address of the job is kept with the counts.
module sgm_scheduler
  import sgm_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // job
  input  logic          job_start,
  output logic          job_done,
  input  logic [39:5]   desc_base,
  input  logic [15:0]   desc_count,
  input  logic [10:0]   image_width,
  input  logic [10:0]   image_height,
  output logic [15:0]   tiles_done,
  output logic [15:0]   tiles_skipped,
  output logic [39:0]   error_address,
  output logic          axi_error,
  output logic          desc_error,

  // descriptor reads
  output logic          desc_request,
  output logic [39:5]   desc_address,
  input  logic          desc_issued,
  input  logic          desc_beat_valid,
  input  logic [89:0]   desc_beat_data,
  input  logic          desc_beat_error,

  // tile commands
  output logic          command_valid,
  output logic [2:0]    command_engine,
  output tile_command_t command,
  input  logic          command_taken,
  input  logic [5:0]    tile_ready,

  // completions and errors
  input  logic          tile_complete,
  input  logic          read_error,
  input  logic          read_error_address_valid,
  input  logic [39:0]   read_error_address,
  input  logic          write_error,
  input  logic [39:0]   write_error_address,
  output logic          error_claimed
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [10:0] x0;
    logic [10:0] y0;
    logic [6:0]  height;
    logic        eye;
    logic [7:0]  d_bg;
    logic [7:0]  p1;
    logic [7:0]  p2;
    logic [9:0]  threshold;
    logic        skip;
    logic        bad_read;
    logic        complete;
  } descriptor_t;

  logic running;

  // descriptor requests
  logic [15:0] issued_count;
  logic [2:0]  outstanding;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  // The request is a register. The read DMA ignores it in the cycle after an
  // issue, when it still shows the count from before that issue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_request <= 1'b0;
    end else begin
      desc_request <= running & (issued_count != desc_count) & ((outstanding + queue_count) < 3'(QUEUE_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (desc_issued != queue_push) begin
      if (desc_issued) begin
        outstanding <= outstanding + 3'd1;
      end else begin
        outstanding <= outstanding - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      issued_count <= '0;
      desc_address <= desc_base;
    end else if (desc_issued) begin
      issued_count <= issued_count + 16'd1;
      desc_address <= desc_address + 35'd1;
    end
  end

  // descriptor checks
  descriptor_t arriving;
  logic [7:0]  arriving_height;
  logic        arriving_bad;
  logic [39:5] receive_address;

  assign arriving_height = desc_beat_data[39:32];
  assign arriving_bad = (desc_beat_data[5:0] != 6'd0)
                      | (arriving_height < 8'd8)
                      | (arriving_height > 8'd64)
                      | arriving_height[0]
                      | (desc_beat_data[10:0] >= image_width)
                      | (desc_beat_data[26:16] >= image_height);

  assign arriving.x0 = desc_beat_data[10:0];
  assign arriving.y0 = desc_beat_data[26:16];
  assign arriving.height = arriving_height[6:0];
  assign arriving.eye = desc_beat_data[40];
  assign arriving.d_bg = desc_beat_data[55:48];
  assign arriving.p1 = desc_beat_data[71:64];
  assign arriving.p2 = desc_beat_data[79:72];
  assign arriving.threshold = desc_beat_data[89:80];
  assign arriving.skip = arriving_bad | desc_beat_error;
  assign arriving.bad_read = desc_beat_error;
  assign arriving.complete = 1'b0;

  // The first beat opens a queue entry; the second beat (reserved bytes)
  // completes it and can still mark it as a bad read.
  logic second_beat;
  logic queue_finish;

  assign queue_push = desc_beat_valid & ~second_beat;
  assign queue_finish = desc_beat_valid & second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
    end else if (desc_beat_valid) begin
      second_beat <= ~second_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      receive_address <= desc_base;
    end else if (queue_finish) begin
      receive_address <= receive_address + 35'd1;
    end
  end

  // descriptor queue
  descriptor_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  descriptor_t head;

  assign head = queue[read_pointer];

  logic [1:0] last_written;

  assign last_written = write_pointer - 2'd1;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[write_pointer] <= arriving;
    end
    if (queue_finish) begin
      queue[last_written].complete <= 1'b1;
      queue[last_written].skip <= queue[last_written].skip | desc_beat_error;
      queue[last_written].bad_read <= queue[last_written].bad_read | desc_beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (queue_push != queue_pop) begin
        if (queue_push) begin
          queue_count <= queue_count + 3'd1;
        end else begin
          queue_count <= queue_count - 3'd1;
        end
      end
    end
  end

  // engine choice
  // The engine's tile_ready is registered here, and an engine that has just
  // been sent a command is not looked at for five cycles, which covers the
  // engine's three cycles to drop tile_ready, the top's boundary register
  // and this register.
  logic [5:0]      ready_seen;
  logic [5:0][2:0] holdoff;
  logic [5:0]      candidate;
  logic [2:0]      last_engine;
  logic [2:0]      chosen;
  logic            found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_seen <= '0;
    end else begin
      ready_seen <= tile_ready;
    end
  end

  for (genvar e = 0; e < 6; e++) begin : g_holdoff
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        holdoff[e] <= '0;
      end else if (command_taken && command_engine == 3'(e)) begin
        holdoff[e] <= 3'd5;
      end else if (holdoff[e] != 3'd0) begin
        holdoff[e] <= holdoff[e] - 3'd1;
      end
    end

    assign candidate[e] = ready_seen[e] & (holdoff[e] == 3'd0);
  end

  // round robin, starting after the engine that got the last tile
  always_comb begin
    found = 1'b0;
    chosen = '0;
    for (int step = 1; step <= 6; step++) begin
      logic [3:0] index;
      index = {1'b0, last_engine} + 4'(step);
      if (index >= 4'd6) begin
        index = index - 4'd6;
      end
      if (!found && candidate[index[2:0]]) begin
        found = 1'b1;
        chosen = index[2:0];
      end
    end
  end

  // dispatch and skip
  descriptor_t command_tile;
  descriptor_t command_tile_inverted;
  logic head_valid;
  logic skip_now;
  logic dispatch_now;

  assign head_valid = (queue_count != 3'd0) & head.complete;
  assign skip_now = running & head_valid & head.skip;
  assign dispatch_now = running & head_valid & ~head.skip & ~command_valid & found;
  assign queue_pop = skip_now | dispatch_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      last_engine <= 3'd5;
    end else if (dispatch_now) begin
      command_valid <= 1'b1;
      last_engine <= chosen;
    end else if (command_taken) begin
      command_valid <= 1'b0;
    end
  end

  // The command is held inverted, so that the kit's flop, which has a QN
  // output alone, drives the read DMA without an inverter on each bit.
  always_ff @(posedge clk) begin
    if (dispatch_now) begin
      command_engine <= chosen;
      command_tile_inverted <= ~head;
    end
  end

  assign command_tile = ~command_tile_inverted;

  assign command.image_width = image_width;
  assign command.image_height = image_height;
  assign command.x0 = command_tile.x0;
  assign command.y0 = command_tile.y0;
  assign command.height = command_tile.height;
  assign command.eye = command_tile.eye;
  assign command.d_bg = command_tile.d_bg;
  assign command.p1 = command_tile.p1;
  assign command.p2 = command_tile.p2;
  assign command.threshold = command_tile.threshold;

  // counts and completion
  logic finished;

  always_ff @(posedge clk) begin
    if (job_start) begin
      tiles_done <= '0;
    end else if (skip_now && tile_complete) begin
      tiles_done <= tiles_done + 16'd2;
    end else if (skip_now || tile_complete) begin
      tiles_done <= tiles_done + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      tiles_skipped <= '0;
    end else if (skip_now) begin
      tiles_skipped <= tiles_skipped + 16'd1;
    end
  end

  assign finished = running & (tiles_done == desc_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      job_done <= 1'b0;
    end else begin
      job_done <= finished;
      if (job_start) begin
        running <= 1'b1;
      end else if (finished) begin
        running <= 1'b0;
      end
    end
  end

  // errors
  // Every error report is registered before it is claimed, because the read
  // error comes out of the read DMA's routing logic in the cycle it is seen.
  // The claim is one cycle late, so the read DMA can still take a read error
  // in the cycle after another error was seen. It then works out that beat's
  // address, which we ignore because the claim did not come from a read.
  logic        descriptor_error_beat;
  logic        read_error_seen;
  logic        other_error_seen;
  logic [39:0] other_error_address;
  logic        from_read;

  assign descriptor_error_beat = desc_beat_valid & desc_beat_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error_seen <= 1'b0;
      other_error_seen <= 1'b0;
    end else begin
      read_error_seen <= read_error;
      other_error_seen <= write_error | descriptor_error_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_error) begin
      other_error_address <= write_error_address;
    end else begin
      other_error_address <= {receive_address, second_beat, 4'd0};
    end
  end

  // claim, the read error first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_claimed <= 1'b0;
      from_read <= 1'b0;
    end else if (job_start) begin
      error_claimed <= 1'b0;
      from_read <= 1'b0;
    end else if (!error_claimed && (read_error_seen || other_error_seen)) begin
      error_claimed <= 1'b1;
      from_read <= read_error_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      error_address <= '0;
    end else if (!error_claimed && !read_error_seen && other_error_seen) begin
      error_address <= other_error_address;
    end else if (error_claimed && from_read && read_error_address_valid) begin
      error_address <= read_error_address;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      axi_error <= 1'b0;
    end else if (read_error_seen || other_error_seen) begin
      axi_error <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      desc_error <= 1'b0;
    end else if (skip_now && !head.bad_read) begin
      desc_error <= 1'b1;
    end
  end

endmodule
