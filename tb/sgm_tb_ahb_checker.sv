// AHB-Lite subordinate rules seen at the block's pins
`timescale 1ns/1ps
module sgm_tb_ahb_checker (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        enable,
  input  logic        ahb_hsel,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  // longest wait state run: the synchronizer and the status pipeline after a reset
  localparam int MAX_WAIT = 12;

  int errors;
  int cycles_in_reset;
  int waits;
  bit data_phase;

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR: AHB at %0.1f ns: %s", $realtime, text);
  endfunction

  initial begin
    errors = 0;
    cycles_in_reset = 0;
    waits = 0;
    data_phase = 1'b0;
  end

  always @(posedge hclk) begin
    if ($test$plusargs("trace_ahb")) begin
      $display("%0.1f ns: hresetn %0d hsel %0d htrans %0d hready %0d hreadyout %0d", $realtime, hresetn, ahb_hsel,
               ahb_htrans, ahb_hready, ahb_hreadyout);
    end
    if (!enable) begin
      data_phase = 1'b0;
      waits = 0;
      cycles_in_reset = 0;
    end else if (!hresetn) begin
      cycles_in_reset++;
      data_phase = 1'b0;
      waits = 0;
      if (cycles_in_reset >= 2 && !ahb_hreadyout) error("HREADYOUT is low while hresetn is low");
    end else begin
      cycles_in_reset = 0;
      if (ahb_hresp) error("HRESP is ERROR");
      if (!data_phase && !ahb_hreadyout) error("HREADYOUT is low with no data phase pending");
      if (data_phase && !ahb_hreadyout) begin
        waits++;
        if (waits > MAX_WAIT) error($sformatf("data phase held for %0d wait states", waits));
      end
      if (ahb_hready) begin
        data_phase = ahb_hsel && ahb_htrans[1];
        waits = 0;
      end
    end
  end

endmodule
