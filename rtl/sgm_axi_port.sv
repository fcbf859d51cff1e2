// AXI4 manager port: register slices on all five channels, placed beside
// the south pins. AR, AW and W are two-entry slices (output register and skid
// register) so that the port runs back to back with a registered ready. R and
// B are single input registers, because the core never refuses a beat there.
module sgm_axi_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_reset_n,
  input  logic         test_mode,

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
  logic        ar_out_valid;
  logic [51:0] ar_out;
  logic        ar_skid_valid;
  logic [51:0] ar_skid;
  logic        ar_take;
  logic        ar_drain;

  assign ar_ready = ~ar_skid_valid;
  assign ar_take = ar_valid & ~ar_skid_valid;
  assign ar_drain = ~ar_out_valid | m_axi_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_out_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else begin
      if (ar_drain) begin
        ar_out_valid <= ar_skid_valid | ar_take;
        ar_skid_valid <= 1'b0;
      end else if (ar_take) begin
        ar_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_drain) begin
      if (ar_skid_valid) begin
        ar_out <= ar_skid;
      end else begin
        ar_out <= {ar_id, ar_addr, ar_len};
      end
    end
    if (ar_take & ~ar_drain) begin
      ar_skid <= {ar_id, ar_addr, ar_len};
    end
  end

  // write address slice
  logic        aw_out_valid;
  logic [51:0] aw_out;
  logic        aw_skid_valid;
  logic [51:0] aw_skid;
  logic        aw_take;
  logic        aw_drain;

  assign aw_ready = ~aw_skid_valid;
  assign aw_take = aw_valid & ~aw_skid_valid;
  assign aw_drain = ~aw_out_valid | m_axi_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_out_valid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_drain) begin
        aw_out_valid <= aw_skid_valid | aw_take;
        aw_skid_valid <= 1'b0;
      end else if (aw_take) begin
        aw_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_drain) begin
      if (aw_skid_valid) begin
        aw_out <= aw_skid;
      end else begin
        aw_out <= {aw_id, aw_addr, aw_len};
      end
    end
    if (aw_take & ~aw_drain) begin
      aw_skid <= {aw_id, aw_addr, aw_len};
    end
  end

  // write data slice
  logic         w_out_valid;
  logic [144:0] w_out;
  logic         w_skid_valid;
  logic [144:0] w_skid;
  logic         w_take;
  logic         w_drain;

  assign w_ready = ~w_skid_valid;
  assign w_take = w_valid & ~w_skid_valid;
  assign w_drain = ~w_out_valid | m_axi_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_out_valid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_drain) begin
        w_out_valid <= w_skid_valid | w_take;
        w_skid_valid <= 1'b0;
      end else if (w_take) begin
        w_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_drain) begin
      if (w_skid_valid) begin
        w_out <= w_skid;
      end else begin
        w_out <= {w_last, w_strb, w_data};
      end
    end
    if (w_take & ~w_drain) begin
      w_skid <= {w_last, w_strb, w_data};
    end
  end

  // read data and write response registers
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

  // local reset for the pins
  // We mask the valids and readies with a synchronizer beside the pins, not
  // with the core reset, whose buffer tree spans the top. The mask falls with
  // the pin. At release it can resolve one edge before or after the core's
  // synchronizer, but accept rises one edge after the core leaves reset, so
  // RREADY and BREADY never rise while the read DMA or the merge is in reset.
  // The slices are cleared by the core reset and get their first entry two
  // edges after its release at the earliest, when the mask is high, so no
  // entry is dropped as if it had been taken.
  logic port_reset_n;

  sgm_reset_sync u_port_reset_sync (
    .clk         (clk),
    .reset_n_in  (pin_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (port_reset_n)
  );

  // pins
  assign m_axi_arvalid = ar_out_valid & port_reset_n;
  assign m_axi_arid = ar_out[51:48];
  assign m_axi_araddr = ar_out[47:8];
  assign m_axi_arlen = ar_out[7:0];

  assign m_axi_awvalid = aw_out_valid & port_reset_n;
  assign m_axi_awid = aw_out[51:48];
  assign m_axi_awaddr = aw_out[47:8];
  assign m_axi_awlen = aw_out[7:0];

  assign m_axi_wvalid = w_out_valid & port_reset_n;
  assign m_axi_wlast = w_out[144];
  assign m_axi_wstrb = w_out[143:128];
  assign m_axi_wdata = w_out[127:0];

  assign m_axi_rready = accept & port_reset_n;
  assign m_axi_bready = accept & port_reset_n;

endmodule
