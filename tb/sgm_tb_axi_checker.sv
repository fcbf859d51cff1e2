// AXI4 manager rules seen at the block's pins
`timescale 1ns/1ps
module sgm_tb_axi_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic         m_axi_rvalid,
  input  logic         m_axi_rready
);

  // cycles after rst_n rises by which RREADY and BREADY must be high
  localparam int READY_AFTER_RESET = 16;

  // a result burst: 4 beats of 64 bytes, aligned
  localparam int RESULT_BEATS = 4;

  int errors;
  int cycles_in_reset;
  int cycles_out_of_reset;
  int w_beat;
  bit quiet;

  logic        ar_held;
  logic [3:0]  ar_id;
  logic [39:0] ar_address;
  logic [7:0]  ar_length;
  logic        aw_held;
  logic [3:0]  aw_id;
  logic [39:0] aw_address;
  logic [7:0]  aw_length;
  logic        w_held;
  logic [127:0] w_data;
  logic [15:0] w_strobe;
  logic        w_last;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR: AXI at %0.1f ns: %s", $realtime, text);
  endfunction

  initial begin
    errors = 0;
    cycles_in_reset = 0;
    cycles_out_of_reset = 0;
    w_beat = 0;
    quiet = 1'b0;
    ar_held = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
  end

  always @(posedge clk) begin
    if (!enable) begin
      cycles_in_reset = 0;
      cycles_out_of_reset = 0;
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      w_beat = 0;
    end else if (!rst_n) begin
      cycles_out_of_reset = 0;
      cycles_in_reset++;
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      w_beat = 0;

      // The reset is asserted asynchronously, and the port registers clear at the next edge.
      if (cycles_in_reset >= 2) begin
        if (m_axi_arvalid || m_axi_awvalid || m_axi_wvalid) error("a valid is high while rst_n is low");
        if (m_axi_rready || m_axi_bready) error("RREADY or BREADY is high while rst_n is low");
      end
    end else begin
      cycles_in_reset = 0;
      cycles_out_of_reset++;

      // the read DMA never refuses a beat
      if (cycles_out_of_reset > READY_AFTER_RESET && (!m_axi_rready || !m_axi_bready)) begin
        error($sformatf("RREADY %0d BREADY %0d out of reset", m_axi_rready, m_axi_bready));
      end

      // read address
      if (ar_held && !(m_axi_arvalid && m_axi_arid == ar_id && m_axi_araddr == ar_address && m_axi_arlen == ar_length)) begin
        error($sformatf("AR changed while waiting: was ID %0d %h len %0d", ar_id, ar_address, ar_length));
      end
      if (m_axi_arvalid) begin
        if (m_axi_arlen > 8'd15) error($sformatf("ARLEN %0d at %h", m_axi_arlen, m_axi_araddr));
        if (m_axi_araddr[3:0] != 4'd0) error($sformatf("ARADDR %h is not beat aligned", m_axi_araddr));
        if ({1'b0, m_axi_araddr[11:0]} + 13'(16 * (int'(m_axi_arlen) + 1)) > 13'h1000) begin
          error($sformatf("read burst at %h of %0d beats crosses 4 KB", m_axi_araddr, m_axi_arlen + 1));
        end
        if (m_axi_arid > 4'd6) error($sformatf("ARID %0d", m_axi_arid));
        if (quiet) error($sformatf("read at %h while no job runs", m_axi_araddr));
      end
      ar_held = m_axi_arvalid && !m_axi_arready;
      ar_id = m_axi_arid;
      ar_address = m_axi_araddr;
      ar_length = m_axi_arlen;

      // write address
      if (aw_held && !(m_axi_awvalid && m_axi_awid == aw_id && m_axi_awaddr == aw_address && m_axi_awlen == aw_length)) begin
        error($sformatf("AW changed while waiting: was ID %0d %h len %0d", aw_id, aw_address, aw_length));
      end
      if (m_axi_awvalid) begin
        if (m_axi_awlen != 8'(RESULT_BEATS - 1)) error($sformatf("AWLEN %0d at %h", m_axi_awlen, m_axi_awaddr));
        if (m_axi_awaddr % (16 * RESULT_BEATS) != 0) error($sformatf("AWADDR %h is not aligned to a result burst", m_axi_awaddr));
        if (m_axi_awid > 4'd5) error($sformatf("AWID %0d", m_axi_awid));
        if (quiet) error($sformatf("write at %h while no job runs", m_axi_awaddr));
      end
      aw_held = m_axi_awvalid && !m_axi_awready;
      aw_id = m_axi_awid;
      aw_address = m_axi_awaddr;
      aw_length = m_axi_awlen;

      // write data
      if (w_held && !(m_axi_wvalid && m_axi_wdata == w_data && m_axi_wstrb == w_strobe && m_axi_wlast == w_last)) begin
        error("W changed while waiting");
      end
      if (m_axi_wvalid) begin
        for (int p = 0; p < 4; p++) begin
          if (m_axi_wstrb[4 * p +: 4] != 4'h0 && m_axi_wstrb[4 * p +: 4] != 4'hF) begin
            error($sformatf("WSTRB %h splits a pixel", m_axi_wstrb));
          end
        end
        if (quiet) error("W beat while no job runs");
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wlast != (w_beat == RESULT_BEATS - 1)) error($sformatf("WLAST %0d on beat %0d", m_axi_wlast, w_beat));
        w_beat = m_axi_wlast ? 0 : w_beat + 1;
      end
      w_held = m_axi_wvalid && !m_axi_wready;
      w_data = m_axi_wdata;
      w_strobe = m_axi_wstrb;
      w_last = m_axi_wlast;
    end
  end

endmodule
