module sgm_top
  import sgm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // AXI4 manager: write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // write data
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // write response
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // read data
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  output logic         irq,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic ahb_reset_n;

  sgm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  sgm_reset_sync u_ahb_reset_sync (
    .clk         (hclk),
    .reset_n_in  (hresetn),
    .test_mode   (test_mode),
    .reset_n_out (ahb_reset_n)
  );

  // Registered copy of the core reset for the engines. Synthesis merges the
  // six bits into one flop in the hub; its long wire to the engines still
  // meets timing with margin.
  logic [5:0] engine_reset_n;

  always_ff @(posedge clk) begin
    engine_reset_n <= {6{core_reset_n}};
  end

  // configuration and job
  logic              job_start;
  logic              job_done;
  logic [15:0]       tiles_done;
  logic [15:0]       tiles_skipped;
  logic [39:0]       error_address;
  logic              axi_error;
  logic              desc_error;
  logic [5:0]        engine_clock_on;
  logic [39:5]       desc_base;
  logic [15:0]       desc_count;
  logic [10:0]       image_width;
  logic [10:0]       image_height;
  logic [10:0]       width_max;
  logic [10:0]       height_max;
  logic [1:0][39:4]  luma_base;
  logic [1:0][39:4]  colour_base;
  logic [1:0][39:8]  eye_base;
  logic [1:0][39:4]  mask_base;
  logic [15:4]       luma_stride;
  logic [15:4]       colour_stride;
  logic [15:8]       eye_stride;
  logic [15:4]       mask_stride;

  sgm_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hreset_n       (ahb_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .clk            (clk),
    .rst_n          (core_reset_n),
    .job_start      (job_start),
    .job_done       (job_done),
    .tiles_done     (tiles_done),
    .tiles_skipped  (tiles_skipped),
    .error_address  (error_address),
    .axi_error      (axi_error),
    .desc_error     (desc_error),
    .engine_clock_on (engine_clock_on),
    .desc_base      (desc_base),
    .desc_count     (desc_count),
    .image_width    (image_width),
    .image_height   (image_height),
    .width_max      (width_max),
    .height_max     (height_max),
    .luma_base      (luma_base),
    .colour_base    (colour_base),
    .eye_base       (eye_base),
    .mask_base      (mask_base),
    .luma_stride    (luma_stride),
    .colour_stride  (colour_stride),
    .eye_stride     (eye_stride),
    .mask_stride    (mask_stride)
  );

  // scheduler
  logic          desc_request;
  logic [39:5]   desc_address;
  logic          desc_issued;
  logic          desc_beat_valid;
  logic [89:0]   desc_beat_data;
  logic          desc_beat_error;
  logic          command_valid;
  logic [2:0]    command_engine;
  tile_command_t command;
  logic          command_taken;
  logic [5:0]    tile_ready;
  logic          tile_complete;
  logic          read_error;
  logic          read_error_address_valid;
  logic [39:0]   read_error_address;
  logic          write_error;
  logic [39:0]   write_error_address;
  logic          error_claimed;

  sgm_scheduler u_scheduler (
    .clk                      (clk),
    .rst_n                    (core_reset_n),
    .job_start                (job_start),
    .job_done                 (job_done),
    .desc_base                (desc_base),
    .desc_count               (desc_count),
    .image_width              (image_width),
    .image_height             (image_height),
    .tiles_done               (tiles_done),
    .tiles_skipped            (tiles_skipped),
    .error_address            (error_address),
    .axi_error                (axi_error),
    .desc_error               (desc_error),
    .desc_request             (desc_request),
    .desc_address             (desc_address),
    .desc_issued              (desc_issued),
    .desc_beat_valid          (desc_beat_valid),
    .desc_beat_data           (desc_beat_data),
    .desc_beat_error          (desc_beat_error),
    .command_valid            (command_valid),
    .command_engine           (command_engine),
    .command                  (command),
    .command_taken            (command_taken),
    .tile_ready               (tile_ready),
    .tile_complete            (tile_complete),
    .read_error               (read_error),
    .read_error_address_valid (read_error_address_valid),
    .read_error_address       (read_error_address),
    .write_error              (write_error),
    .write_error_address      (write_error_address),
    .error_claimed            (error_claimed)
  );

  // read DMA
  logic          ar_valid;
  logic          ar_ready;
  logic [3:0]    ar_id;
  logic [39:0]   ar_addr;
  logic [7:0]    ar_len;
  logic          r_valid;
  logic [3:0]    r_id;
  logic [127:0]  r_data;
  logic          r_error;
  logic          r_last;
  logic [5:0]    in_valid;
  logic [1:0]    in_kind;
  logic          in_last;
  logic          in_error;
  logic [127:0]  in_data;
  logic [5:0]    credit_luma;
  logic [5:0]    credit_colour;
  logic [5:0]    credit_mask;

  sgm_read_dma u_read_dma (
    .clk                      (clk),
    .rst_n                    (core_reset_n),
    .luma_base                (luma_base),
    .colour_base              (colour_base),
    .mask_base                (mask_base),
    .luma_stride              (luma_stride),
    .colour_stride            (colour_stride),
    .mask_stride              (mask_stride),
    .width_max                (width_max),
    .height_max               (height_max),
    .command_valid            (command_valid),
    .command_engine           (command_engine),
    .command                  (command),
    .command_taken            (command_taken),
    .desc_request             (desc_request),
    .desc_address             (desc_address),
    .desc_issued              (desc_issued),
    .desc_beat_valid          (desc_beat_valid),
    .desc_beat_data           (desc_beat_data),
    .desc_beat_error          (desc_beat_error),
    .error_claimed            (error_claimed),
    .read_error               (read_error),
    .read_error_address_valid (read_error_address_valid),
    .read_error_address       (read_error_address),
    .ar_valid                 (ar_valid),
    .ar_ready                 (ar_ready),
    .ar_id                    (ar_id),
    .ar_addr                  (ar_addr),
    .ar_len                   (ar_len),
    .r_valid                  (r_valid),
    .r_id                     (r_id),
    .r_data                   (r_data),
    .r_error                  (r_error),
    .r_last                   (r_last),
    .in_valid                 (in_valid),
    .in_kind                  (in_kind),
    .in_last                  (in_last),
    .in_error                 (in_error),
    .in_data                  (in_data),
    .credit_luma              (credit_luma),
    .credit_colour            (credit_colour),
    .credit_mask              (credit_mask)
  );

  // write merge
  logic [5:0]         out_valid;
  logic [5:0]         out_ready;
  logic [5:0][127:0]  out_data;
  logic [5:0][15:0]   out_strb;
  logic [5:0]         out_eye;
  logic [5:0][10:0]   out_row;
  logic [5:0][10:0]   out_col;
  logic [5:0]         out_last;
  logic               aw_valid;
  logic               aw_ready;
  logic [3:0]         aw_id;
  logic [39:0]        aw_addr;
  logic [7:0]         aw_len;
  logic               w_valid;
  logic               w_ready;
  logic [127:0]       w_data;
  logic [15:0]        w_strb;
  logic               w_last;
  logic               b_valid;
  logic [3:0]         b_id;
  logic               b_error;

  sgm_write_merge u_write_merge (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .eye_base            (eye_base),
    .eye_stride          (eye_stride),
    .engine_valid        (out_valid),
    .engine_ready        (out_ready),
    .engine_data         (out_data),
    .engine_strb         (out_strb),
    .engine_eye          (out_eye),
    .engine_row          (out_row),
    .engine_col          (out_col),
    .engine_last         (out_last),
    .aw_valid            (aw_valid),
    .aw_ready            (aw_ready),
    .aw_id               (aw_id),
    .aw_addr             (aw_addr),
    .aw_len              (aw_len),
    .w_valid             (w_valid),
    .w_ready             (w_ready),
    .w_data              (w_data),
    .w_strb              (w_strb),
    .w_last              (w_last),
    .b_valid             (b_valid),
    .b_id                (b_id),
    .b_error             (b_error),
    .tile_complete       (tile_complete),
    .write_error         (write_error),
    .write_error_address (write_error_address)
  );

  // AXI port
  sgm_axi_port u_axi_port (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_id         (ar_id),
    .ar_addr       (ar_addr),
    .ar_len        (ar_len),
    .r_valid       (r_valid),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_error       (r_error),
    .r_last        (r_last),
    .aw_valid      (aw_valid),
    .aw_ready      (aw_ready),
    .aw_id         (aw_id),
    .aw_addr       (aw_addr),
    .aw_len        (aw_len),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .w_last        (w_last),
    .b_valid       (b_valid),
    .b_id          (b_id),
    .b_error       (b_error),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // engines
  // Their busy outputs are not needed here: a job ends on the B responses of
  // every tile's last row.
  logic [5:0] engine_busy;

  // Engine boundary
  // An engine's outputs leave it late in the cycle, after its own clock
  // tree, and the east column's cross the hub to the scheduler, the read DMA
  // and the merge. Each engine's tile_ready and credit pulses are registered
  // here, and its result port passes a register slice, so that the hub's
  // logic sees them from flops. The scheduler's hold-off after a command
  // counts the extra cycle of tile_ready; a credit returned one cycle later
  // only lets the read DMA send later.
  logic [5:0]         engine_tile_ready;
  logic [5:0]         engine_credit_luma;
  logic [5:0]         engine_credit_colour;
  logic [5:0]         engine_credit_mask;
  logic [5:0]         engine_out_valid;
  logic [5:0]         engine_out_ready;
  logic [5:0][127:0]  engine_out_data;
  logic [5:0][15:0]   engine_out_strb;
  logic [5:0]         engine_out_eye;
  logic [5:0][10:0]   engine_out_row;
  logic [5:0][10:0]   engine_out_col;
  logic [5:0]         engine_out_last;

  for (genvar e = 0; e < 6; e++) begin : g_boundary
    always_ff @(posedge clk) begin
      if (!engine_reset_n[e]) begin
        tile_ready[e] <= 1'b0;
        credit_luma[e] <= 1'b0;
        credit_colour[e] <= 1'b0;
        credit_mask[e] <= 1'b0;
      end else begin
        tile_ready[e] <= engine_tile_ready[e];
        credit_luma[e] <= engine_credit_luma[e];
        credit_colour[e] <= engine_credit_colour[e];
        credit_mask[e] <= engine_credit_mask[e];
      end
    end

    sgm_skid_slice #(.WIDTH(168)) u_result_slice (
      .clk       (clk),
      .rst_n     (engine_reset_n[e]),
      .in_valid  (engine_out_valid[e]),
      .in_ready  (engine_out_ready[e]),
      .in_data   ({engine_out_data[e], engine_out_strb[e], engine_out_eye[e],
                   engine_out_row[e], engine_out_col[e], engine_out_last[e]}),
      .out_valid (out_valid[e]),
      .out_ready (out_ready[e]),
      .out_data  ({out_data[e], out_strb[e], out_eye[e], out_row[e], out_col[e], out_last[e]})
    );
  end

  sgm_engine u_engine0 (
    .clk           (clk),
    .rst_n         (engine_reset_n[0]),
    .in_valid      (in_valid[0]),
    .in_kind       (in_kind),
    .in_last       (in_last),
    .in_error      (in_error),
    .in_data       (in_data),
    .credit_luma   (engine_credit_luma[0]),
    .credit_colour (engine_credit_colour[0]),
    .credit_mask   (engine_credit_mask[0]),
    .out_valid     (engine_out_valid[0]),
    .out_ready     (engine_out_ready[0]),
    .out_data      (engine_out_data[0]),
    .out_strb      (engine_out_strb[0]),
    .out_eye       (engine_out_eye[0]),
    .out_row       (engine_out_row[0]),
    .out_col       (engine_out_col[0]),
    .out_last      (engine_out_last[0]),
    .tile_ready    (engine_tile_ready[0]),
    .busy          (engine_busy[0]),
    .clock_on      (engine_clock_on[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  sgm_engine u_engine1 (
    .clk           (clk),
    .rst_n         (engine_reset_n[1]),
    .in_valid      (in_valid[1]),
    .in_kind       (in_kind),
    .in_last       (in_last),
    .in_error      (in_error),
    .in_data       (in_data),
    .credit_luma   (engine_credit_luma[1]),
    .credit_colour (engine_credit_colour[1]),
    .credit_mask   (engine_credit_mask[1]),
    .out_valid     (engine_out_valid[1]),
    .out_ready     (engine_out_ready[1]),
    .out_data      (engine_out_data[1]),
    .out_strb      (engine_out_strb[1]),
    .out_eye       (engine_out_eye[1]),
    .out_row       (engine_out_row[1]),
    .out_col       (engine_out_col[1]),
    .out_last      (engine_out_last[1]),
    .tile_ready    (engine_tile_ready[1]),
    .busy          (engine_busy[1]),
    .clock_on      (engine_clock_on[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  sgm_engine u_engine2 (
    .clk           (clk),
    .rst_n         (engine_reset_n[2]),
    .in_valid      (in_valid[2]),
    .in_kind       (in_kind),
    .in_last       (in_last),
    .in_error      (in_error),
    .in_data       (in_data),
    .credit_luma   (engine_credit_luma[2]),
    .credit_colour (engine_credit_colour[2]),
    .credit_mask   (engine_credit_mask[2]),
    .out_valid     (engine_out_valid[2]),
    .out_ready     (engine_out_ready[2]),
    .out_data      (engine_out_data[2]),
    .out_strb      (engine_out_strb[2]),
    .out_eye       (engine_out_eye[2]),
    .out_row       (engine_out_row[2]),
    .out_col       (engine_out_col[2]),
    .out_last      (engine_out_last[2]),
    .tile_ready    (engine_tile_ready[2]),
    .busy          (engine_busy[2]),
    .clock_on      (engine_clock_on[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  sgm_engine u_engine3 (
    .clk           (clk),
    .rst_n         (engine_reset_n[3]),
    .in_valid      (in_valid[3]),
    .in_kind       (in_kind),
    .in_last       (in_last),
    .in_error      (in_error),
    .in_data       (in_data),
    .credit_luma   (engine_credit_luma[3]),
    .credit_colour (engine_credit_colour[3]),
    .credit_mask   (engine_credit_mask[3]),
    .out_valid     (engine_out_valid[3]),
    .out_ready     (engine_out_ready[3]),
    .out_data      (engine_out_data[3]),
    .out_strb      (engine_out_strb[3]),
    .out_eye       (engine_out_eye[3]),
    .out_row       (engine_out_row[3]),
    .out_col       (engine_out_col[3]),
    .out_last      (engine_out_last[3]),
    .tile_ready    (engine_tile_ready[3]),
    .busy          (engine_busy[3]),
    .clock_on      (engine_clock_on[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  sgm_engine u_engine4 (
    .clk           (clk),
    .rst_n         (engine_reset_n[4]),
    .in_valid      (in_valid[4]),
    .in_kind       (in_kind),
    .in_last       (in_last),
    .in_error      (in_error),
    .in_data       (in_data),
    .credit_luma   (engine_credit_luma[4]),
    .credit_colour (engine_credit_colour[4]),
    .credit_mask   (engine_credit_mask[4]),
    .out_valid     (engine_out_valid[4]),
    .out_ready     (engine_out_ready[4]),
    .out_data      (engine_out_data[4]),
    .out_strb      (engine_out_strb[4]),
    .out_eye       (engine_out_eye[4]),
    .out_row       (engine_out_row[4]),
    .out_col       (engine_out_col[4]),
    .out_last      (engine_out_last[4]),
    .tile_ready    (engine_tile_ready[4]),
    .busy          (engine_busy[4]),
    .clock_on      (engine_clock_on[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  sgm_engine u_engine5 (
    .clk           (clk),
    .rst_n         (engine_reset_n[5]),
    .in_valid      (in_valid[5]),
    .in_kind       (in_kind),
    .in_last       (in_last),
    .in_error      (in_error),
    .in_data       (in_data),
    .credit_luma   (engine_credit_luma[5]),
    .credit_colour (engine_credit_colour[5]),
    .credit_mask   (engine_credit_mask[5]),
    .out_valid     (engine_out_valid[5]),
    .out_ready     (engine_out_ready[5]),
    .out_data      (engine_out_data[5]),
    .out_strb      (engine_out_strb[5]),
    .out_eye       (engine_out_eye[5]),
    .out_row       (engine_out_row[5]),
    .out_col       (engine_out_col[5]),
    .out_last      (engine_out_last[5]),
    .tile_ready    (engine_tile_ready[5]),
    .busy          (engine_busy[5]),
    .clock_on      (engine_clock_on[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[27:24] = 4'b0000;

endmodule
