// Four-state check of the top netlist: control nets known after both resets and while idle
`timescale 1ns/1ps
module sgm_four_state_tb;

  localparam real CLK_PERIOD = 1.176;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.37;
  localparam real RELEASE_DELAY = 0.1;
  localparam int CORE_RESET_CLK = 32;
  localparam int CORE_RESET_HCLK = 16;
  localparam int AHB_RESET_CLK = 16;
  localparam int AHB_RESET_HCLK = 16;
  localparam int IDLE_CYCLES = 600;
  localparam int WATCHED = 56;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  logic         m_axi_awvalid;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;

  // functional mode, the bus idle and ready
  sgm_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (28'd0),
    .scan_out       ()
  );

  // watched nets
  logic [WATCHED-1:0] watched;
  assign watched = {
    m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
    ahb_hreadyout, ahb_hresp, irq,
    dut.u_engine0.busy, dut.u_engine0.tile_ready, dut.u_engine0.out_valid, dut.u_engine0.out_ready,
    dut.u_engine0.in_valid, dut.u_engine0.credit_luma, dut.u_engine0.credit_colour, dut.u_engine0.credit_mask,
    dut.u_engine1.busy, dut.u_engine1.tile_ready, dut.u_engine1.out_valid, dut.u_engine1.out_ready,
    dut.u_engine1.in_valid, dut.u_engine1.credit_luma, dut.u_engine1.credit_colour, dut.u_engine1.credit_mask,
    dut.u_engine2.busy, dut.u_engine2.tile_ready, dut.u_engine2.out_valid, dut.u_engine2.out_ready,
    dut.u_engine2.in_valid, dut.u_engine2.credit_luma, dut.u_engine2.credit_colour, dut.u_engine2.credit_mask,
    dut.u_engine3.busy, dut.u_engine3.tile_ready, dut.u_engine3.out_valid, dut.u_engine3.out_ready,
    dut.u_engine3.in_valid, dut.u_engine3.credit_luma, dut.u_engine3.credit_colour, dut.u_engine3.credit_mask,
    dut.u_engine4.busy, dut.u_engine4.tile_ready, dut.u_engine4.out_valid, dut.u_engine4.out_ready,
    dut.u_engine4.in_valid, dut.u_engine4.credit_luma, dut.u_engine4.credit_colour, dut.u_engine4.credit_mask,
    dut.u_engine5.busy, dut.u_engine5.tile_ready, dut.u_engine5.out_valid, dut.u_engine5.out_ready,
    dut.u_engine5.in_valid, dut.u_engine5.credit_luma, dut.u_engine5.credit_colour, dut.u_engine5.credit_mask
  };
  string names [WATCHED] = '{
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "ahb_hreadyout", "ahb_hresp", "irq",
    "u_engine0.busy", "u_engine0.tile_ready", "u_engine0.out_valid", "u_engine0.out_ready",
    "u_engine0.in_valid", "u_engine0.credit_luma", "u_engine0.credit_colour", "u_engine0.credit_mask",
    "u_engine1.busy", "u_engine1.tile_ready", "u_engine1.out_valid", "u_engine1.out_ready",
    "u_engine1.in_valid", "u_engine1.credit_luma", "u_engine1.credit_colour", "u_engine1.credit_mask",
    "u_engine2.busy", "u_engine2.tile_ready", "u_engine2.out_valid", "u_engine2.out_ready",
    "u_engine2.in_valid", "u_engine2.credit_luma", "u_engine2.credit_colour", "u_engine2.credit_mask",
    "u_engine3.busy", "u_engine3.tile_ready", "u_engine3.out_valid", "u_engine3.out_ready",
    "u_engine3.in_valid", "u_engine3.credit_luma", "u_engine3.credit_colour", "u_engine3.credit_mask",
    "u_engine4.busy", "u_engine4.tile_ready", "u_engine4.out_valid", "u_engine4.out_ready",
    "u_engine4.in_valid", "u_engine4.credit_luma", "u_engine4.credit_colour", "u_engine4.credit_mask",
    "u_engine5.busy", "u_engine5.tile_ready", "u_engine5.out_valid", "u_engine5.out_ready",
    "u_engine5.in_valid", "u_engine5.credit_luma", "u_engine5.credit_colour", "u_engine5.credit_mask"
  };

  // Each reset is released just after the edge that completes its minimum
  // length in both clocks.
  int clk_edges = 0;
  int hclk_edges = 0;
  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge hclk) hclk_edges <= hclk_edges + 1;

  initial begin
    wait (clk_edges >= CORE_RESET_CLK && hclk_edges >= CORE_RESET_HCLK);
    #(RELEASE_DELAY);
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);
  end

  initial begin
    wait (clk_edges >= AHB_RESET_CLK && hclk_edges >= AHB_RESET_HCLK);
    #(RELEASE_DELAY);
    hresetn = 1'b1;
    $display("hresetn released at %0.3f ns after %0d clk and %0d hclk edges", $realtime, clk_edges, hclk_edges);
  end

  // Checked at every falling edge of either clock from the release of the
  // second reset.
  bit checking = 1'b0;
  int unknown_count [WATCHED];
  real first_unknown [WATCHED];
  int samples = 0;

  task automatic check();
    samples++;
    for (int i = 0; i < WATCHED; i++) begin
      logic value;
      // Icarus misreads $isunknown of a bit select with a variable index.
      value = watched[WATCHED-1-i];
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown_count[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown_count[i]++;
      end
    end
  endtask

  // unknown nets in reset, to show that the run starts from X
  initial begin
    int unknown;
    @(negedge clk);
    unknown = 0;
    for (int i = 0; i < WATCHED; i++) begin
      logic value;
      value = watched[i];
      unknown += value !== 1'b0 && value !== 1'b1;
    end
    $display("%0d of %0d watched nets unknown at the first falling edge of clk", unknown, WATCHED);
  end

  always @(negedge clk) if (checking) check();
  always @(negedge hclk) if (checking) check();

  initial begin
    int failures;
    real started;
    wait (rst_n && hresetn);
    started = $realtime;
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;
    failures = 0;
    for (int i = 0; i < WATCHED; i++) begin
      if (unknown_count[i] > 0) begin
        $display("%-24s unknown in %0d of %0d samples, first at %0.3f ns", names[i], unknown_count[i], samples,
                 first_unknown[i]);
        failures++;
      end
    end
    $display("four-state: %0d nets watched over %0d clk cycles (%0d samples) from %0.3f ns, %0d unknown, %s",
             WATCHED, IDLE_CYCLES, samples, started, failures,
             failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
