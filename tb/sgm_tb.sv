// Self-checking testbench of sgm_top
`timescale 1ns/1ps
module sgm_tb;

  import sgm_pkg::LANES;
  import sgm_pkg::LUMA_BEATS;
  import sgm_pkg::COLOUR_BEATS;
  import sgm_pkg::MASK_BEATS;

  // registers
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ERROR_ADDR_LO = 12'h00C;
  localparam logic [11:0] ERROR_ADDR_HI = 12'h010;
  localparam logic [11:0] TILES_DONE = 12'h014;
  localparam logic [11:0] TILES_SKIPPED = 12'h018;
  localparam logic [11:0] DESC_BASE_LO = 12'h020;
  localparam logic [11:0] DESC_BASE_HI = 12'h024;
  localparam logic [11:0] DESC_COUNT = 12'h028;
  localparam logic [11:0] IMAGE_SIZE = 12'h02C;
  localparam logic [11:0] PLANE_BASE_LO = 12'h030;
  localparam logic [11:0] LUMA_STRIDE = 12'h070;
  localparam logic [11:0] COLOUR_STRIDE = 12'h074;
  localparam logic [11:0] EYE_STRIDE = 12'h078;
  localparam logic [11:0] MASK_STRIDE = 12'h07C;

  // STATUS bits
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] REFUSED = 32'h04;
  localparam logic [31:0] AXI_ERROR = 32'h08;
  localparam logic [31:0] DESC_ERROR = 32'h10;
  localparam logic [31:0] CORE_RESET = 32'h20;
  localparam logic [31:0] JOB_LOST = 32'h40;
  localparam logic [31:0] START_PENDING = 32'h80;
  localparam logic [31:0] EVENTS = DONE | REFUSED | AXI_ERROR | DESC_ERROR | JOB_LOST;
  localparam logic [31:0] CLOCK_ON = 32'h003F_0000;

  // Every CLOCK_ON bit must read 0 within this many clk cycles of DONE (Ports and registers, the
  // CLOCK_ON paragraph after the STATUS table).
  localparam int CLOCK_OFF_CYCLES = 1200;

  // Each tile row goes out as four 4-beat result bursts of 64 bytes.
  localparam int RESULT_BEATS = 4;
  localparam int RESULT_BURSTS = 16 / RESULT_BEATS;

  // longest colour read burst, so that the colour memory keeps up with R
  localparam int COLOUR_BURST_BEATS = 8;

  // offsets between a skipped descriptor's R and a tile's last B, in clk cycles either way
  localparam int MEET_SPAN = 8;

  localparam real DRIVE_SKEW = 0.2;
  localparam int TILE_LIMIT = 256;
  localparam real REPORT_EARLY = -3.0;
  localparam real REPORT_LATE = 4.0;

  // A row pair takes 2 x 64 pixels of 32/LANES cycles at full rate. The figure comes from result
  // AW cycles, which the write arbitration moves by a few cycles, so we allow 1%.
  localparam real PAIR_CYCLES = 128.0 * 32.0 / real'(LANES);
  localparam real PAIR_CYCLES_LIMIT = PAIR_CYCLES * 1.01;

  // clocks and resets
  real clk_period;
  real hclk_period;
  real hclk_phase;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic bench_enable;

  // AXI
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;

  // scan, held off
  logic         scan_en;
  logic         test_mode;
  logic [27:0]  scan_in;
  logic [27:0]  scan_out;

  sgm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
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
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sgm_tb_axi_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (bench_enable),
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

  sgm_tb_axi_checker u_axi_check (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (bench_enable),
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
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  sgm_tb_ahb_checker u_ahb_check (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .enable        (bench_enable),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // bookkeeping

  string test_name;
  int errors;
  logic [31:0] status_raw;
  longint unsigned watchdog_cycles;
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return (high <= low) ? low : low + random32() % (high - low + 1);
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR: at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_axi_check.errors + u_ahb_check.errors;
  endfunction

  task automatic finish_fail(string text);
    $display("BENCH FAIL: %s (test %s, %0d errors)", text, test_name, total_errors());
    $finish;
  endtask

  // Fail soon after the first error, so that the log ends near its cause.
  initial begin
    forever begin
      @(posedge clk);
      if (total_errors() > 0) begin
        repeat (50) @(posedge clk);
        finish_fail("checks failed");
      end
      if (u_memory.cycle > watchdog_cycles) begin
        finish_fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      end
    end
  end

  // clocks

  initial begin
    clk_period = 1.176;
    hclk_period = 2.5;
    hclk_phase = 0.3;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period));
    void'($value$plusargs("hclk_phase_ns=%f", hclk_phase));
    clk = 1'b0;
    forever #(clk_period / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(hclk_phase + 0.001);
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  // minimum reset lengths: rst_n 32 clk and 16 hclk cycles, hresetn 16 hclk and 16 clk cycles
  function automatic real core_reset_ns();
    return ((32 * clk_period > 16 * hclk_period) ? 32 * clk_period : 16 * hclk_period) + 0.01;
  endfunction

  function automatic real ahb_reset_ns();
    return ((16 * clk_period > 16 * hclk_period) ? 16 * clk_period : 16 * hclk_period) + 0.01;
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclocks(int count);
    repeat (count) @(posedge hclk);
  endtask

  // AHB-Lite fabric: this manager, the block, and one other subordinate with wait states

  typedef enum logic [1:0] {OWNER_NONE, OWNER_DUT, OWNER_OTHER} owner_t;
  owner_t data_owner;
  int other_waits;
  logic other_ready;

  // With hready_own set, the block is the only subordinate of its layer and HREADY is its own
  // HREADYOUT, in reset too. With hready_low set, the layer holds HREADY low whatever the block
  // drives.
  bit hready_own;
  bit hready_low;

  assign other_ready = (other_waits == 0);
  assign ahb_hready = hready_low ? 1'b0
                    : hready_own ? ahb_hreadyout
                    : (data_owner == OWNER_DUT) ? ahb_hreadyout : (data_owner == OWNER_OTHER) ? other_ready : 1'b1;


  always @(posedge hclk) begin
    if (!hresetn) begin
      data_owner <= OWNER_NONE;
      other_waits <= 0;
    end else if (ahb_hready) begin
      data_owner <= !ahb_htrans[1] ? OWNER_NONE : ahb_hsel ? OWNER_DUT : OWNER_OTHER;
      other_waits <= int'(random32() % 3);
    end else if (data_owner == OWNER_OTHER && other_waits > 0) begin
      other_waits <= other_waits - 1;
    end
  end

  // Like any manager with an asynchronous reset, we drive IDLE as soon as hresetn falls.
  always @(negedge hresetn) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
  end

  typedef struct {
    bit write;
    bit idle;
    bit other;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_read_data [$];
  bit ahb_aborted;
  bit ahb_noise;
  bit ahb_busy;

  task automatic ahb_idle_bus();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_present(ahb_op_t op);
    if (op.idle) begin
      ahb_idle_bus();
    end else begin
      ahb_hsel = !op.other;
      ahb_htrans = 2'b10;
      ahb_hwrite = op.write;
      ahb_haddr = op.address;
      ahb_hsize = op.size;
      ahb_hburst = 3'b000;
      ahb_hprot = 4'b0011;
    end
  endtask

  function automatic void ahb_add(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_op_t op;
    if (ahb_noise) begin
      int roll;
      roll = int'(random32() % 8);
      if (roll == 0) begin
        op = '{write: 1'b0, idle: 1'b1, other: 1'b0, size: 3'd2, address: '0, data: '0};
        ahb_ops.push_back(op);
      end else if (roll == 1) begin
        op = '{write: random32() % 2 == 0, idle: 1'b0, other: 1'b1, size: 3'd2, address: 12'(random32()), data: random32()};
        ahb_ops.push_back(op);
      end
    end
    op = '{write: write, idle: 1'b0, other: 1'b0, size: size, address: address, data: data};
    ahb_ops.push_back(op);
  endfunction

  // Runs the queued transfers back to back. With now set, the first address phase is driven at
  // once (the caller stands just after an hclk edge); otherwise after the next edge.
  task automatic ahb_execute(bit now = 1'b0);
    int presented;
    int in_data;
    int next;
    logic ready;
    logic [31:0] read_data;
    logic response;
    ahb_read_data.delete();
    ahb_aborted = 1'b0;
    ahb_busy = 1'b1;
    presented = -1;
    in_data = -1;
    next = 0;
    if (!now) begin
      @(posedge hclk);
      #(DRIVE_SKEW);
    end

    // A manager in reset starts nothing, so a transfer queued as hresetn falls is dropped.
    if (!hresetn) begin
      ahb_aborted = 1'b1;
      ahb_ops.delete();
      ahb_busy = 1'b0;
      return;
    end
    if (next < ahb_ops.size()) begin
      ahb_present(ahb_ops[next]);
      presented = next;
      next++;
    end
    forever begin
      @(posedge hclk);
      ready = ahb_hready;
      read_data = ahb_hrdata;
      response = ahb_hresp;
      #(DRIVE_SKEW);
      if (!hresetn) begin
        ahb_idle_bus();
        ahb_aborted = 1'b1;
        break;
      end
      if (ready) begin
        if (in_data >= 0 && !ahb_ops[in_data].other && !ahb_ops[in_data].write) begin
          ahb_read_data.push_back(read_data);
          if (ahb_ops[in_data].address == STATUS && (read_data & CORE_RESET) != 0 && (read_data & CLOCK_ON) != 0) begin
            error($sformatf("STATUS %h: CLOCK_ON bits set while CORE_RESET reads 1", read_data));
          end
        end
        in_data = (presented >= 0 && !ahb_ops[presented].idle) ? presented : -1;
        if (in_data >= 0) ahb_hwdata = ahb_ops[in_data].data;
        if (next < ahb_ops.size()) begin
          ahb_present(ahb_ops[next]);
          presented = next;
          next++;
        end else begin
          ahb_idle_bus();
          presented = -1;
        end
        if (in_data < 0 && presented < 0) break;
      end
    end
    ahb_ops.delete();
    ahb_busy = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_add(1'b1, address, data);
    ahb_execute();
  endtask

  // STATUS reads leave out CLOCK_ON, which only the clock checks judge.
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    ahb_add(1'b0, address, '0);
    ahb_execute();
    data = (ahb_read_data.size() != 0) ? ahb_read_data[0] : 32'hDEAD_DEAD;
    if (address == STATUS) begin
      status_raw = data;
      data &= ~CLOCK_ON;
    end
  endtask

  // Polls until every engine's root gate reads closed.
  longint unsigned clock_off_worst = 0;

  task automatic wait_clocks_off(string what);
    logic [31:0] status;
    longint unsigned start;
    start = u_memory.cycle;
    reg_read(STATUS, status);
    while ((status_raw & CLOCK_ON) != 0) begin
      if (u_memory.cycle > start + CLOCK_OFF_CYCLES) begin
        error($sformatf("%s: CLOCK_ON reads %h %0d cycles later", what, status_raw[21:16], CLOCK_OFF_CYCLES));
        return;
      end
      hclocks(8);
      reg_read(STATUS, status);
    end
    if (u_memory.cycle - start > clock_off_worst) clock_off_worst = u_memory.cycle - start;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) error($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  // resets

  bit core_in_reset;
  bit ahb_in_reset;

  task automatic power_on(bit random_start);
    bench_enable = 1'b0;
    if (random_start) begin
      // The design runs from its random initial state before the first reset.
      rst_n = 1'b1;
      hresetn = 1'b1;
      clocks(between(5, 20));
      #(0.37 * clk_period);
      clear_of_edges();
      rst_n = 1'b0;
      hresetn = 1'b0;
      clocks(3);
      bench_enable = 1'b1;

      // Test mode passes the resets straight through, and must leave nothing behind.
      test_mode = 1'b1;
      clocks(4);
      test_mode = 1'b0;
      #(core_reset_ns() - 7 * clk_period);
    end else begin
      rst_n = 1'b0;
      hresetn = 1'b0;
      clocks(3);
      bench_enable = 1'b1;
      #(100.0);
    end
    clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    hclocks(8);
  endtask

  // A reset that changes in the same time step as a clock edge races with the flops that sample
  // it, so every reset edge at a random time is moved 30 ps clear of both clocks' edges.
  function automatic bit near_edge(real start, real half);
    real position;
    position = ($realtime - start) / half;
    position = (position - $floor(position)) * half;
    return position < 0.02 || half - position < 0.02;
  endfunction

  task automatic clear_of_edges();
    for (int i = 0; i < 8 && (near_edge(0.0, clk_period / 2) || near_edge(hclk_phase + 0.001, hclk_period / 2)); i++) begin
      #(0.03);
    end
  endtask

  task automatic pulse_core_reset(real length);
    core_in_reset = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    #(length);
    clear_of_edges();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // the last rise of hresetn, for the rule on jobs that an AHB reset met
  realtime ahb_release_time;

  always @(posedge hresetn) ahb_release_time = $realtime;

  // Releases a reset just after an hclk edge, so that the caller can drive an access in the
  // first cycle after the reset ends.
  task automatic release_after_edge(bit core, bit ahb);
    @(posedge hclk);
    #(DRIVE_SKEW);
    clear_of_edges();
    if (core) rst_n = 1'b1;
    if (ahb) hresetn = 1'b1;
    core_in_reset = 1'b0;
    ahb_in_reset = 1'b0;
  endtask

  // cases and jobs

  string case_name;
  logic [63:0] case_info [0:3];
  logic [31:0] regs_file [0:127];
  logic [63:0] result_file [0:63];
  logic [63:0] reads_file [0:65535];
  logic [63:0] tiles_file [0:3 * TILE_LIMIT + 2];
  logic [63:0] starts_file [0:TILE_LIMIT];
  logic [63:0] faults_file [0:98];
  logic [31:0] config_value [logic [11:0]];
  int job_count;

  // the job in the block
  logic [39:0] job_desc_base;
  int job_desc_count;
  int job_tiles;
  logic [39:0] tile_first [TILE_LIMIT];
  int tile_rows [TILE_LIMIT];
  int tile_height [TILE_LIMIT];
  logic [39:0] tile_read [TILE_LIMIT];
  logic [31:0] job_status;
  int job_done_count;
  int job_skipped;
  int job_candidates;
  logic [39:0] job_candidate [16];
  longint unsigned job_start_cycle;

  function automatic string case_file(string name);
    return $sformatf("tests/cases/%s/%s", case_name, name);
  endfunction

  task automatic load_case(string name);
    case_name = name;
    for (int i = 0; i < 4; i++) case_info[i] = '0;
    $readmemh(case_file("case.hex"), case_info);
    job_count = int'(case_info[0]);
    u_memory.window_base = case_info[1][39:0];
    u_memory.fill_pattern(int'(case_info[2]));
    u_memory.load(case_file("memory.hex"));
    $display("case %s: %0d jobs, %0d KB of memory at %h", name, job_count, case_info[2] / 64, case_info[1]);
  endtask

  // Reads a job's files and loads what the memory must see and hold after it.
  task automatic load_job(int number, bit arm = 1'b1);
    for (int i = 0; i < 128; i++) regs_file[i] = '1;
    for (int i = 0; i < 64; i++) result_file[i] = '0;
    for (int i = 0; i < 65536; i++) reads_file[i] = '0;
    for (int i = 0; i < 3 * TILE_LIMIT + 3; i++) tiles_file[i] = '0;
    for (int i = 0; i <= TILE_LIMIT; i++) starts_file[i] = '0;
    for (int i = 0; i < 99; i++) faults_file[i] = '0;
    $readmemh(case_file($sformatf("regs%0d.hex", number)), regs_file);
    $readmemh(case_file($sformatf("result%0d.hex", number)), result_file);
    $readmemh(case_file($sformatf("reads%0d.hex", number)), reads_file);
    $readmemh(case_file($sformatf("tiles%0d.hex", number)), tiles_file);
    $readmemh(case_file($sformatf("starts%0d.hex", number)), starts_file);
    $readmemh(case_file($sformatf("faults%0d.hex", number)), faults_file);

    config_value.delete();
    for (int i = 0; i < 64 && regs_file[2 * i] != 32'hFFFF_FFFF; i++) begin
      config_value[regs_file[2 * i][11:0]] = regs_file[2 * i + 1];
    end
    job_desc_base = {config_value[DESC_BASE_HI][7:0], config_value[DESC_BASE_LO]};
    job_desc_count = int'(config_value[DESC_COUNT][15:0]);
    job_status = result_file[0][31:0];
    job_done_count = int'(result_file[1]);
    job_skipped = int'(result_file[2]);
    job_candidates = int'(result_file[3]);
    for (int i = 0; i < job_candidates && i < 16; i++) job_candidate[i] = result_file[4 + i][39:0];

    job_tiles = 0;
    for (int t = 0; t < TILE_LIMIT && tiles_file[3 * t + 2] != 0; t++) begin
      tile_first[t] = tiles_file[3 * t][39:0];
      tile_rows[t] = int'(tiles_file[3 * t + 1]);
      tile_height[t] = int'(tiles_file[3 * t + 2]);
      tile_read[t] = starts_file[t][39:0];
      job_tiles++;
    end

    if (arm) arm_job(number);
  endtask

  function automatic logic [39:0] result_burst(int t, int r, int k);
    return tile_first[t] + 40'(r) * 40'(config_value[EYE_STRIDE]) + 40'(16 * RESULT_BEATS * k);
  endfunction

  // Expected traffic, faults and memory contents of the job in the block.
  task automatic arm_job(int number);
    u_memory.clear_expectations();
    for (int i = 0; i < 65536 && reads_file[i] != 0; i++) begin
      u_memory.expect_read(reads_file[i][47:8], int'(reads_file[i][7:0]));
    end
    for (int n = 0; n < job_desc_count; n++) begin
      u_memory.descriptor_expect[job_desc_base + 40'(32 * n)] += 1;
      u_memory.descriptor_expect[job_desc_base + 40'(32 * n + 16)] += 1;
    end
    for (int t = 0; t < job_tiles; t++) begin
      for (int r = 0; r < tile_rows[t]; r++) begin
        for (int k = 0; k < RESULT_BURSTS; k++) begin
          u_memory.write_expect[result_burst(t, r, k)] += 1;
        end
      end
    end
    for (int n = 0; n < 8; n++) begin
      logic [11:0] strides [8] = '{LUMA_STRIDE, LUMA_STRIDE, COLOUR_STRIDE, COLOUR_STRIDE, EYE_STRIDE, EYE_STRIDE,
                                   MASK_STRIDE, MASK_STRIDE};
      u_memory.stream_start[n] = {config_value[PLANE_BASE_LO + 12'(8 * n + 4)][7:0], config_value[PLANE_BASE_LO + 12'(8 * n)]};
      u_memory.stream_end[n] = u_memory.stream_start[n] + 40'(config_value[strides[n]]) * 40'(config_value[IMAGE_SIZE][26:16]);
    end
    u_memory.stream_credits = '{LUMA_BEATS, COLOUR_BEATS, MASK_BEATS};
    u_memory.colour_burst_beats = COLOUR_BURST_BEATS;
    u_memory.clear_faults();
    for (int f = 0; f < 32 && faults_file[3 * f + 2] != 0; f++) begin
      u_memory.add_fault(faults_file[3 * f][39:0], faults_file[3 * f + 1][39:0], faults_file[3 * f + 2][31:0]);
    end
    u_memory.load_expected(case_file($sformatf("expect%0d.hex", number)));
  endtask

  task automatic program_job();
    foreach (config_value[offset]) ahb_add(1'b1, offset, config_value[offset]);
    ahb_execute();
  endtask

  // the START and the STATUS read right after it
  task automatic start_job(output logic [31:0] status);
    u_axi_check.quiet = 1'b0;
    u_memory.clear_events();
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute();
    status = ahb_read_data[0];
  endtask

  task automatic start_and_expect_accept();
    logic [31:0] status;
    start_job(status);
    if ((status & (BUSY | START_PENDING)) == 0 || (status & REFUSED) != 0) begin
      error($sformatf("STATUS right after START is %h: neither BUSY nor START_PENDING, or REFUSED", status));
    end
  endtask

  // STATUS as polled during the job, with the clk cycle of each read
  longint unsigned poll_cycle [$];
  logic [31:0] poll_raw [$];

  // Polls STATUS until DONE. The interrupt is checked when it is enabled for DONE.
  task automatic wait_done(longint unsigned limit, output logic [31:0] status);
    longint unsigned deadline;
    logic [31:0] enabled;
    deadline = u_memory.cycle + limit;
    status = '0;
    poll_cycle.delete();
    poll_raw.delete();
    while ((status & DONE) == 0) begin
      if (u_memory.cycle > deadline) begin
        finish_fail($sformatf("job %s did not complete within %0d cycles: STATUS %h, %0d read bursts, %0d R beats, %0d result bursts, %0d B",
                              case_name, limit, status, u_memory.ar_bursts, u_memory.r_beats, u_memory.aw_bursts, u_memory.b_responses));
      end
      hclocks(24);
      reg_read(STATUS, status);
      poll_cycle.push_back(u_memory.cycle);
      poll_raw.push_back(status_raw);
      if ((status & (DONE | BUSY | START_PENDING)) == 0) error($sformatf("STATUS %h: the job shows neither BUSY, START_PENDING nor DONE", status));
    end
    if (u_memory.outstanding_reads != 0) begin
      error($sformatf("job %s: DONE reads 1 with %0d read bursts outstanding", case_name, u_memory.outstanding_reads));
    end
    reg_read(IRQ_ENABLE, enabled);
    hclocks(2);
    if ((enabled & DONE) != 0 && irq !== 1'b1) error("DONE is set and enabled, but irq is low");
  endtask

  // STATUS, results, traffic and memory after a job; clears the events.
  task automatic check_job(logic [31:0] extra_status = '0, bit reported = 1'b1);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] address;
    bit matched;
    string left;

    wait_clocks_off($sformatf("job %s after DONE", case_name));
    reg_read(STATUS, status);
    if (status !== ((reported ? job_status : '0) | extra_status)) begin
      error($sformatf("job %s: STATUS %h, expected %h", case_name, status, (reported ? job_status : '0) | extra_status));
    end
    expect_register(TILES_DONE, 32'(job_done_count), "TILES_DONE");
    expect_register(TILES_SKIPPED, 32'(job_skipped), "TILES_SKIPPED");
    reg_read(ERROR_ADDR_LO, low);
    reg_read(ERROR_ADDR_HI, high);
    address = {high[7:0], low};
    if (high[31:8] != 0) error($sformatf("ERROR_ADDR_HI %h has bits above 7", high));
    if (job_candidates == 0) begin
      if (address != 0) error($sformatf("ERROR_ADDR %h after a job without error", address));
    end else begin
      matched = 1'b0;
      for (int i = 0; i < job_candidates; i++) matched |= (address == job_candidate[i]);
      if (!matched) error($sformatf("ERROR_ADDR %h is not the address of a failing transfer (first of %0d: %h)",
                                    address, job_candidates, job_candidate[0]));
    end

    // the job has no traffic left
    if (u_memory.outstanding_reads != 0 || u_memory.outstanding_writes != 0) begin
      error($sformatf("job complete with %0d reads and %0d writes outstanding",
                      u_memory.outstanding_reads, u_memory.outstanding_writes));
    end
    if (u_memory.unexpected_left(left) != 0) error($sformatf("transfers of the job never seen:%s", left));
    u_axi_check.quiet = 1'b1;
    check_tile_engines();

    // events clear, and irq falls with them
    reg_write(STATUS, EVENTS);
    reg_read(STATUS, value);
    if ((value & EVENTS) != 0) error($sformatf("STATUS %h after clearing every event", value));
    hclocks(2);
    if (irq !== 1'b0) error("irq stays high after every event is cleared");
    compare_memory();
    reg_read(STATUS, value);
    if ((status_raw & CLOCK_ON) != 0) error($sformatf("job %s: CLOCK_ON reads %h again after it read 0", case_name, status_raw[21:16]));
  endtask

  // Every row of a tile is written by one engine. A job starts with every engine idle, so each of
  // its first six tiles goes to an engine of its own, unless an earlier tile is already done.
  // A tile that reads before an earlier tile of the same engine has written its first result
  // row was given to a busy engine.
  function automatic void check_tile_engines();
    for (int t = 0; t < job_tiles; t++) begin
      for (int r = 1; r < tile_rows[t]; r++) begin
        logic [39:0] first;
        logic [39:0] row;
        first = tile_first[t];
        row = first + 40'(r) * 40'(config_value[EYE_STRIDE]);
        if (u_memory.aw_id.exists(first) && u_memory.aw_id.exists(row) && u_memory.aw_id[first] != u_memory.aw_id[row]) begin
          error($sformatf("tile at %h: row %0d written with AWID %0d, row 0 with %0d", first, r,
                          u_memory.aw_id[row], u_memory.aw_id[first]));
        end
      end
    end
    for (int t = 1; t < job_tiles && t < 6; t++) begin
      logic [3:0] engine;
      logic [43:0] key;
      if (tile_rows[t] == 0 || !u_memory.aw_id.exists(tile_first[t])) continue;
      engine = u_memory.aw_id[tile_first[t]];
      key = {engine, tile_read[t]};
      if (!u_memory.ar_first_cycle.exists(key)) continue;
      for (int u = 0; u < t; u++) begin
        if (tile_rows[u] == 0 || !u_memory.aw_id.exists(tile_first[u])) continue;
        if (u_memory.aw_id[tile_first[u]] == engine && u_memory.ar_first_cycle[key] < u_memory.aw_cycle[tile_first[u]]) begin
          error($sformatf("tiles %0d and %0d of the job both went to engine %0d while other engines were idle", u, t, engine));
        end
      end
    end
  endfunction

  // where an address lies, for messages
  function automatic string place_of(logic [39:0] address);
    string names [8] = '{"left luma", "right luma", "left colour", "right colour", "left eye", "right eye",
                         "left mask", "right mask"};
    logic [11:0] strides [8] = '{LUMA_STRIDE, LUMA_STRIDE, COLOUR_STRIDE, COLOUR_STRIDE, EYE_STRIDE, EYE_STRIDE,
                                 MASK_STRIDE, MASK_STRIDE};
    int bytes [8] = '{1, 1, 3, 3, 4, 4, 1, 1};
    logic [39:0] base;
    logic [39:0] stride;
    longint offset;
    int height;
    height = int'(config_value[IMAGE_SIZE][26:16]);
    for (int n = 0; n < 8; n++) begin
      base = {config_value[PLANE_BASE_LO + 12'(8 * n + 4)][7:0], config_value[PLANE_BASE_LO + 12'(8 * n)]};
      stride = 40'(config_value[strides[n]]);
      if (stride != 0 && address >= base && address < base + stride * 40'(height)) begin
        offset = longint'(address - base);
        return $sformatf("%s row %0d column %0d", names[n], offset / longint'(stride),
                         (offset % longint'(stride)) / bytes[n]);
      end
    end
    return "outside every plane";
  endfunction

  task automatic compare_memory();
    int mismatches;
    logic [39:0] address;
    mismatches = 0;
    for (int unsigned w = 0; w < u_memory.window_words; w++) begin
      if (u_memory.words[w] !== u_memory.expected[w]) begin
        mismatches++;
        if (mismatches <= 8) begin
          address = u_memory.window_base + 40'(16 * longint'(w));
          error($sformatf("memory at %h (%s): %h, expected %h", address, place_of(address), u_memory.words[w],
                          u_memory.expected[w]));
        end
      end
    end
    if (mismatches != 0) error($sformatf("case %s: %0d memory words differ", case_name, mismatches));
  endtask

  // one whole job: program, start, wait, check
  task automatic run_job(int number, longint unsigned limit = 400000);
    logic [31:0] status;
    load_job(number);
    program_job();
    start_and_expect_accept();
    wait_done(limit, status);
    check_job();
  endtask

  // throughput, from what the pins show

  // cycle at which a tile's last result burst has its B response
  function automatic longint tile_done_cycle(int t);
    longint done_cycle;
    logic [39:0] row;
    done_cycle = -1;
    for (int r = 0; r < tile_rows[t]; r++) begin
      for (int k = 0; k < RESULT_BURSTS; k++) begin
        row = result_burst(t, r, k);
        if (u_memory.b_cycle.exists(row) && longint'(u_memory.b_cycle[row]) > done_cycle) done_cycle = longint'(u_memory.b_cycle[row]);
      end
    end
    return done_cycle;
  endfunction

  // The window closes at the last R beat of the last descriptor, which the block reads when an
  // engine frees a queue slot, that is when one of its tiles completes. It opens at the first
  // descriptor beat after the first tile has completed, when every engine holds a tile.
  //
  // Counting every tile that completes in the window with its whole 64 x H pixels overstates the
  // rate, because tiles of the first wave that complete just after the window opens were mostly
  // worked before it. So we rate each engine on its own completions inside the window: the pixels
  // of the tiles completed after its first one, up to its last one, over the cycles between those
  // two completions. An engine works on one tile at a time, so that span holds exactly the work of
  // the tiles counted, and the sum over the six engines cannot exceed their rate by more than the
  // spread of write latencies at the two ends.
  task automatic report_throughput(string prefix);
    longint start;
    longint stop;
    longint first_done;
    longint done_cycle;
    longint pixels;
    longint pair_sum;
    int pair_count;
    int tiles_in_window;
    int engine;
    longint engine_first [6];
    longint engine_last [6];
    longint engine_pixels [6];
    int engine_tiles [6];
    real engine_rate;
    real rate;
    logic [39:0] stride;
    realtime start_time;
    realtime stop_time;
    stride = 40'(config_value[EYE_STRIDE]);

    // every engine has read, and one tile has completed
    start = 0;
    for (int id = 0; id < 6; id++) begin
      if (u_memory.first_ar_cycle[id] < 0) begin
        error($sformatf("engine %0d never read", id));
        return;
      end
      if (u_memory.first_ar_cycle[id] > start) start = u_memory.first_ar_cycle[id];
    end
    first_done = -1;
    for (int t = 0; t < job_tiles; t++) begin
      done_cycle = tile_done_cycle(t);
      if (done_cycle >= 0 && (first_done < 0 || done_cycle < first_done)) first_done = done_cycle;
    end
    if (first_done > start) start = first_done;

    // window ends: descriptor beats
    stop = -1;
    stop_time = 0;
    start_time = 0;
    begin
      longint open_cycle;
      open_cycle = -1;
      foreach (u_memory.descriptor_beat_cycle[beat]) begin
        longint cycle;
        cycle = longint'(u_memory.descriptor_beat_cycle[beat]);
        if (cycle > start && (open_cycle < 0 || cycle < open_cycle)) begin
          open_cycle = cycle;
          start_time = u_memory.descriptor_beat_time[beat];
        end
        if (beat >= job_desc_base + 40'(32 * job_desc_count - 32) && cycle > stop) begin
          stop = cycle;
          stop_time = u_memory.descriptor_beat_time[beat];
        end
      end
      start = open_cycle;
    end
    if (start < 0 || stop <= start) begin
      error("the descriptor list ran out before a tile completed; the workload is too short to measure");
      return;
    end

    // tiles completed in the window
    pixels = 0;
    pair_sum = 0;
    pair_count = 0;
    tiles_in_window = 0;
    for (int id = 0; id < 6; id++) begin
      engine_first[id] = -1;
      engine_last[id] = -1;
      engine_pixels[id] = 0;
      engine_tiles[id] = 0;
    end
    for (int t = 0; t < job_tiles; t++) begin
      done_cycle = tile_done_cycle(t);
      if ($test$plusargs("timeline")) begin
        $display("tile %0d: AWID %0d, row 0 AW at %0d, last B at %0d", t, u_memory.aw_id[tile_first[t]],
                 u_memory.aw_cycle[tile_first[t]], done_cycle);
      end
      if (done_cycle >= start && done_cycle <= stop) begin
        pixels += 64 * tile_height[t];
        tiles_in_window++;
        engine = int'(u_memory.aw_id[tile_first[t]]);
        if (engine_first[engine] < 0 || done_cycle < engine_first[engine]) engine_first[engine] = done_cycle;
        if (done_cycle > engine_last[engine]) engine_last[engine] = done_cycle;
        if (tile_rows[t] >= 8) begin
          pair_sum += longint'(u_memory.aw_cycle[tile_first[t] + 40'(tile_rows[t] - 2) * stride])
                    - longint'(u_memory.aw_cycle[tile_first[t] + 40'(2) * stride]);
          pair_count += tile_rows[t] / 2 - 2;
        end
      end
    end
    $display("%s: window of %0d cycles from cycle %0d, %0d tiles completed in it, %0d pixels (%0.1f a kcycle if all counted)",
             test_name, stop - start, start, tiles_in_window, pixels, real'(pixels) * 1000.0 / real'(stop - start));

    // every engine holds a tile throughout the window, so every root gate reads open
    foreach (poll_cycle[i]) begin
      if (longint'(poll_cycle[i]) > start + 100 && longint'(poll_cycle[i]) + 100 < stop && (poll_raw[i] & CLOCK_ON) != CLOCK_ON) begin
        error($sformatf("CLOCK_ON reads %h at cycle %0d, while every engine holds a tile", poll_raw[i][21:16], poll_cycle[i]));
      end
    end

    // each engine between its first and last completion
    for (int t = 0; t < job_tiles; t++) begin
      done_cycle = tile_done_cycle(t);
      if (done_cycle < start || done_cycle > stop) continue;
      engine = int'(u_memory.aw_id[tile_first[t]]);
      if (done_cycle > engine_first[engine]) begin
        engine_pixels[engine] += 64 * tile_height[t];
        engine_tiles[engine]++;
      end
    end
    rate = 0.0;
    for (int id = 0; id < 6; id++) begin
      if (engine_tiles[id] == 0) begin
        error($sformatf("engine %0d completes fewer than two tiles in the window", id));
        return;
      end
      engine_rate = real'(engine_pixels[id]) * 1000.0 / real'(engine_last[id] - engine_first[id]);
      $display("%s: engine %0d: %0d tiles of %0d pixels in %0d cycles, %0.1f pixels a kcycle", test_name, id,
               engine_tiles[id], engine_pixels[id], engine_last[id] - engine_first[id], engine_rate);
      rate += engine_rate;
    end
    $display("FIGURE %spixels_per_kcycle %0.1f", prefix, rate);
    if (pair_count != 0) $display("FIGURE %spair_cycles %0.1f", prefix, real'(pair_sum) / real'(pair_count));
    if (prefix == "" && (pair_count == 0 || real'(pair_sum) / real'(pair_count) > PAIR_CYCLES_LIMIT)) begin
      error($sformatf("a row pair of the sustained workload takes more than %0.0f cycles", PAIR_CYCLES_LIMIT));
    end
    $display("%s: read beats in flight to one engine at most: luma %0d, colour %0d, mask %0d", test_name,
             u_memory.in_flight_peak[0], u_memory.in_flight_peak[1], u_memory.in_flight_peak[2]);
    $display("FIGURE %sr_beats_per_kcycle %0.1f", prefix, real'(u_memory.r_beats) * 1000.0 / real'(u_memory.cycle - job_start_cycle));
    if (prefix == "") begin
      $display("FIGURE load_start_ns %0.1f", start_time);
      $display("FIGURE load_end_ns %0.1f", stop_time);
    end
  endtask

  // memory behaviour presets

  task automatic memory_normal();
    u_memory.read_latency_min = 20;
    u_memory.read_latency_max = 100;
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 100;
    u_memory.ar_stall_pct = 10;
    u_memory.aw_stall_pct = 10;
    u_memory.w_stall_pct = 10;
    u_memory.r_gap_pct = 5;
    u_memory.b_gap_pct = 10;
    u_memory.interleave = 1'b0;
    u_memory.pause_permille = 0;
  endtask

  task automatic memory_harsh();
    u_memory.read_latency_min = 20;
    u_memory.read_latency_max = 100;
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 100;
    u_memory.ar_stall_pct = 40;
    u_memory.aw_stall_pct = 40;
    u_memory.w_stall_pct = 40;
    u_memory.r_gap_pct = 30;
    u_memory.b_gap_pct = 40;
    u_memory.interleave = 1'b1;
    u_memory.pause_permille = 2;
    u_memory.pause_cycles = 80;
  endtask

  task automatic memory_fast();
    u_memory.read_latency_min = 20;
    u_memory.read_latency_max = 20;
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 20;
    u_memory.ar_stall_pct = 0;
    u_memory.aw_stall_pct = 0;
    u_memory.w_stall_pct = 0;
    u_memory.r_gap_pct = 0;
    u_memory.b_gap_pct = 0;
    u_memory.interleave = 1'b0;
    u_memory.pause_permille = 0;
  endtask

  // runs

  task automatic wait_cycles_until_writes(longint unsigned beats);
    longint unsigned deadline;
    deadline = u_memory.cycle + 200000;
    while (u_memory.w_beats < beats) begin
      if (u_memory.cycle > deadline) finish_fail($sformatf("no %0d result beats within 200000 cycles", beats));
      @(posedge clk);
    end
  endtask

  // Polls STATUS until the core is out of reset and idle; returns the last value.
  task automatic wait_settled(output logic [31:0] status);
    longint unsigned deadline;
    deadline = u_memory.cycle + 400000;
    reg_read(STATUS, status);
    while ((status & (CORE_RESET | BUSY | START_PENDING)) != 0) begin
      if (u_memory.cycle > deadline) finish_fail($sformatf("STATUS stays %h", status));
      hclocks(8);
      reg_read(STATUS, status);
    end
  endtask

  // CORE_RESET must read 1 within 4 hclk cycles of rst_n falling.
  task automatic wait_core_reset_seen(output logic [31:0] status);
    hclocks(4);
    reg_read(STATUS, status);
    if ((status & CORE_RESET) == 0) error($sformatf("STATUS %h: CORE_RESET not set 4 hclk cycles after rst_n fell", status));
  endtask

  task automatic expect_results_cleared(string what);
    expect_register(TILES_DONE, 0, {what, ": TILES_DONE"});
    expect_register(TILES_SKIPPED, 0, {what, ": TILES_SKIPPED"});
    expect_register(ERROR_ADDR_LO, 0, {what, ": ERROR_ADDR_LO"});
    expect_register(ERROR_ADDR_HI, 0, {what, ": ERROR_ADDR_HI"});
  endtask

  task automatic clear_events();
    logic [31:0] status;
    reg_write(STATUS, EVENTS);
    reg_read(STATUS, status);
    if ((status & EVENTS) != 0) error($sformatf("STATUS %h after clearing every event", status));
  endtask

  // jobs that an AHB reset met

  realtime poll_time [$];
  logic [31:0] poll_status [$];

  function automatic longint unsigned traffic_count();
    return u_memory.ar_bursts + u_memory.aw_bursts + u_memory.w_beats;
  endfunction

  // keeps the STATUS value just read and the hclk edge that sampled it
  task automatic keep_status(logic [31:0] status);
    poll_time.push_back($realtime - DRIVE_SKEW);
    poll_status.push_back(status);
  endtask

  task automatic poll_until_idle(output logic [31:0] status);
    longint unsigned deadline;
    deadline = u_memory.cycle + 400000;
    do begin
      if (u_memory.cycle > deadline) finish_fail($sformatf("STATUS stays %h", status));
      hclocks(4);
      reg_read(STATUS, status);
      keep_status(status);
    end while ((status & (CORE_RESET | BUSY | START_PENDING)) != 0);
  endtask

  // The hclk side takes the done level that its status synchronizer shows as its reference until
  // it has warmed up, five hclk cycles after hresetn rises. That view lags the core by three hclk
  // cycles, and the core registers a job's end a few clk cycles after its last R or B handshake,
  // so at the pins the boundary falls close to the rise of hresetn. We accept either outcome from
  // three hclk cycles before that rise to four after it.
  // 0: not reported, 1: reported, 2: either
  function automatic int report_rule(realtime ended);
    real lead;
    lead = (ended - ahb_release_time) / hclk_period;
    if ($test$plusargs("trace_resets")) $display("job end %0.2f hclk cycles after hresetn rose", lead);
    if (lead < REPORT_EARLY) return 0;
    if (lead > REPORT_LATE) return 1;
    return 2;
  endfunction

  // Judges a job that an AHB reset met, once the block is idle again. If the core had taken its
  // START, the job runs to its end with BUSY read as 1 until then, and is reported by the rule
  // above. If not, the START was abandoned and nothing of the job is seen.
  task automatic check_met_job(string what, bit taken, logic [31:0] extra_status, longint unsigned traffic_before);
    logic [31:0] status;
    logic [31:0] enabled;
    logic [31:0] quiet_status;
    logic [31:0] reported_status;
    int rule;

    // DONE follows the falling BUSY through the status synchronizer
    hclocks(8);
    reg_read(STATUS, status);
    reg_read(IRQ_ENABLE, enabled);
    hclocks(2);
    if (irq !== ((status & enabled & EVENTS) != 0)) error($sformatf("%s: irq %0d with STATUS %h and IRQ_ENABLE %h", what, irq, status, enabled));
    quiet_status = extra_status;
    reported_status = job_status | extra_status;

    if (!taken) begin
      if (traffic_count() != traffic_before) error($sformatf("%s: the START was abandoned, but the job has traffic", what));
      if (status !== quiet_status) error($sformatf("%s: the START was abandoned, but STATUS %h, expected %h", what, status, quiet_status));
      u_memory.clear_expectations();
      u_memory.expect_saved();
      check_job(extra_status, 1'b0);
      return;
    end

    foreach (poll_time[i]) begin
      if (poll_time[i] < u_memory.last_handshake_time && (poll_status[i] & BUSY) == 0) begin
        error($sformatf("%s: STATUS %h at %0.1f ns, before the job's last transfer at %0.1f ns", what, poll_status[i],
                        poll_time[i], u_memory.last_handshake_time));
      end
    end
    rule = report_rule(u_memory.last_handshake_time);
    if ($test$plusargs("trace_resets")) $display("%s: STATUS %h, rule %0d", what, status, rule);
    if (rule == 0 && status !== quiet_status) begin
      error($sformatf("%s: the job ended before the hclk side was ready, STATUS %h, expected %h", what, status, quiet_status));
    end else if (rule == 1 && status !== reported_status) begin
      error($sformatf("%s: the job ended after the hclk side was ready, STATUS %h, expected %h", what, status, reported_status));
    end else if (rule == 2 && status !== quiet_status && status !== reported_status) begin
      error($sformatf("%s: STATUS %h, expected %h or %h", what, status, quiet_status, reported_status));
    end
    check_job(extra_status, (status & DONE) != 0);
  endtask

  // sustained workload of 32-row tiles on six engines, then an idle stretch
  task automatic test_workload();
    logic [31:0] status;
    realtime idle_start;
    power_on(1'b0);
    load_case("workload");
    load_job(0);
    program_job();
    reg_write(IRQ_ENABLE, DONE);
    job_start_cycle = u_memory.cycle;
    u_memory.r_beats = 0;
    start_and_expect_accept();
    wait_done(200000, status);
    report_throughput("");
    check_job();
    clocks(200);
    idle_start = $realtime;
    clocks(6000);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // 8-row tiles, whose rate is set by the read channel
  task automatic test_thin();
    logic [31:0] status;
    power_on(1'b0);
    load_case("thin");
    load_job(0);
    program_job();
    job_start_cycle = u_memory.cycle;
    u_memory.r_beats = 0;
    start_and_expect_accept();
    wait_done(200000, status);
    report_throughput("thin_");
    check_job();
  endtask

  // tiles at every border with d_bg 0 and 255, partly outside tiles and illegal descriptors,
  // then tiles whose colour rows, cut by the right edge, fill the colour memory, and last a
  // 32-row tile below a 13-column image with a quick memory, whose last row pair still runs after
  // its last result: CLOCK_ON falls latest after DONE there
  task automatic test_borders();
    power_on(1'b0);
    load_case("borders");
    ahb_noise = 1'b1;
    reg_write(IRQ_ENABLE, DONE | DESC_ERROR);
    run_job(0);
    run_job(1);
    run_job(2);
    u_memory.read_latency_min = 1;
    u_memory.read_latency_max = 20;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 4;
    run_job(3);
  endtask

  // error responses on a descriptor, a mask beat, a luma beat, a colour beat and a write
  task automatic test_errors();
    logic [31:0] status;
    power_on(1'b0);
    load_case("errors");
    ahb_noise = 1'b1;
    reg_write(IRQ_ENABLE, AXI_ERROR);
    for (int j = 0; j < job_count; j++) begin
      load_job(j);
      program_job();
      start_and_expect_accept();
      wait_done(100000, status);
      hclocks(2);
      if (irq !== ((job_status & AXI_ERROR) != 0)) error($sformatf("job %0d: irq %0d with STATUS %h", j, irq, status));
      check_job();
    end
  endtask

  // rst_n alone: in mid-traffic, at its minimum length, with a start around it
  // STATUS read back to back while rst_n falls with every engine busy: no read that shows
  // CORE_RESET may show a CLOCK_ON bit.
  task automatic reset_status_trials();
    logic [31:0] status;
    load_case("resets");
    for (int trial = 0; trial < 4; trial++) begin
      load_job(0);
      program_job();
      start_and_expect_accept();
      wait_cycles_until_writes(u_memory.w_beats + 40);
      fork
        begin
          for (int i = 0; i < 24; i++) ahb_add(1'b0, STATUS, '0);
          ahb_execute();
        end
        begin
          hclocks(3 + trial);
          #(real'(random32() % 1000) / 1000.0 * hclk_period);
          u_axi_check.quiet = 1'b1;
          pulse_core_reset(core_reset_ns());
        end
      join
      wait_settled(status);
      if ((status & JOB_LOST) == 0) error($sformatf("STATUS %h: JOB_LOST not set by a reset in mid-job", status));
      clear_events();
    end
  endtask

  // The block alone on its AHB-Lite layer, HREADY being its own HREADYOUT: a power-up from a random
  // state, then writes taken at the first edge after hresetn rises and cut by a second AHB reset
  // one to three cycles into their held data phase. No such write may complete after the reset.
  task automatic ahb_hready_resets();
    logic [31:0] value;
    hready_own = 1'b1;
    power_on(1'b1);
    expect_register(IRQ_ENABLE, '0, "IRQ_ENABLE after power-up");
    // The second reset cuts the first data phase after a rise, one to three cycles in. In the
    // second round the layer holds HREADY low from that reset's fall to three edges after its
    // rise, past the internal reset's release, so the block has to drop the cut phase itself.
    for (int round = 0; round < 6; round++) begin
      int gap;
      bit held;
      gap = round % 3 + 1;
      held = round >= 3;
      ahb_in_reset = 1'b1;
      clear_of_edges();
      hresetn = 1'b0;
      #(ahb_reset_ns());
      release_after_edge(1'b0, 1'b1);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr = IRQ_ENABLE;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      #(DRIVE_SKEW);
      ahb_idle_bus();
      ahb_hwdata = 32'h0000_005E;
      if (ahb_hreadyout !== 1'b0) error("the first data phase after hresetn is not held");
      repeat (gap - 1) @(posedge hclk);
      #(DRIVE_SKEW);
      ahb_in_reset = 1'b1;
      clear_of_edges();
      hresetn = 1'b0;
      hready_low = held;
      #(ahb_reset_ns());
      release_after_edge(1'b0, 1'b1);
      hclocks(3);
      #(DRIVE_SKEW);
      hready_low = 1'b0;
      hclocks(5);
      reg_read(IRQ_ENABLE, value);
      if (value !== 32'h0) begin
        error($sformatf("IRQ_ENABLE reads %h after a write that an AHB reset cut (HREADY %s)", value,
                        held ? "held low" : "from the block"));
      end
    end
    hready_own = 1'b0;
  endtask

  // A tile that reaches below the image, with every read answered 150 cycles late and every B one
  // cycle after its last W beat, then the next job. No read may be outstanding at DONE.
  task automatic tail_jobs();
    load_case("tail");
    memory_fast();
    u_memory.read_latency_min = 150;
    u_memory.read_latency_max = 150;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 1;
    run_job(0);
    run_job(1);
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    longint unsigned reads_before;
    power_on(1'b0);
    load_case("resets");
    reg_write(IRQ_ENABLE, JOB_LOST);

    // in mid-traffic: the job is lost and a start is refused while the core is in reset
    load_job(0);
    program_job();
    start_and_expect_accept();
    wait_cycles_until_writes(u_memory.w_beats + 40);
    #(real'(random32() % 1000) / 1000.0 * clk_period);
    core_in_reset = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    u_axi_check.quiet = 1'b1;
    wait_core_reset_seen(status);
    hclocks(4);
    reg_read(STATUS, status);
    if ((status & JOB_LOST) == 0) error($sformatf("STATUS %h: JOB_LOST not set by a reset in mid-job", status));
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute();
    u_axi_check.quiet = 1'b1;
    if ((ahb_read_data[0] & REFUSED) == 0) error($sformatf("STATUS %h: a start in core reset is not refused", ahb_read_data[0]));
    hclocks(2);
    if (irq !== 1'b1) error("irq is low with JOB_LOST set and enabled");
    #(200.0);

    // an access in the first hclk cycle after rst_n rises
    release_after_edge(1'b1, 1'b0);
    ahb_add(1'b0, STATUS, '0);
    ahb_add(1'b1, DESC_COUNT, 32'h5);
    ahb_add(1'b0, DESC_COUNT, '0);
    ahb_execute(1'b1);
    if ((ahb_read_data[0] & (JOB_LOST | REFUSED)) != (JOB_LOST | REFUSED) || (ahb_read_data[0] & (BUSY | DONE | START_PENDING)) != 0) begin
      error($sformatf("STATUS %h in the first cycle after rst_n: expected JOB_LOST and REFUSED only", ahb_read_data[0]));
    end
    if (ahb_read_data[1] !== 32'h5) error($sformatf("DESC_COUNT reads %h after a write in the first cycle after rst_n", ahb_read_data[1]));
    wait_settled(status);
    if (status !== (JOB_LOST | REFUSED)) error($sformatf("STATUS %h after the core reset, expected %h", status, JOB_LOST | REFUSED));
    expect_register(IMAGE_SIZE, config_value[IMAGE_SIZE], "IMAGE_SIZE after a core reset");
    expect_register(EYE_STRIDE, config_value[EYE_STRIDE], "EYE_STRIDE after a core reset");
    expect_results_cleared("after a core reset");
    clear_events();
    hclocks(2);
    if (irq !== 1'b0) error("irq stays high after JOB_LOST is cleared");

    // the same job again, whole
    arm_job(0);
    program_job();
    start_and_expect_accept();
    wait_done(200000, status);
    check_job();

    // a start in the first hclk cycle after rst_n rises: refused or run, never lost
    load_job(2);
    program_job();
    #(real'(random32() % 1000) / 1000.0 * clk_period);
    core_in_reset = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    #(core_reset_ns());
    release_after_edge(1'b1, 1'b0);
    reads_before = u_memory.ar_bursts;
    u_axi_check.quiet = 1'b0;
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute(1'b1);
    status = ahb_read_data[0];
    if ((status & REFUSED) != 0) begin
      $display("a start in the first cycle after rst_n was refused (STATUS %h)", status);
      clocks(400);
      if (u_memory.ar_bursts != reads_before) error("a refused start began a job");
      clear_events();
      start_and_expect_accept();
    end else begin
      $display("a start in the first cycle after rst_n was accepted (STATUS %h)", status);
      if ((status & (BUSY | START_PENDING)) == 0) error($sformatf("STATUS %h after an accepted start", status));
    end
    wait_done(100000, status);
    check_job();

    // rst_n falls and a start follows one hclk cycle later: refused or lost, and said so
    load_job(1);
    program_job();
    @(posedge hclk);
    #(DRIVE_SKEW);
    core_in_reset = 1'b1;
    clear_of_edges();
    rst_n = 1'b0;
    u_axi_check.quiet = 1'b0;
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_execute(1'b1);
    #(core_reset_ns() - 2 * hclk_period);
    clear_of_edges();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    wait_settled(status);
    if (((status & REFUSED) != 0) == ((status & JOB_LOST) != 0) || (status & DONE) != 0) begin
      error($sformatf("STATUS %h after a start one cycle into a core reset: expected REFUSED or JOB_LOST", status));
    end
    $display("a start one hclk cycle into rst_n gave STATUS %h", status);
    clear_events();
    u_axi_check.quiet = 1'b1;
    run_job(1);

    // rst_n at its minimum length in mid-tile
    load_job(2);
    program_job();
    start_and_expect_accept();
    clocks(300);
    #(real'(random32() % 1000) / 1000.0 * clk_period);
    u_axi_check.quiet = 1'b1;
    pulse_core_reset(core_reset_ns());
    wait_settled(status);
    if (status !== JOB_LOST) error($sformatf("STATUS %h after a minimum core reset in mid-tile, expected JOB_LOST", status));
    expect_results_cleared("after a minimum core reset");
    clear_events();
    arm_job(2);
    start_and_expect_accept();
    wait_done(100000, status);
    check_job();

    // STATUS read back to back through further core resets
    reset_status_trials();
  endtask

  // hresetn alone: in mid-traffic with the register port busy, then accesses right after it
  task automatic test_ahb_reset();
    logic [31:0] status;
    logic [31:0] value;
    bit polling;
    realtime fell;
    ahb_hready_resets();
    power_on(1'b0);
    load_case("resets");

    // in mid-traffic, while STATUS is being polled
    load_job(0);
    program_job();
    start_and_expect_accept();
    wait_cycles_until_writes(u_memory.w_beats + 40);
    polling = 1'b1;
    fork
      begin
        logic [31:0] ignored;
        while (polling && hresetn) reg_read(STATUS, ignored);
      end
    join_none
    clocks(between(3, 9));
    #(real'(random32() % 1000) / 1000.0 * hclk_period);
    ahb_in_reset = 1'b1;
    clear_of_edges();
    hresetn = 1'b0;
    polling = 1'b0;
    #(100.0);
    while (ahb_busy) hclocks(1);

    // a start in the first cycle after hresetn, while the core is busy, is refused
    release_after_edge(1'b0, 1'b1);
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b0, STATUS, '0);
    ahb_add(1'b0, DESC_COUNT, '0);
    ahb_execute(1'b1);
    status = ahb_read_data[0];
    if ((status & (REFUSED | BUSY)) != (REFUSED | BUSY) || (status & (DONE | START_PENDING)) != 0) begin
      error($sformatf("STATUS %h after a start in the first cycle after hresetn with the core busy", status));
    end
    if (ahb_read_data[1] !== 32'h0) error($sformatf("DESC_COUNT reads %h after hresetn", ahb_read_data[1]));
    poll_time.delete();
    poll_status.delete();
    keep_status(status);
    reg_write(IRQ_ENABLE, DONE | DESC_ERROR | AXI_ERROR | JOB_LOST);

    // the job runs to its end and is reported
    poll_until_idle(status);
    check_met_job("the job that hresetn met in mid-traffic", 1'b1, REFUSED, 0);
    u_axi_check.quiet = 1'b1;

    // a write and reads in the first cycle after hresetn, with the core idle
    #(real'(random32() % 1000) / 1000.0 * hclk_period);
    ahb_in_reset = 1'b1;
    clear_of_edges();
    hresetn = 1'b0;
    #(ahb_reset_ns());
    release_after_edge(1'b0, 1'b1);
    ahb_add(1'b1, DESC_BASE_LO, 32'h1234_5678);
    ahb_add(1'b0, DESC_BASE_LO, '0);
    ahb_add(1'b0, STATUS, '0);
    ahb_add(1'b0, IRQ_ENABLE, '0);
    ahb_execute(1'b1);
    if (ahb_read_data[0] !== 32'h1234_5660) error($sformatf("DESC_BASE_LO reads %h after a write in the first cycle after hresetn", ahb_read_data[0]));
    if (ahb_read_data[1] !== 32'h0) error($sformatf("STATUS reads %h in the first cycles after hresetn", ahb_read_data[1]));
    if (ahb_read_data[2] !== 32'h0) error($sformatf("IRQ_ENABLE reads %h after hresetn", ahb_read_data[2]));

    // a start as the first access after hresetn: DESC_COUNT is 0, so the job ends at once
    #(real'(random32() % 1000) / 1000.0 * hclk_period);
    ahb_in_reset = 1'b1;
    clear_of_edges();
    hresetn = 1'b0;
    #(ahb_reset_ns());
    release_after_edge(1'b0, 1'b1);
    u_axi_check.quiet = 1'b1;
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute(1'b1);
    if ((ahb_read_data[0] & REFUSED) != 0 || (ahb_read_data[0] & (BUSY | START_PENDING | DONE)) == 0) begin
      error($sformatf("STATUS %h after a start in the first cycle after hresetn with the core idle", ahb_read_data[0]));
    end
    wait_done(2000, status);
    if (status !== DONE) error($sformatf("STATUS %h after an empty job", status));
    expect_results_cleared("after an empty job");

    // irq and the registers take their reset values at the first hclk edge after hresetn falls
    reg_write(IRQ_ENABLE, DONE);
    hclocks(2);
    if (irq !== 1'b1) error("irq is low with DONE set and enabled");
    #(real'(random32() % 1000) / 1000.0 * hclk_period);
    ahb_in_reset = 1'b1;
    clear_of_edges();
    hresetn = 1'b0;
    fell = $realtime;
    @(posedge hclk);
    #(hclk_period / 4);
    if (irq !== 1'b0) error("irq is still high after the first hclk edge of an AHB reset");
    #(ahb_reset_ns() - ($realtime - fell));
    release_after_edge(1'b0, 1'b1);
    ahb_add(1'b0, IRQ_ENABLE, '0);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute(1'b1);
    if (ahb_read_data[0] !== 32'h0) error($sformatf("IRQ_ENABLE reads %h after hresetn", ahb_read_data[0]));
    if (ahb_read_data[1] !== 32'h0) error($sformatf("STATUS reads %h after hresetn", ahb_read_data[1]));
    clear_events();

    // and a whole job after it
    run_job(2);
  endtask

  // The outcome of one reset that meets a job of skipped descriptors.
  // kind 0: rst_n alone, 1: hresetn alone, 2: both
  bit registers_lost;

  // point 0: the reset falls step clk cycles after the data phase of the START (a negative step
  // cuts that data phase), 1: step clk cycles after the last descriptor beat, 2 (hresetn alone):
  // the last descriptor is held back and answered step - 6 hclk cycles after hresetn rises
  task automatic sweep_trial(int kind, int step, int point);
    logic [31:0] status;
    longint unsigned reads_before;
    longint unsigned traffic_before;
    real offset;
    bit ran;
    bit cut;
    realtime data_end;
    string what;
    string kinds [3] = '{"core", "AHB", "both"};
    real length;
    logic [39:0] last_descriptor;
    what = $sformatf("%s reset %0d cycles after %s", kinds[kind], step, point == 0 ? "the start" : "the last descriptor");
    if (point == 2) what = $sformatf("AHB reset with the last descriptor answered %0d hclk cycles after it", step - 6);
    last_descriptor = job_desc_base + 40'(32 * job_desc_count - 32);
    arm_job(0);
    if (registers_lost) program_job();
    registers_lost = 1'b0;
    reads_before = u_memory.ar_bursts;
    traffic_before = traffic_count();
    u_memory.save_contents();
    u_axi_check.quiet = 1'b0;
    u_memory.clear_events();
    if (point == 2) begin
      u_memory.held_address = last_descriptor;
      u_memory.hold_read = 1'b1;
    end
    ahb_add(1'b1, CTRL, 32'h1);
    if (step < 0) begin
      fork
        ahb_execute();
      join_none
      do @(posedge hclk); while (!(ahb_hsel && ahb_htrans[1]));
      data_end = $realtime + hclk_period;
    end else begin
      ahb_execute();
      data_end = 0;
    end
    length = (kind == 1) ? ahb_reset_ns() : core_reset_ns();
    if (point == 1) begin
      while (!u_memory.descriptor_beat_cycle.exists(last_descriptor)) @(posedge clk);
    end
    if (point == 2) begin
      // the held burst is due, and every other read of the job answered
      while (u_memory.descriptor_expect[last_descriptor] != 0) @(posedge clk);
      clocks(u_memory.read_latency_max + 10);
      offset = length + (step - 6 + real'(random32() % 1000) / 1000.0) * hclk_period;
      fork
        begin
          #(offset);
          u_memory.hold_read = 1'b0;
        end
      join_none
    end else begin
      offset = (step + real'(random32() % 1000) / 1000.0) * clk_period;
      if (step < 0) offset += hclk_period;
      #(offset);
    end

    clear_of_edges();
    if (kind != 1) rst_n = 1'b0;
    if (kind != 0) hresetn = 1'b0;
    cut = $realtime < data_end;
    #(length);
    clear_of_edges();
    rst_n = 1'b1;
    hresetn = 1'b1;
    if (ahb_busy) error($sformatf("%s: the START's transfer is still running after the reset", what));

    // an access in the first hclk cycle after the reset ends
    @(posedge hclk);
    #(DRIVE_SKEW);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute(1'b1);
    while (u_memory.hold_read) hclocks(1);
    poll_time.delete();
    poll_status.delete();
    keep_status(ahb_read_data[0]);
    if (kind == 1) begin
      poll_until_idle(status);
    end else begin
      wait_settled(status);
    end
    ran = u_memory.ar_bursts != reads_before;

    case (kind)
      0: begin
        if ((status & REFUSED) != 0 || ((status & DONE) != 0) == ((status & JOB_LOST) != 0)) begin
          error($sformatf("%s: STATUS %h, expected either DONE or JOB_LOST", what, status));
        end
        if ((status & DONE) == 0 && (status & (AXI_ERROR | DESC_ERROR)) != 0) error($sformatf("%s: STATUS %h", what, status));
        expect_results_cleared(what);
      end
      1: begin
        // The job before this one was the same job, so the results it left read the same
        // whether or not the core took this START.
        // A START whose data phase hresetn cut short was never written.
        registers_lost = 1'b1;
        if (cut && ran) error($sformatf("%s: hresetn fell in the START's data phase, but the job ran", what));
        check_met_job(what, ran, '0, traffic_before);
      end
      default: begin
        registers_lost = 1'b1;
        if ((status & EVENTS) != 0) error($sformatf("%s: STATUS %h after both resets", what, status));
        expect_results_cleared(what);
      end
    endcase
    if (total_errors() != 0) $display("%s: STATUS %h, job %s", what, status, ran ? "ran" : "did not run");
    reg_write(STATUS, EVENTS);
    u_axi_check.quiet = 1'b1;

    // the block takes the next job as usual
    arm_job(0);
    if (registers_lost) program_job();
    registers_lost = 1'b0;
    start_and_expect_accept();
    wait_done(20000, status);
    check_job();
  endtask

  task automatic test_reset_sweep();
    int start_steps;
    int done_steps;
    int release_steps;
    start_steps = 24;
    done_steps = 12;
    release_steps = 16;
    void'($value$plusargs("start_steps=%d", start_steps));
    void'($value$plusargs("done_steps=%d", done_steps));
    void'($value$plusargs("release_steps=%d", release_steps));
    power_on(1'b1);
    load_case("sweep");
    run_job(1);
    load_job(0);
    registers_lost = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = (kind == 0) ? 0 : -2; step < start_steps; step++) sweep_trial(kind, step, 0);
      for (int step = 0; step < done_steps; step++) sweep_trial(kind, step, 1);
    end
    for (int step = 0; step < release_steps; step++) sweep_trial(1, step, 2);
    load_job(1);
    program_job();
    start_and_expect_accept();
    begin
      logic [31:0] status;
      wait_done(100000, status);
    end
    check_job();
  endtask

  // register map, starts that meet a job, configuration written right after a start
  task automatic check_register(logic [11:0] address, logic [31:0] mask);
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h0000_0000};
    foreach (patterns[i]) begin
      reg_write(address, patterns[i]);
      expect_register(address, patterns[i] & mask, "read back");
    end
  endtask

  task automatic test_start_rules();
    logic [31:0] status;
    logic [31:0] value;
    logic [11:0] offsets [$];
    logic [31:0] second [logic [11:0]];
    power_on(1'b0);
    load_case("config");
    ahb_noise = 1'b1;

    // every register reads 0 after reset, read-only ones ignore writes, and every root gate is closed
    wait_clocks_off("after reset");
    for (int a = 0; a < 12'h100; a += 4) expect_register(12'(a), 32'h0, "after reset");
    expect_register(12'hFFC, 32'h0, "after reset");
    check_register(IRQ_ENABLE, 32'h0000_005E);
    check_register(DESC_BASE_LO, 32'hFFFF_FFE0);
    check_register(DESC_BASE_HI, 32'h0000_00FF);
    check_register(DESC_COUNT, 32'h0000_FFFF);
    check_register(IMAGE_SIZE, 32'h07FF_07FF);
    for (int n = 0; n < 8; n++) begin
      check_register(PLANE_BASE_LO + 12'(8 * n), (n == 4 || n == 5) ? 32'hFFFF_FF00 : 32'hFFFF_FFF0);
      check_register(PLANE_BASE_LO + 12'(8 * n + 4), 32'h0000_00FF);
    end
    check_register(LUMA_STRIDE, 32'h0000_FFF0);
    check_register(COLOUR_STRIDE, 32'h0000_FFF0);
    check_register(EYE_STRIDE, 32'h0000_FF00);
    check_register(MASK_STRIDE, 32'h0000_FFF0);
    offsets = '{ERROR_ADDR_LO, ERROR_ADDR_HI, TILES_DONE, TILES_SKIPPED, 12'h01C, 12'h080, 12'h0FC, 12'h400, 12'hFFC};
    foreach (offsets[i]) begin
      reg_write(offsets[i], 32'hFFFF_FFFF);
      expect_register(offsets[i], 32'h0, "after a write to a read-only or empty offset");
    end
    reg_write(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, "STATUS after writing ones with no event");

    // 8- and 16-bit writes are ignored
    reg_write(DESC_COUNT, 32'h0000_1234);
    ahb_add(1'b1, DESC_COUNT, 32'h0000_FFFF, 3'd0);
    ahb_add(1'b1, DESC_COUNT, 32'h0000_FFFF, 3'd1);
    ahb_add(1'b0, DESC_COUNT, '0, 3'd0);
    ahb_execute();
    if (ahb_read_data[0] !== 32'h0000_1234) error($sformatf("an 8-bit read of DESC_COUNT returns %h", ahb_read_data[0]));
    expect_register(DESC_COUNT, 32'h0000_1234, "DESC_COUNT after 8- and 16-bit writes");
    expect_register(DESC_COUNT | 12'h003, 32'h0000_1234, "DESC_COUNT read with address bits 1 and 0 set");

    // an empty job ends at once, with no traffic
    load_job(2);
    program_job();
    reg_write(IRQ_ENABLE, 32'h0);
    start_and_expect_accept();
    u_axi_check.quiet = 1'b1;
    wait_done(2000, status);
    hclocks(2);
    if (irq !== 1'b0) error("irq is high with every enable clear");
    reg_write(IRQ_ENABLE, DONE);
    hclocks(2);
    if (irq !== 1'b1) error("irq is low after DONE is enabled");
    reg_write(STATUS, ~DONE);
    expect_register(STATUS, DONE, "STATUS after writing ones to every other bit");
    check_job();

    // configuration of the next job written in the cycles right after a start
    load_job(1, 1'b0);
    second = config_value;
    load_job(0);
    program_job();
    u_axi_check.quiet = 1'b0;
    u_memory.clear_events();
    ahb_noise = 1'b0;
    ahb_add(1'b1, CTRL, 32'h1);
    foreach (second[offset]) ahb_add(1'b1, offset, second[offset]);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute();
    ahb_noise = 1'b1;
    if ((ahb_read_data[0] & REFUSED) != 0) error($sformatf("STATUS %h: the start was refused", ahb_read_data[0]));
    wait_done(100000, status);
    check_job();
    load_job(1);
    start_and_expect_accept();
    wait_done(100000, status);
    check_job();

    // a start while the core is busy is refused and changes nothing
    load_job(0);
    program_job();
    start_and_expect_accept();
    wait_cycles_until_writes(u_memory.w_beats + 8);
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute();
    if ((ahb_read_data[0] & (REFUSED | BUSY)) != (REFUSED | BUSY)) error($sformatf("STATUS %h after a start while busy", ahb_read_data[0]));
    wait_done(100000, status);
    check_job(REFUSED);

    // a second start right after the first one is refused
    arm_job(0);
    ahb_noise = 1'b0;
    u_axi_check.quiet = 1'b0;
    u_memory.clear_events();
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b1, CTRL, 32'h1);
    ahb_add(1'b0, STATUS, '0);
    ahb_execute();
    ahb_noise = 1'b1;
    if ((ahb_read_data[0] & REFUSED) == 0 || (ahb_read_data[0] & (BUSY | START_PENDING)) == 0) begin
      error($sformatf("STATUS %h after two starts back to back", ahb_read_data[0]));
    end
    wait_done(100000, status);
    check_job(REFUSED);
  endtask

  // Back-to-back R bursts to one engine with every pixel a hole, so that every colour byte is
  // compared, then skips while tiles complete.
  task automatic test_burst();
    int colour_pairs;
    int full_pairs;
    int met;
    logic [39:0] skipped;
    power_on(1'b0);
    load_case("burst");
    memory_fast();
    u_memory.pack_colour = 1'b1;
    u_memory.back_to_back.delete();
    u_memory.back_to_back_beats.delete();
    run_job(0);
    run_job(1);
    u_memory.pack_colour = 1'b0;
    colour_pairs = 0;
    full_pairs = 0;
    foreach (u_memory.back_to_back[i]) begin
      if (u_memory.stream_of(u_memory.back_to_back[i]) == 1) begin
        colour_pairs++;
        full_pairs += (u_memory.back_to_back_beats[i] == COLOUR_BURST_BEATS);
      end
    end
    $display("burst: %0d colour bursts right behind another burst of the same engine, %0d of them of %0d beats",
             colour_pairs, full_pairs, COLOUR_BURST_BEATS);
    if (colour_pairs == 0) error("no colour burst came right behind another burst of its engine");
    if (full_pairs == 0) error($sformatf("no colour burst of %0d beats came right behind another burst of its engine", COLOUR_BURST_BEATS));
    memory_normal();
    run_job(2);

    // A skipped descriptor and a tile completion in the same cycle. The descriptor's R and the
    // tile's last B are held, then released at each offset of the sweep.
    memory_fast();
    met = 0;
    for (int offset = -MEET_SPAN; offset <= MEET_SPAN; offset++) begin
      load_job(3);
      skipped = job_desc_base + 40'd32;
      u_memory.meet_read = skipped;
      u_memory.meet_write = result_burst(0, tile_rows[0] - 1, RESULT_BURSTS - 1);
      u_memory.meet_offset = offset;
      u_memory.meet_missed = 1'b0;
      u_memory.meet_first_ready = 0;
      u_memory.meet_armed = 1'b1;
      program_job();
      start_and_expect_accept();
      begin
        logic [31:0] status;
        wait_done(100000, status);
      end
      check_job();
      met += !u_memory.meet_missed;
    end
    u_memory.meet_armed = 1'b0;
    $display("burst: the skip and the tile's last B met at %0d of %0d offsets", met, 2 * MEET_SPAN + 1);
    if (met == 0) error("the skipped descriptor never met the tile's completion");
  endtask

  // the last colour beat of each tile comes back long after the rest
  task automatic test_late();
    power_on(1'b0);
    load_case("late");
    run_job(0);
    run_job(1);
    tail_jobs();
  endtask

  // heavy back-pressure, interleaved read data, mixed heights and penalties, then one tile an
  // engine with up-left levels from 128 up beside the path minimum
  task automatic test_stress();
    power_on(1'b0);
    load_case("stress");
    memory_harsh();
    ahb_noise = 1'b1;
    run_job(0);
    run_job(1);
  endtask

  initial begin
    int seed_value;
    errors = 0;
    ahb_noise = 1'b0;
    ahb_busy = 1'b0;
    ahb_aborted = 1'b0;
    core_in_reset = 1'b0;
    ahb_in_reset = 1'b0;
    bench_enable = 1'b0;
    job_start_cycle = 0;
    watchdog_cycles = 2000000;
    hready_own = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ahb_hwdata = '0;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_idle_bus();
    rst_n = 1'b0;
    hresetn = 1'b0;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 32'h9E37_79B9 ^ 32'(seed_value);
    u_memory.seed(32'h5EED_0000 ^ 32'(seed_value));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    memory_normal();

    case (test_name)
      "workload": test_workload();
      "thin": test_thin();
      "borders": test_borders();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "reset_sweep": test_reset_sweep();
      "start_rules": test_start_rules();
      "burst": test_burst();
      "late": test_late();
      "stress": test_stress();
      default: finish_fail($sformatf("unknown test %s", test_name));
    endcase

    clocks(20);
    $display("FIGURE clock_off_cycles %0d", clock_off_worst);
    $display("FIGURE cycles %0d", u_memory.cycle);
    if (total_errors() != 0) begin
      finish_fail("checks failed");
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
