// Scan shift through the four chains of the engine netlist
`timescale 1ns/1ps
module sgm_scan_engine_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD = 10.0;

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

  always #(PERIOD / 2) clk = ~clk;

  // shift mode, every other input idle
  sgm_engine dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .in_valid   (1'b0),
    .in_kind    (2'd0),
    .in_last    (1'b0),
    .in_error   (1'b0),
    .in_data    (128'd0),
    .out_ready  (1'b0),
    .scan_en    (shift_scan_en),
    .test_mode  (shift_test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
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
