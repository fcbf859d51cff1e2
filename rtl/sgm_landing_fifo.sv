// Landing FIFO of one read stream, sized by its credits so that it never overflows.
module sgm_landing_fifo #(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       push,
  input  logic [127:0]               push_data,
  input  logic                       push_last,
  input  logic                       push_error,

  output logic                       head_valid,
  output logic [127:0]               head_data,
  output logic                       head_last,
  output logic                       head_error,
  input  logic                       pop,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [127:0]            data [DEPTH];
  logic [DEPTH-1:0]        last;
  logic [DEPTH-1:0]        error;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    take;

  assign take = pop && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !take) begin
        count <= count + 1'b1;
      end else if (take && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      data[write_pointer] <= push_data;
      last[write_pointer] <= push_last;
      error[write_pointer] <= push_error;
    end
  end

  assign head_valid = (count != '0);
  assign head_data = data[read_pointer];
  assign head_last = last[read_pointer];
  assign head_error = error[read_pointer];

endmodule
