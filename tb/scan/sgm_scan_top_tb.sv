// Scan shift through the 28 chains of the top with its six engines
`timescale 1ns/1ps
module sgm_scan_top_tb;

  localparam int CHAINS = 28;
  localparam real PERIOD = 10.0;
  localparam real HCLK_OFFSET = 3.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;

  // scan_en and test_mode in shift, as the chain description gives them
  logic shift_scan_en;
  logic shift_test_mode;
  initial begin
    if (!$value$plusargs("scan_en=%b", shift_scan_en) || !$value$plusargs("test_mode=%b", shift_test_mode)) begin
      $display("scan shift: no scan_en or test_mode value for shift given, FAIL");
      $finish;
    end
  end

  // Both clocks run at the shift rate, hclk a few ns behind clk.
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(HCLK_OFFSET);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // shift mode, resets inactive, every other input idle
  sgm_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .m_axi_awready  (1'b0),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .scan_en        (shift_scan_en),
    .test_mode      (shift_test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    sgm_scan_chain #(.INDEX(i)) u_chain (
      .clk      (clk),
      .hclk     (hclk),
      .scan_in  (scan_in[i]),
      .scan_out (scan_out[i]),
      .done     (done[i]),
      .failed   (failed[i])
    );
  end

  initial begin
    wait (&done);
    $display("scan shift: %0d of %0d chains pass, %s", CHAINS - $countones(failed), CHAINS,
             |failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
