// AHB-Lite register file and the job crossing between hclk and clk. An
// accepted START copies the configuration into shadow registers and raises a
// request level; the clk side samples the shadow one cycle after the
// synchronized request, acknowledges and reports busy, done and its results
// back through one synchronizer. Results are read straight from clk registers,
// gated by the synchronized results-valid level, because they hold still from
// completion to the next start.
module sgm_ahb_regs (
  // AHB-Lite side
  input  logic         hclk,
  input  logic         hreset_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // core side
  input  logic         clk,
  input  logic         rst_n,
  output logic         job_start,
  input  logic         job_done,
  input  logic [15:0]  tiles_done,
  input  logic [15:0]  tiles_skipped,
  input  logic [39:0]  error_address,
  input  logic         axi_error,
  input  logic         desc_error,
  input  logic [5:0]   engine_clock_on,

  // configuration in clk, valid from job_start on
  output logic [39:5]       desc_base,
  output logic [15:0]       desc_count,
  output logic [10:0]       image_width,
  output logic [10:0]       image_height,
  output logic [10:0]       width_max,
  output logic [10:0]       height_max,
  output logic [1:0][39:4]  luma_base,
  output logic [1:0][39:4]  colour_base,
  output logic [1:0][39:8]  eye_base,
  output logic [1:0][39:4]  mask_base,
  output logic [15:4]       luma_stride,
  output logic [15:4]       colour_stride,
  output logic [15:8]       eye_stride,
  output logic [15:4]       mask_stride
);

  typedef struct packed {
    logic [39:5]      desc_base;
    logic [15:0]      desc_count;
    logic [10:0]      width;
    logic [10:0]      height;
    logic [7:0][39:4] plane_base;
    logic [15:4]      luma_stride;
    logic [15:4]      colour_stride;
    logic [15:8]      eye_stride;
    logic [15:4]      mask_stride;
  } job_config_t;

  // word addresses
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] ADDR_ERROR_LO = 10'h003;
  localparam logic [9:0] ADDR_ERROR_HI = 10'h004;
  localparam logic [9:0] ADDR_TILES_DONE = 10'h005;
  localparam logic [9:0] ADDR_TILES_SKIPPED = 10'h006;
  localparam logic [9:0] ADDR_DESC_BASE_LO = 10'h008;
  localparam logic [9:0] ADDR_DESC_BASE_HI = 10'h009;
  localparam logic [9:0] ADDR_DESC_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_IMAGE_SIZE = 10'h00B;
  localparam logic [9:0] ADDR_PLANE_FIRST = 10'h00C;
  localparam logic [9:0] ADDR_LUMA_STRIDE = 10'h01C;
  localparam logic [9:0] ADDR_COLOUR_STRIDE = 10'h01D;
  localparam logic [9:0] ADDR_EYE_STRIDE = 10'h01E;
  localparam logic [9:0] ADDR_MASK_STRIDE = 10'h01F;

  // core status, crossed into hclk
  logic core_running;
  logic core_busy;
  logic core_ack;
  logic core_results_valid;
  logic core_done;
  logic sync_running;
  logic sync_busy;
  logic sync_ack;
  logic sync_results_valid;
  logic sync_done;
  logic done_delayed;

  sgm_sync #(.WIDTH(5)) u_status_sync (
    .clk      (hclk),
    .async_in ({core_running, core_busy, core_ack, core_results_valid, core_done}),
    .sync_out ({sync_running, sync_busy, sync_ack, sync_results_valid, sync_done})
  );

  // root gates of the engines, each bit crossed on its own
  logic [5:0] sync_clock_on;

  sgm_sync #(.WIDTH(6)) u_clock_on_sync (
    .clk      (hclk),
    .async_in (engine_clock_on),
    .sync_out (sync_clock_on)
  );

  // The done level takes one stage more than the other status bits, so that a
  // core reset, which clears busy, running and done together, is always seen
  // as a reset before its done change can look like a completion.
  always_ff @(posedge hclk) begin
    done_delayed <= sync_done;
  end

  // warm-up after the AHB reset
  logic [2:0] warm;
  logic       ready;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      warm <= 3'b000;
    end else begin
      warm <= {warm[1:0], 1'b1};
    end
  end

  assign ready = warm[2];

  // address phase
  // The phase flops have no reset: an address phase is taken whenever HREADY
  // is high, so that a transfer at the first edge after hresetn rises is kept
  // while the internal reset is still low. A pending phase is dropped once it
  // meets a reset: at once if it was taken out of reset (the internal reset
  // falls with the pin), and from the next edge if it was taken while the
  // internal reset was low (phase_fresh until then), which the internal reset
  // then still is only if hresetn has fallen again. ahb_hreadyout is thus high
  // from the first hclk edge of every reset whatever HREADY does, and a data
  // phase that a reset cuts never completes after it. In reset the manager
  // drives IDLE.
  logic       phase_valid;
  logic       phase_fresh;
  logic       phase_dropped;
  logic       phase_write;
  logic       phase_word;
  logic [9:0] phase_address;

  assign phase_dropped = phase_valid & ~hreset_n & ~phase_fresh;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_fresh <= ~hreset_n;
    end else begin
      phase_fresh <= 1'b0;
      if (phase_dropped) begin
        phase_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_write <= ahb_hwrite;
      phase_word <= ahb_hsize == 3'd2;
      phase_address <= ahb_haddr[11:2];
    end
  end

  // data phase
  logic access;
  logic write_access;

  assign ahb_hreadyout = ~phase_valid | ready | phase_dropped;
  assign ahb_hresp = 1'b0;
  assign access = phase_valid & ready & ~phase_dropped;
  assign write_access = access & phase_write & phase_word;

  // configuration registers
  // Every copy of the configuration that feeds another copy or the core is
  // kept in the opposite sense to its source. The kit's flop has a QN output
  // alone, so each copy then takes its source's QN and no bit of the 405 needs
  // an inverter in the live registers, the shadow or the core's copy.
  logic [39:5]      live_desc_base;
  logic [15:0]      live_desc_count;
  logic [10:0]      live_width;
  logic [10:0]      live_height;
  logic [7:0][39:4] live_plane_base;
  logic [15:4]      live_luma_stride;
  logic [15:4]      live_colour_stride;
  logic [15:8]      live_eye_stride;
  logic [15:4]      live_mask_stride;
  logic [39:5]      live_desc_base_inverted;
  logic [15:0]      live_desc_count_inverted;
  logic [10:0]      live_width_inverted;
  logic [10:0]      live_height_inverted;
  logic [7:0][39:4] live_plane_base_inverted;
  logic [15:4]      live_luma_stride_inverted;
  logic [15:4]      live_colour_stride_inverted;
  logic [15:8]      live_eye_stride_inverted;
  logic [15:4]      live_mask_stride_inverted;
  job_config_t      live;
  job_config_t      shadow;
  job_config_t      core_config;
  job_config_t      core_config_inverted;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      live_desc_base_inverted <= '1;
    end else if (write_access && phase_address == ADDR_DESC_BASE_LO) begin
      live_desc_base_inverted[31:5] <= ~ahb_hwdata[31:5];
    end else if (write_access && phase_address == ADDR_DESC_BASE_HI) begin
      live_desc_base_inverted[39:32] <= ~ahb_hwdata[7:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      live_desc_count_inverted <= '1;
    end else if (write_access && phase_address == ADDR_DESC_COUNT) begin
      live_desc_count_inverted <= ~ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      live_width_inverted <= '1;
      live_height_inverted <= '1;
    end else if (write_access && phase_address == ADDR_IMAGE_SIZE) begin
      live_width_inverted <= ~ahb_hwdata[10:0];
      live_height_inverted <= ~ahb_hwdata[26:16];
    end
  end

  // Eye planes (4 and 5) keep their low eight address bits at zero.
  for (genvar n = 0; n < 8; n++) begin : g_plane
    localparam logic [9:0] ADDR_LO = ADDR_PLANE_FIRST + 10'(2 * n);
    localparam logic [9:0] ADDR_HI = ADDR_PLANE_FIRST + 10'(2 * n + 1);
    localparam logic [31:4] LOW_MASK = (n == 4 || n == 5) ? 28'hFFFFFF0 : 28'hFFFFFFF;

    always_ff @(posedge hclk) begin
      if (!hreset_n) begin
        live_plane_base_inverted[n] <= '1;
      end else if (write_access && phase_address == ADDR_LO) begin
        live_plane_base_inverted[n][31:4] <= ~(ahb_hwdata[31:4] & LOW_MASK);
      end else if (write_access && phase_address == ADDR_HI) begin
        live_plane_base_inverted[n][39:32] <= ~ahb_hwdata[7:0];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      live_luma_stride_inverted <= '1;
      live_colour_stride_inverted <= '1;
      live_eye_stride_inverted <= '1;
      live_mask_stride_inverted <= '1;
    end else if (write_access) begin
      if (phase_address == ADDR_LUMA_STRIDE) begin
        live_luma_stride_inverted <= ~ahb_hwdata[15:4];
      end
      if (phase_address == ADDR_COLOUR_STRIDE) begin
        live_colour_stride_inverted <= ~ahb_hwdata[15:4];
      end
      if (phase_address == ADDR_EYE_STRIDE) begin
        live_eye_stride_inverted <= ~ahb_hwdata[15:8];
      end
      if (phase_address == ADDR_MASK_STRIDE) begin
        live_mask_stride_inverted <= ~ahb_hwdata[15:4];
      end
    end
  end

  assign live_desc_base = ~live_desc_base_inverted;
  assign live_desc_count = ~live_desc_count_inverted;
  assign live_width = ~live_width_inverted;
  assign live_height = ~live_height_inverted;
  assign live_plane_base = ~live_plane_base_inverted;
  assign live_luma_stride = ~live_luma_stride_inverted;
  assign live_colour_stride = ~live_colour_stride_inverted;
  assign live_eye_stride = ~live_eye_stride_inverted;
  assign live_mask_stride = ~live_mask_stride_inverted;

  assign live = '{
    desc_base: live_desc_base,
    desc_count: live_desc_count,
    width: live_width,
    height: live_height,
    plane_base: live_plane_base,
    luma_stride: live_luma_stride,
    colour_stride: live_colour_stride,
    eye_stride: live_eye_stride,
    mask_stride: live_mask_stride
  };

  // start and job tracking
  logic request;
  logic job_active;
  logic done_reference;
  logic start_write;
  logic start_allowed;
  logic accept;
  logic refuse;
  logic done_event;
  logic lost;

  assign start_write = write_access & (phase_address == ADDR_CTRL) & ahb_hwdata[0];
  assign start_allowed = ~request & ~sync_ack & ~job_active & ~sync_busy & sync_running;
  assign accept = start_write & start_allowed;
  assign refuse = start_write & ~start_allowed;
  assign done_event = ready & sync_running & (done_delayed != done_reference);
  assign lost = job_active & ~sync_running;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (sync_ack | lost) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      job_active <= 1'b0;
    end else if (accept) begin
      job_active <= 1'b1;
    end else if (done_event | lost) begin
      job_active <= 1'b0;
    end
  end

  // The reference follows the core while the registers warm up and while the
  // core is in reset, so neither reset makes a false completion.
  always_ff @(posedge hclk) begin
    if (!ready || !sync_running || done_event) begin
      done_reference <= done_delayed;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      shadow <= live;
    end
  end

  // status
  logic       status_write;
  logic       done_flag;
  logic       refused_flag;
  logic       axi_error_flag;
  logic       desc_error_flag;
  logic       lost_flag;
  logic [7:0] status;
  logic       job_finished;

  assign status_write = write_access & (phase_address == ADDR_STATUS);
  // A job that ends after an AHB reset is still a real completion, so it is
  // reported even though job_active was cleared by that reset.
  assign job_finished = done_event;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      done_flag <= 1'b0;
      refused_flag <= 1'b0;
      axi_error_flag <= 1'b0;
      desc_error_flag <= 1'b0;
      lost_flag <= 1'b0;
    end else begin
      if (job_finished) begin
        done_flag <= 1'b1;
      end else if (status_write && ahb_hwdata[1]) begin
        done_flag <= 1'b0;
      end
      if (refuse) begin
        refused_flag <= 1'b1;
      end else if (status_write && ahb_hwdata[2]) begin
        refused_flag <= 1'b0;
      end
      if (job_finished && axi_error) begin
        axi_error_flag <= 1'b1;
      end else if (status_write && ahb_hwdata[3]) begin
        axi_error_flag <= 1'b0;
      end
      if (job_finished && desc_error) begin
        desc_error_flag <= 1'b1;
      end else if (status_write && ahb_hwdata[4]) begin
        desc_error_flag <= 1'b0;
      end
      if (lost) begin
        lost_flag <= 1'b1;
      end else if (status_write && ahb_hwdata[6]) begin
        lost_flag <= 1'b0;
      end
    end
  end

  assign status[0] = sync_busy | (job_active & ~request);
  assign status[1] = done_flag;
  assign status[2] = refused_flag;
  assign status[3] = axi_error_flag;
  assign status[4] = desc_error_flag;
  assign status[5] = ~sync_running;
  assign status[6] = lost_flag;
  // Pending until the core's acknowledge has returned low, so that a START is
  // accepted whenever BUSY, START_PENDING and CORE_RESET read 0.
  assign status[7] = request | sync_ack;

  // interrupt
  logic [6:1] irq_enable;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      irq_enable <= '0;
    end else if (write_access && phase_address == ADDR_IRQ_ENABLE) begin
      irq_enable <= ahb_hwdata[6:1] & 6'b101111;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status[6:1] & irq_enable);
    end
  end

  // read data
  logic        results_visible;
  logic [39:0] visible_error_address;
  logic [15:0] visible_tiles_done;
  logic [15:0] visible_tiles_skipped;

  assign results_visible = sync_results_valid & ~job_active & ~request;
  assign visible_error_address = results_visible ? error_address : '0;
  assign visible_tiles_done = results_visible ? tiles_done : '0;
  assign visible_tiles_skipped = results_visible ? tiles_skipped : '0;

  always_comb begin
    ahb_hrdata = '0;
    case (phase_address)
      ADDR_STATUS: ahb_hrdata = {10'd0, sync_clock_on & {6{sync_running}}, 8'd0, status};
      ADDR_IRQ_ENABLE: ahb_hrdata[6:1] = irq_enable;
      ADDR_ERROR_LO: ahb_hrdata = visible_error_address[31:0];
      ADDR_ERROR_HI: ahb_hrdata[7:0] = visible_error_address[39:32];
      ADDR_TILES_DONE: ahb_hrdata[15:0] = visible_tiles_done;
      ADDR_TILES_SKIPPED: ahb_hrdata[15:0] = visible_tiles_skipped;
      ADDR_DESC_BASE_LO: ahb_hrdata[31:5] = live_desc_base[31:5];
      ADDR_DESC_BASE_HI: ahb_hrdata[7:0] = live_desc_base[39:32];
      ADDR_DESC_COUNT: ahb_hrdata[15:0] = live_desc_count;
      ADDR_IMAGE_SIZE: ahb_hrdata = {5'd0, live_height, 5'd0, live_width};
      ADDR_LUMA_STRIDE: ahb_hrdata[15:4] = live_luma_stride;
      ADDR_COLOUR_STRIDE: ahb_hrdata[15:4] = live_colour_stride;
      ADDR_EYE_STRIDE: ahb_hrdata[15:8] = live_eye_stride;
      ADDR_MASK_STRIDE: ahb_hrdata[15:4] = live_mask_stride;
      default: begin
        if (phase_address >= ADDR_PLANE_FIRST && phase_address < ADDR_LUMA_STRIDE) begin
          if (phase_address[0]) begin
            ahb_hrdata[7:0] = live_plane_base[phase_address[3:1] - 3'd6][39:32];
          end else begin
            ahb_hrdata[31:4] = live_plane_base[phase_address[3:1] - 3'd6][31:4];
          end
        end
      end
    endcase
  end

  // hclk side state, crossed into clk
  logic ahb_running;
  logic sync_request;
  logic sync_ahb_running;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      ahb_running <= 1'b0;
    end else begin
      ahb_running <= 1'b1;
    end
  end

  sgm_sync #(.WIDTH(2)) u_request_sync (
    .clk      (clk),
    .async_in ({request, ahb_running}),
    .sync_out ({sync_request, sync_ahb_running})
  );

  // clk side of the handshake
  logic capture;
  logic take;

  assign take = sync_request & sync_ahb_running & ~core_ack & ~capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      core_ack <= 1'b0;
      job_start <= 1'b0;
      core_running <= 1'b0;
    end else begin
      capture <= take;
      job_start <= capture;
      core_running <= 1'b1;
      if (capture) begin
        core_ack <= 1'b1;
      end else if (!sync_request || !sync_ahb_running) begin
        core_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      core_results_valid <= 1'b0;
      core_done <= 1'b0;
    end else if (capture) begin
      core_busy <= 1'b1;
      core_results_valid <= 1'b0;
    end else if (job_done) begin
      core_busy <= 1'b0;
      core_results_valid <= 1'b1;
      core_done <= ~core_done;
    end
  end

  // The shadow has been still for at least two clk cycles when it is sampled
  // here; the path is bounded by a maximum delay of one clk period.
  always_ff @(posedge clk) begin
    if (capture) begin
      core_config_inverted <= ~shadow;
    end
  end

  assign core_config = ~core_config_inverted;

  always_ff @(posedge clk) begin
    if (job_start) begin
      width_max <= core_config.width - 11'd1;
      height_max <= core_config.height - 11'd1;
    end
  end

  assign desc_base = core_config.desc_base;
  assign desc_count = core_config.desc_count;
  assign image_width = core_config.width;
  assign image_height = core_config.height;
  assign luma_base = core_config.plane_base[1:0];
  assign colour_base = core_config.plane_base[3:2];
  assign eye_base[0] = core_config.plane_base[4][39:8];
  assign eye_base[1] = core_config.plane_base[5][39:8];
  assign mask_base = core_config.plane_base[7:6];
  assign luma_stride = core_config.luma_stride;
  assign colour_stride = core_config.colour_stride;
  assign eye_stride = core_config.eye_stride;
  assign mask_stride = core_config.mask_stride;

endmodule
