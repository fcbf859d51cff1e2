// AXI4 manager port, placed beside the south pins. AR, AW and W pass through
// two-entry slices that run back to back with a registered ready. R and B have
// single input registers, because the core never refuses a beat there. Every
// output pin comes straight from a flop.
module sgm_axi_port (
  input  logic         clk,
  input  logic         rst_n,

  // core side: read address
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [3:0]   ar_id,
  input  logic [39:0]  ar_addr,
  input  logic [7:0]   ar_len,

  // core side: read data
  output logic         r_valid,
  output logic [3:0]   r_id,
  output logic [127:0] r_data,
  output logic         r_error,
  output logic         r_last,

  // core side: write address
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [3:0]   aw_id,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,

  // core side: write data
  input  logic         w_valid,
  output logic         w_ready,
  input  logic [127:0] w_data,
  input  logic [15:0]  w_strb,
  input  logic         w_last,

  // core side: write response
  output logic         b_valid,
  output logic [3:0]   b_id,
  output logic         b_error,

  // pins
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // read address slice
  logic [51:0] ar_out;

  sgm_skid_slice #(.WIDTH(52)) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   ({ar_id, ar_addr, ar_len}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_out)
  );

  assign m_axi_arid = ar_out[51:48];
  assign m_axi_araddr = ar_out[47:8];
  assign m_axi_arlen = ar_out[7:0];

  // write address slice
  logic [51:0] aw_out;

  sgm_skid_slice #(.WIDTH(52)) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_valid),
    .in_ready  (aw_ready),
    .in_data   ({aw_id, aw_addr, aw_len}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out)
  );

  assign m_axi_awid = aw_out[51:48];
  assign m_axi_awaddr = aw_out[47:8];
  assign m_axi_awlen = aw_out[7:0];

  // write data slice
  logic [144:0] w_out;

  sgm_skid_slice #(.WIDTH(145)) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   ({w_last, w_strb, w_data}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_out)
  );

  assign m_axi_wlast = w_out[144];
  assign m_axi_wstrb = w_out[143:128];
  assign m_axi_wdata = w_out[127:0];

  // read data and write response registers
  // Every flop here clears on the core reset, which rst_n asserts at once, so
  // the valids and readies are low from the first edge after rst_n falls. The
  // slices leave reset together with the core, so no entry is lost.
  logic accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      accept <= 1'b1;
      r_valid <= m_axi_rvalid & accept;
      b_valid <= m_axi_bvalid & accept;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid) begin
      r_id <= m_axi_rid;
      r_data <= m_axi_rdata;
      r_error <= m_axi_rresp[1];
      r_last <= m_axi_rlast;
    end
    if (m_axi_bvalid) begin
      b_id <= m_axi_bid;
      b_error <= m_axi_bresp[1];
    end
  end

  assign m_axi_rready = accept;
  assign m_axi_bready = accept;

endmodule
