// Luma staging pool. Beats land in any free entry and their entries queue in arrival order, which is
// the order of first use, so the line buffer takes the queue head for whichever cursor owns it. The
// line buffer reads bytes straight from the entries and releases an entry when its cursor moves on.
module sgm_luma_pool
  import sgm_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(LUMA_BEATS)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // landed beats
  input  logic                 arrival,
  input  logic [127:0]         arrival_data,

  // oldest landed beat not yet taken
  output logic                 head_valid,
  output logic [SLOT_BITS-1:0] head_slot,
  input  logic                 take,

  // entry given back by a cursor
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,

  // byte reads of one step: ports 0 and 2 read the reference view's byte, 1 and 3 the other view's
  input  logic [SLOT_BITS-1:0] read_slot [4],
  input  logic [3:0]           read_byte [2],
  output logic [7:0]           read_data [4],

  output logic                 credit
);

  logic [127:0]          entry [LUMA_BEATS];
  logic [LUMA_BEATS-1:0] used;
  logic [SLOT_BITS-1:0]  free_slot;

  // The entry for the next beat is picked a cycle ahead from the registered occupancy. An entry
  // released now is seen one cycle later, which is early enough because its credit leaves only then.
  logic [LUMA_BEATS-1:0] open;
  logic [SLOT_BITS-1:0]  lowest_open;

  always_comb begin
    open = ~used;
    if (arrival) begin
      open[free_slot] = 1'b0;
    end
    lowest_open = free_slot;
    for (int i = LUMA_BEATS - 1; i >= 0; i--) begin
      if (open[i]) begin
        lowest_open = SLOT_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slot <= '0;
    end else begin
      free_slot <= lowest_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      for (int i = 0; i < LUMA_BEATS; i++) begin
        if (arrival && (free_slot == SLOT_BITS'(i))) begin
          used[i] <= 1'b1;
        end else if (release_valid && (release_slot == SLOT_BITS'(i))) begin
          used[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      entry[free_slot] <= arrival_data;
    end
  end

  // arrival order
  logic [SLOT_BITS-1:0] order [LUMA_BEATS];
  logic [SLOT_BITS-1:0] order_write;
  logic [SLOT_BITS-1:0] order_read;
  logic [SLOT_BITS:0]   order_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (arrival) begin
        order_write <= order_write + 1'b1;
      end
      if (take && head_valid) begin
        order_read <= order_read + 1'b1;
      end
      if (arrival && !(take && head_valid)) begin
        order_count <= order_count + 1'b1;
      end else if (!arrival && take && head_valid) begin
        order_count <= order_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      order[order_write] <= free_slot;
    end
  end

  assign head_valid = (order_count != '0);
  assign head_slot = order[order_read];

  // Byte reads. The two ports of a view share its byte offset, so the byte is picked in every entry
  // once a view and each port then only picks its entry. Both picks are AND-OR trees on one-hot
  // selects, which synthesize to fewer cells than multiplexer trees here.
  logic [15:0]           byte_hot [2];
  logic [LUMA_BEATS-1:0] slot_hot [4];
  logic [7:0]            view_byte [2][LUMA_BEATS];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int b = 0; b < 16; b++) begin
        byte_hot[v][b] = (read_byte[v] == 4'(b));
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int e = 0; e < LUMA_BEATS; e++) begin
        slot_hot[p][e] = (read_slot[p] == SLOT_BITS'(e));
      end
    end
  end

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int e = 0; e < LUMA_BEATS; e++) begin
        view_byte[v][e] = '0;
        for (int b = 0; b < 16; b++) begin
          view_byte[v][e] = view_byte[v][e] | ({8{byte_hot[v][b]}} & entry[e][8*b +: 8]);
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      read_data[p] = '0;
      for (int e = 0; e < LUMA_BEATS; e++) begin
        read_data[p] = read_data[p] | ({8{slot_hot[p][e]}} & view_byte[p % 2][e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= release_valid;
    end
  end

endmodule
