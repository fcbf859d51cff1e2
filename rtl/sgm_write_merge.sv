// Result merge. Each engine's result port is registered first, one beat deep,
// and the engines are served one 4-beat result burst at a time in round-robin
// order from those registers. The burst's address is worked out from its first
// beat, one AW of 4 beats is issued and the 4 W beats follow from that engine
// alone, which offers a burst only when all of its beats are ready. Each engine
// keeps its unanswered bursts in a two-entry FIFO, popped by BID in order, and
// the B of a tile's last burst reports the tile as complete.
module sgm_write_merge (
  input  logic                 clk,
  input  logic                 rst_n,

  // configuration
  input  logic [1:0][39:8]     eye_base,
  input  logic [15:8]          eye_stride,

  // engines
  input  logic [5:0]           engine_valid,
  output logic [5:0]           engine_ready,
  input  logic [5:0][127:0]    engine_data,
  input  logic [5:0][15:0]     engine_strb,
  input  logic [5:0]           engine_eye,
  input  logic [5:0][10:0]     engine_row,
  input  logic [5:0][10:0]     engine_col,
  input  logic [5:0]           engine_last,

  // AXI write
  output logic                 aw_valid,
  input  logic                 aw_ready,
  output logic [3:0]           aw_id,
  output logic [39:0]          aw_addr,
  output logic [7:0]           aw_len,
  output logic                 w_valid,
  input  logic                 w_ready,
  output logic [127:0]         w_data,
  output logic [15:0]          w_strb,
  output logic                 w_last,
  input  logic                 b_valid,
  input  logic [3:0]           b_id,
  input  logic                 b_error,

  // completion and errors
  output logic                 tile_complete,
  output logic                 write_error,
  output logic [39:0]          write_error_address
);

  typedef enum logic [2:0] {
    SELECT,
    PRODUCT,
    SUM,
    ADD,
    REQUEST,
    DATA
  } state_t;

  typedef struct packed {
    logic        tile_last;
    logic [39:6] address;
  } pending_t;

  state_t           state;
  logic [2:0]       selected;
  logic [2:0]       last_engine;
  logic [5:0]       candidate;
  logic             found;
  logic [2:0]       pick;
  logic [5:0][1:0]  pending_count;
  logic [1:0]       beat;
  logic             beat_accept;
  logic             burst_done;
  logic             push_waiting;
  logic [2:0]       push_engine;
  logic             push_tile_last;
  logic [39:6]      push_address;
  logic             stage_ready;
  logic             stage_valid;
  logic             stage_ready_next;
  logic             serve_next;

  // result registers
  // An engine's result port is registered here before the arbitration,
  // because the far engines' outputs take most of a cycle to reach the hub,
  // and its ready comes from a flop. A register holds one beat, and still
  // passes a beat every cycle of a burst: the ready flop is set when the
  // register will be empty or drained in the next cycle, which the merge
  // knows one cycle ahead (out_ready_next). The flops sit in this module so
  // that the data select absorbs their output inverters.
  logic [5:0]         out_valid;
  logic [5:0]         out_ready;
  logic [5:0]         out_ready_next;
  logic [5:0][127:0]  out_data;
  logic [5:0][15:0]   out_strb;
  logic [5:0]         out_eye;
  logic [5:0][10:0]   out_row;
  logic [5:0][10:4]   out_col;
  logic [5:0]         out_last;

  for (genvar e = 0; e < 6; e++) begin : g_result
    logic take;
    logic keep;

    assign take = engine_valid[e] & engine_ready[e];
    assign keep = out_valid[e] & ~out_ready[e];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[e] <= 1'b0;
        engine_ready[e] <= 1'b0;
      end else begin
        out_valid[e] <= take | keep;
        engine_ready[e] <= ~(take | keep) | out_ready_next[e];
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        out_data[e] <= engine_data[e];
        out_strb[e] <= engine_strb[e];
        out_eye[e] <= engine_eye[e];
        out_row[e] <= engine_row[e];
        out_col[e] <= engine_col[e][10:4];
        out_last[e] <= engine_last[e];
      end
    end
  end

  for (genvar e = 0; e < 6; e++) begin : g_candidate
    assign candidate[e] = out_valid[e] & (pending_count[e] != 2'd2);
  end

  // round robin, starting after the engine served last
  always_comb begin
    found = 1'b0;
    pick = '0;
    for (int step = 6; step >= 1; step--) begin
      logic [3:0] index;
      index = {1'b0, last_engine} + 4'(step);
      if (index >= 4'd6) begin
        index = index - 4'd6;
      end
      if (candidate[index[2:0]]) begin
        found = 1'b1;
        pick = index[2:0];
      end
    end
  end

  assign beat_accept = (state == DATA) & out_valid[selected] & stage_ready;
  assign burst_done = beat_accept & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SELECT;
      last_engine <= 3'd5;
      beat <= '0;
    end else begin
      case (state)
        SELECT: begin
          if (found && !push_waiting) begin
            state <= PRODUCT;
            last_engine <= pick;
          end
        end
        PRODUCT: state <= SUM;
        SUM: state <= ADD;
        ADD: state <= REQUEST;
        REQUEST: begin
          if (aw_ready) begin
            state <= DATA;
          end
        end
        default: begin
          if (burst_done) begin
            state <= SELECT;
          end
        end
      endcase
      if (beat_accept) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // burst address: eye base + row x stride + x0 x 4 in 256-byte units, then the
  // burst's 64 bytes within the tile row
  logic        row_eye;
  logic [10:0] row_index;
  logic [4:0]  row_column;
  logic [1:0]  row_burst;
  logic [14:0] product_low;
  logic [14:0] product_high;
  logic [19:0] row_offset;
  logic [39:8] row_address;

  // Registered copies of the configuration, which comes from the register
  // block at the pins' side of the die. It is captured at the job's start
  // and held until its end, and the merge reads it only for result bursts,
  // which follow the job's start by many cycles, so a copy one cycle behind
  // reads the same values.
  logic [1:0][39:8] eye_base_q;
  logic [15:8]      eye_stride_q;

  always_ff @(posedge clk) begin
    eye_base_q <= eye_base;
    eye_stride_q <= eye_stride;
  end

  always_ff @(posedge clk) begin
    if (state == SELECT && found && !push_waiting) begin
      selected <= pick;
      row_eye <= out_eye[pick];
      row_index <= out_row[pick];
      row_column <= out_col[pick][10:6];
      row_burst <= out_col[pick][5:4];
    end
    if (state == PRODUCT) begin
      product_low <= row_index * eye_stride_q[11:8];
      product_high <= row_index * eye_stride_q[15:12];
    end
    if (state == SUM) begin
      row_offset <= {5'd0, product_low} + {1'b0, product_high, 4'd0} + {15'd0, row_column};
    end
    if (state == ADD) begin
      row_address <= eye_base_q[row_eye] + {12'd0, row_offset};
    end
  end

  assign aw_valid = state == REQUEST;
  assign aw_id = {1'b0, selected};
  assign aw_addr = {row_address, row_burst, 6'd0};
  assign aw_len = 8'd3;

  // W register stage
  // The selected beat is registered in the hub, because the engine select
  // fans out to every data bit and the W slice sits at the pins.
  sgm_skid_slice #(.WIDTH(145)) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (stage_valid),
    .in_ready  (stage_ready),
    .in_data   ({beat == 2'd3, out_strb[selected], out_data[selected]}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_last, w_strb, w_data})
  );

  assign stage_valid = (state == DATA) & out_valid[selected];

  // Ready of the next cycle, for the result registers. It follows the W
  // slice's own next state, so a register that is told it will be drained is
  // drained exactly then.
  assign stage_ready_next = ~w_valid | w_ready | (stage_ready & ~stage_valid);
  assign serve_next = ((state == REQUEST) & aw_ready) | ((state == DATA) & ~burst_done);

  for (genvar e = 0; e < 6; e++) begin : g_ready
    assign out_ready[e] = (state == DATA) & (selected == 3'(e)) & stage_ready;
    assign out_ready_next[e] = serve_next & (selected == 3'(e)) & stage_ready_next;
  end

  // bursts waiting for B, per engine
  // A burst enters its FIFO one cycle after its last W beat was taken. Its B
  // comes at least two cycles after the beat leaves the W slice, and no burst
  // is selected while the entry is still on its way, so the selected engine
  // and the burst's address still hold when it enters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_waiting <= 1'b0;
    end else begin
      push_waiting <= burst_done;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_done) begin
      push_tile_last <= out_last[selected];
    end
  end

  assign push_engine = selected;
  assign push_address = {row_address, row_burst};

  // B register
  // Each response is registered in the hub before it is matched, because the
  // port registers sit on the south edge, a whole cycle of wire away.
  logic [5:0] answer_engine;
  logic       answer_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_engine <= '0;
    end else begin
      for (int e = 0; e < 6; e++) begin
        answer_engine[e] <= b_valid & (b_id == 4'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      answer_error <= b_error;
    end
  end

  pending_t [5:0][1:0] pending;
  logic [5:0]          pending_write;
  logic [5:0]          pending_read;
  logic [5:0]          response;
  pending_t [5:0]      pending_head;

  for (genvar e = 0; e < 6; e++) begin : g_pending
    logic push;

    assign push = push_waiting & (push_engine == 3'(e));
    assign response[e] = answer_engine[e] & (pending_count[e] != 2'd0);
    assign pending_head[e] = pending[e][pending_read[e]];

    always_ff @(posedge clk) begin
      if (push) begin
        pending[e][pending_write[e]] <= '{tile_last: push_tile_last, address: push_address};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_write[e] <= 1'b0;
        pending_read[e] <= 1'b0;
        pending_count[e] <= '0;
      end else begin
        if (push) begin
          pending_write[e] <= ~pending_write[e];
        end
        if (response[e]) begin
          pending_read[e] <= ~pending_read[e];
        end
        if (push != response[e]) begin
          pending_count[e] <= push ? pending_count[e] + 2'd1 : pending_count[e] - 2'd1;
        end
      end
    end
  end

  // completion
  logic [$bits(pending_t)-1:0] answered_bits;
  pending_t                    answered;

  always_comb begin
    answered_bits = '0;
    for (int e = 0; e < 6; e++) begin
      answered_bits = answered_bits | (pending_head[e] & {$bits(pending_t){answer_engine[e]}});
    end
  end

  assign answered = answered_bits;
  assign tile_complete = (|response) & answered.tile_last;
  assign write_error = (|response) & answer_error;
  assign write_error_address = {answered.address, 6'd0};

endmodule
