// AXI4 subordinate memory with random latency, reordering across IDs and error ranges
`timescale 1ns/1ps
module sgm_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,

  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,

  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,

  input  logic [3:0]   m_axi_arid,
  input  logic [39:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,

  output logic [3:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);

  localparam int WORDS = 1 << 16;
  localparam int FAULTS = 32;
  localparam int W_QUEUE_BEATS = 48;

  // storage: the live memory and what it must hold after the running job
  logic [127:0] words [WORDS];
  logic [127:0] expected [WORDS];
  logic [127:0] saved [WORDS];
  logic [39:0] window_base;
  int unsigned window_words;

  // behaviour, set by the test
  int unsigned read_latency_min;
  int unsigned read_latency_max;
  int unsigned write_latency_min;
  int unsigned write_latency_max;
  int unsigned ar_stall_pct;
  int unsigned aw_stall_pct;
  int unsigned w_stall_pct;
  int unsigned r_gap_pct;
  int unsigned b_gap_pct;
  bit interleave;

  // now and then a ready channel (AR, AW, W) stops for a while, so that the slices fill up
  int unsigned pause_permille;
  int unsigned pause_cycles;
  int unsigned ar_pause;
  int unsigned aw_pause;
  int unsigned w_pause;
  bit check_writes;
  bit check_bursts;

  // With pack_colour set, the waiting burst of an engine ahead of each new colour burst is held
  // until the colour burst is due, and R takes the colour burst right after it. Single-beat luma
  // bursts issued at most every other cycle would otherwise always leave a gap before it.
  bit pack_colour;

  // a read burst held back while hold_read is set
  bit hold_read;
  logic [39:0] held_address;

  // A read burst and a write response, each held until both are due, then released so that the
  // response comes meet_offset cycles after the burst's first beat (before it when negative).
  // After meet_patience cycles with one side alone, it is released and meet_missed is set.
  bit meet_armed;
  int meet_offset;
  int meet_patience;
  bit meet_missed;
  logic [39:0] meet_read;
  logic [39:0] meet_write;
  longint unsigned meet_first_ready;

  // fault ranges: [start, end) and kind (response, write, data, delay)
  logic [39:0] fault_start [FAULTS];
  logic [39:0] fault_end [FAULTS];
  logic [31:0] fault_kind [FAULTS];
  int fault_count;

  // expected traffic of the running job: read beats, descriptor beats and result bursts
  int read_expect [logic [39:0]];
  int descriptor_expect [logic [39:0]];
  int write_expect [logic [39:0]];

  // Read beats in flight for each engine and stream (luma, colour, mask) may never pass the
  // stream's credits, because a burst is issued only against free landing space.
  logic [39:0] stream_start [8];
  logic [39:0] stream_end [8];
  int stream_credits [3];
  int colour_burst_beats;
  int in_flight [6][3];
  int in_flight_peak [3];

  // back-to-back R bursts of one engine: the address and length of the second burst of each pair
  logic [39:0] back_to_back [$];
  int back_to_back_beats [$];
  logic [3:0] r_last_id;
  bit r_last_ended;

  // counters for the test
  int errors;
  longint unsigned cycle;
  longint unsigned ar_bursts;
  longint unsigned r_beats;
  longint unsigned aw_bursts;
  longint unsigned w_beats;
  longint unsigned b_responses;
  longint unsigned error_responses;
  int outstanding_reads;
  int outstanding_writes;
  longint unsigned descriptor_beats;
  realtime last_handshake_time;

  // events for the throughput figures, cleared by clear_events()
  longint first_ar_cycle [16];
  realtime first_ar_time [16];
  longint unsigned ar_first_cycle [logic [43:0]];
  longint unsigned descriptor_beat_cycle [logic [39:0]];
  realtime descriptor_beat_time [logic [39:0]];
  longint unsigned aw_cycle [logic [39:0]];
  logic [3:0] aw_id [logic [39:0]];
  longint unsigned b_cycle [logic [39:0]];

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    int beats;
    int sent;
    longint unsigned due;
  } read_burst_t;

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    int beats;
    int received;
    logic [1:0] response;
  } write_burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0] strobe;
    logic last;
  } write_beat_t;

  typedef struct {
    logic [3:0] id;
    logic [39:0] address;
    logic [1:0] response;
    longint unsigned due;
  } response_t;

  read_burst_t reads [$];
  write_burst_t writes [$];
  write_beat_t beats [$];
  response_t responses [$];
  int current_read;
  logic [39:0] b_address;

  // random numbers of our own, so that a reseeded $urandom changes nothing
  logic [31:0] random_state;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int unsigned between(int unsigned low, int unsigned high);
    return (high <= low) ? low : low + random32() % (high - low + 1);
  endfunction

  function automatic void seed(logic [31:0] value);
    random_state = (value == 0) ? 32'h1234_5678 : value;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR: memory at cycle %0d: %s", cycle, text);
  endfunction

  // initial contents

  function automatic logic [7:0] pattern_byte(longint unsigned offset);
    logic [31:0] word;
    logic [31:0] mixed;
    word = 32'(offset >> 2);
    mixed = word * 32'h9E3779B1;
    mixed = mixed ^ (mixed >> 15);
    return mixed[8 * (offset % 4) +: 8];
  endfunction

  task automatic fill_pattern(int unsigned count);
    window_words = count;
    for (int unsigned w = 0; w < count; w++) begin
      for (int b = 0; b < 16; b++) begin
        words[w][8 * b +: 8] = pattern_byte(16 * longint'(w) + b);
      end
    end
  endtask

  task automatic load(string path);
    $readmemh(path, words);
    for (int unsigned w = 0; w < window_words; w++) begin
      expected[w] = words[w];
    end
  endtask

  task automatic load_expected(string path);
    $readmemh(path, expected);
  endtask

  task automatic save_contents();
    for (int unsigned w = 0; w < window_words; w++) saved[w] = words[w];
  endtask

  task automatic expect_saved();
    for (int unsigned w = 0; w < window_words; w++) expected[w] = saved[w];
  endtask

  function automatic bit inside_window(logic [39:0] address);
    return address >= window_base && (address - window_base) < 40'(16 * longint'(window_words));
  endfunction

  function automatic int word_of(logic [39:0] address);
    return int'((address - window_base) >> 4);
  endfunction

  // fault ranges

  function automatic void clear_faults();
    fault_count = 0;
  endfunction

  function automatic void add_fault(logic [39:0] first, logic [39:0] last, logic [31:0] kind);
    if (fault_count < FAULTS) begin
      fault_start[fault_count] = first;
      fault_end[fault_count] = last;
      fault_kind[fault_count] = kind;
      fault_count++;
    end
  endfunction

  function automatic logic [31:0] read_fault(logic [39:0] beat);
    for (int f = 0; f < fault_count; f++) begin
      if (!fault_kind[f][2] && fault_kind[f][1:0] != 2'b00 && beat < fault_end[f] && beat + 16 > fault_start[f]) begin
        return fault_kind[f];
      end
    end
    return 0;
  endfunction

  function automatic int unsigned read_delay(logic [39:0] address, int beats);
    for (int f = 0; f < fault_count; f++) begin
      if (fault_kind[f][31:16] != 0 && address < fault_end[f] && address + 40'(16 * beats) > fault_start[f]) begin
        return fault_kind[f][31:16];
      end
    end
    return 0;
  endfunction

  function automatic bit write_fault_byte(logic [39:0] address);
    for (int f = 0; f < fault_count; f++) begin
      if (fault_kind[f][2] && address >= fault_start[f] && address < fault_end[f]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [1:0] write_fault_burst(logic [39:0] address, int beats);
    for (int f = 0; f < fault_count; f++) begin
      if (fault_kind[f][2] && address < fault_end[f] && address + 40'(16 * beats) > fault_start[f]) begin
        return fault_kind[f][1:0];
      end
    end
    return 2'b00;
  endfunction

  // expected traffic

  function automatic void clear_expectations();
    read_expect.delete();
    descriptor_expect.delete();
    write_expect.delete();
  endfunction

  function automatic int unexpected_left(output string text);
    int left = 0;
    text = "";
    foreach (read_expect[key]) begin
      if (read_expect[key] != 0) begin
        left++;
        if (left <= 4) text = {text, $sformatf(" read beat %h", key)};
      end
    end
    foreach (descriptor_expect[key]) begin
      if (descriptor_expect[key] != 0) begin
        left++;
        if (left <= 4) text = {text, $sformatf(" descriptor beat %h", key)};
      end
    end
    foreach (write_expect[key]) begin
      if (write_expect[key] != 0) begin
        left++;
        if (left <= 4) text = {text, $sformatf(" write %h", key)};
      end
    end
    return left;
  endfunction

  function automatic void expect_read(logic [39:0] address, int beats);
    for (int b = 0; b < beats; b++) read_expect[address + 40'(16 * b)] += 1;
  endfunction

  // stream of a read beat: 0 luma, 1 colour, 2 mask, -1 none
  function automatic int stream_of(logic [39:0] address);
    int kinds [8] = '{0, 0, 1, 1, -1, -1, 2, 2};
    for (int n = 0; n < 8; n++) begin
      if (kinds[n] >= 0 && address >= stream_start[n] && address < stream_end[n]) return kinds[n];
    end
    return -1;
  endfunction

  function automatic void note_read(logic [3:0] id, logic [39:0] address, logic [7:0] length);
    if (!check_bursts) return;
    if (id == 4'd6) begin
      for (int b = 0; b <= int'(length); b++) begin
        logic [39:0] beat = address + 40'(16 * b);
        if (!descriptor_expect.exists(beat) || descriptor_expect[beat] == 0) begin
          error($sformatf("descriptor read of %h (burst %h, %0d beats) is not in the list or is read twice",
                          beat, address, length + 1));
        end else begin
          descriptor_expect[beat] -= 1;
        end
      end
    end else begin
      for (int b = 0; b <= int'(length); b++) begin
        logic [39:0] beat = address + 40'(16 * b);
        if (!read_expect.exists(beat) || read_expect[beat] == 0) begin
          error($sformatf("unexpected read beat %h: ID %0d, burst at %h of %0d beats", beat, id, address, length + 1));
        end else begin
          read_expect[beat] -= 1;
        end
      end
    end
  endfunction

  function automatic void issue_beats(logic [3:0] id, logic [39:0] address, int beats);
    int stream;
    if (id > 4'd5) return;
    if (stream_of(address) == 1 && beats > colour_burst_beats) begin
      error($sformatf("colour burst of %0d beats at %h", beats, address));
    end
    for (int b = 0; b < beats; b++) begin
      stream = stream_of(address + 40'(16 * b));
      if (stream < 0) continue;
      in_flight[id][stream]++;
      if (in_flight[id][stream] > in_flight_peak[stream]) in_flight_peak[stream] = in_flight[id][stream];
      if (in_flight[id][stream] > stream_credits[stream]) begin
        error($sformatf("engine %0d has %0d beats of stream %0d in flight after a burst at %h, credits %0d",
                        id, in_flight[id][stream], stream, address, stream_credits[stream]));
      end
    end
  endfunction

  function automatic void note_write(logic [3:0] id, logic [39:0] address);
    if (!check_bursts) return;
    if (!write_expect.exists(address) || write_expect[address] == 0) begin
      error($sformatf("unexpected result burst: ID %0d, address %h", id, address));
    end else begin
      write_expect[address] -= 1;
    end
  endfunction

  // one result beat into memory

  function automatic void store_beat(write_burst_t burst, write_beat_t beat);
    logic [39:0] address;
    int w;
    address = burst.address + 40'(16 * burst.received);
    if (beat.last != (burst.received == burst.beats - 1)) begin
      error($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", beat.last, burst.received,
                      burst.beats, burst.address));
    end
    if (!inside_window(address)) begin
      if (beat.strobe != 0) error($sformatf("write outside the memory at %h", address));
      return;
    end
    w = word_of(address);
    for (int b = 0; b < 16; b++) begin
      if (beat.strobe[b] && !write_fault_byte(address + 40'(b))) begin
        if (check_writes && beat.data[8 * b +: 8] != expected[w][8 * b +: 8]) begin
          error($sformatf("byte %h written as %h, expected %h (beat data %h, strobes %h)", address + 40'(b),
                          beat.data[8 * b +: 8], expected[w][8 * b +: 8], beat.data, beat.strobe));
        end
        words[w][8 * b +: 8] = beat.data[8 * b +: 8];
      end
    end
  endfunction

  // R: the next beat, from a burst whose turn it is

  function automatic int pick_read();
    int eligible [$];
    bit id_seen [16];
    for (int i = 0; i < 16; i++) id_seen[i] = 1'b0;
    for (int i = 0; i < reads.size(); i++) begin
      if (!id_seen[reads[i].id]) begin
        id_seen[reads[i].id] = 1'b1;
        if (reads[i].due <= cycle && !(hold_read && reads[i].address == held_address) &&
            !(meet_armed && reads[i].address == meet_read)) eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) return -1;
    if (pack_colour && r_last_ended) begin
      foreach (eligible[i]) if (reads[eligible[i]].id == r_last_id) return eligible[i];
    end
    return eligible[random32() % eligible.size()];
  endfunction

  function automatic int pick_response();
    int eligible [$];
    bit id_seen [16];
    for (int i = 0; i < 16; i++) id_seen[i] = 1'b0;
    for (int i = 0; i < responses.size(); i++) begin
      if (!id_seen[responses[i].id]) begin
        id_seen[responses[i].id] = 1'b1;
        if (responses[i].due <= cycle && !(meet_armed && responses[i].address == meet_write)) eligible.push_back(i);
      end
    end
    if (eligible.size() == 0) return -1;
    return eligible[random32() % eligible.size()];
  endfunction

  function automatic void present_read(int index);
    logic [39:0] address;
    logic [31:0] fault;
    logic [127:0] data;
    logic [1:0] response;
    address = reads[index].address + 40'(16 * reads[index].sent);
    data = '0;
    response = 2'b00;
    if (inside_window(address)) begin
      data = words[word_of(address)];
    end else begin
      response = 2'b11;
      error($sformatf("read outside the memory at %h", address));
    end
    fault = read_fault(address);
    if (fault[1:0] != 2'b00) begin
      response = fault[1:0];
      if (fault[3]) data = {16{fault[15:8]}};
    end
    m_axi_rvalid <= 1'b1;
    m_axi_rid <= reads[index].id;
    m_axi_rdata <= data;
    m_axi_rresp <= response;
    m_axi_rlast <= (reads[index].sent == reads[index].beats - 1);
    current_read = index;
  endfunction

  function automatic void meet_step();
    int read_index;
    int write_index;
    if (!meet_armed) return;
    read_index = -1;
    write_index = -1;
    foreach (reads[i]) if (reads[i].address == meet_read && reads[i].sent == 0 && reads[i].due <= cycle) read_index = i;
    foreach (responses[i]) if (responses[i].address == meet_write && responses[i].due <= cycle) write_index = i;
    if (read_index < 0 && write_index < 0) return;
    if (meet_first_ready == 0) meet_first_ready = cycle;
    if (read_index >= 0 && write_index >= 0) begin
      reads[read_index].due = cycle + 1 + longint'((meet_offset < 0) ? -meet_offset : 0);
      responses[write_index].due = cycle + 1 + longint'((meet_offset > 0) ? meet_offset : 0);
      meet_armed = 1'b0;
    end else if (cycle - meet_first_ready > longint'(meet_patience)) begin
      meet_missed = 1'b1;
      meet_armed = 1'b0;
    end
  endfunction

  function automatic void pause_step(inout int unsigned left);
    if (left != 0) begin
      left--;
    end else if (pause_permille != 0 && random32() % 1000 < pause_permille) begin
      left = pause_cycles;
    end
  endfunction

  function automatic void clear_events();
    for (int i = 0; i < 16; i++) begin
      first_ar_cycle[i] = -1;
      first_ar_time[i] = 0;
    end
    ar_first_cycle.delete();
    descriptor_beat_cycle.delete();
    descriptor_beat_time.delete();
    aw_cycle.delete();
    aw_id.delete();
    b_cycle.delete();
  endfunction

  function automatic void reset_state();
    reads.delete();
    writes.delete();
    beats.delete();
    responses.delete();
    current_read = -1;
    for (int e = 0; e < 6; e++) begin
      for (int k = 0; k < 3; k++) in_flight[e][k] = 0;
    end
    r_last_ended = 1'b0;
    outstanding_reads = 0;
    outstanding_writes = 0;
    m_axi_arready <= 1'b0;
    m_axi_awready <= 1'b0;
    m_axi_wready <= 1'b0;
    m_axi_rvalid <= 1'b0;
    m_axi_bvalid <= 1'b0;
    m_axi_rid <= '0;
    m_axi_rdata <= '0;
    m_axi_rresp <= '0;
    m_axi_rlast <= 1'b0;
    m_axi_bid <= '0;
    m_axi_bresp <= '0;
  endfunction

  initial begin
    errors = 0;
    cycle = 0;
    window_base = '0;
    window_words = 0;
    read_latency_min = 20;
    read_latency_max = 100;
    write_latency_min = 20;
    write_latency_max = 100;
    ar_stall_pct = 0;
    aw_stall_pct = 0;
    w_stall_pct = 0;
    r_gap_pct = 0;
    b_gap_pct = 0;
    interleave = 1'b0;
    pause_permille = 0;
    pause_cycles = 0;
    ar_pause = 0;
    aw_pause = 0;
    w_pause = 0;
    check_writes = 1'b1;
    check_bursts = 1'b1;
    pack_colour = 1'b0;
    hold_read = 1'b0;
    held_address = '0;
    meet_armed = 1'b0;
    meet_offset = 0;
    meet_patience = 20000;
    meet_missed = 1'b0;
    meet_read = '0;
    meet_write = '0;
    meet_first_ready = 0;
    fault_count = 0;
    ar_bursts = 0;
    r_beats = 0;
    aw_bursts = 0;
    w_beats = 0;
    b_responses = 0;
    error_responses = 0;
    descriptor_beats = 0;
    last_handshake_time = 0;
    clear_events();
    for (int n = 0; n < 8; n++) begin
      stream_start[n] = '0;
      stream_end[n] = '0;
    end
    for (int k = 0; k < 3; k++) begin
      stream_credits[k] = 1 << 30;
      in_flight_peak[k] = 0;
    end
    colour_burst_beats = 16;
    seed(32'h0BAD_5EED);
    reset_state();
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n || !enable) begin
      reset_state();
    end else begin
      meet_step();

      // read address
      if (m_axi_arvalid && m_axi_arready) begin
        read_burst_t burst;
        burst.id = m_axi_arid;
        burst.address = m_axi_araddr;
        burst.beats = int'(m_axi_arlen) + 1;
        burst.sent = 0;
        burst.due = cycle + between(read_latency_min, read_latency_max) + read_delay(m_axi_araddr, burst.beats);
        if (pack_colour && stream_of(m_axi_araddr) == 1) begin
          for (int i = reads.size() - 1; i >= 0; i--) begin
            if (reads[i].id == m_axi_arid) begin
              if (reads[i].sent == 0 && i != current_read && reads[i].due < burst.due) reads[i].due = burst.due;
              break;
            end
          end
        end
        reads.push_back(burst);
        ar_bursts++;
        if (!ar_first_cycle.exists({m_axi_arid, m_axi_araddr})) ar_first_cycle[{m_axi_arid, m_axi_araddr}] = cycle;
        if (first_ar_cycle[m_axi_arid] < 0) begin
          first_ar_cycle[m_axi_arid] = longint'(cycle);
          first_ar_time[m_axi_arid] = $realtime;
        end
        outstanding_reads++;
        note_read(m_axi_arid, m_axi_araddr, m_axi_arlen);
        issue_beats(m_axi_arid, m_axi_araddr, burst.beats);
      end
      pause_step(ar_pause);
      m_axi_arready <= !chance(ar_stall_pct) && ar_pause == 0;

      // read data
      if (m_axi_rvalid && m_axi_rready) begin
        logic [39:0] r_address;
        int stream;
        r_beats++;
        last_handshake_time = $realtime;
        r_address = reads[current_read].address + 40'(16 * reads[current_read].sent);
        stream = stream_of(r_address);
        if (m_axi_rid <= 4'd5 && stream >= 0) in_flight[m_axi_rid][stream]--;
        if (reads[current_read].sent == 0 && r_last_ended && r_last_id == m_axi_rid && m_axi_rid <= 4'd5) begin
          back_to_back.push_back(r_address);
          back_to_back_beats.push_back(reads[current_read].beats);
        end
        r_last_id = m_axi_rid;
        r_last_ended = m_axi_rlast;
        if (m_axi_rresp != 2'b00) error_responses++;
        if (m_axi_rid == 4'd6) begin
          logic [39:0] beat_address;
          beat_address = reads[current_read].address + 40'(16 * reads[current_read].sent);
          descriptor_beats++;
          descriptor_beat_cycle[beat_address] = cycle;
          descriptor_beat_time[beat_address] = $realtime;
        end
        reads[current_read].sent++;
        if (reads[current_read].sent == reads[current_read].beats) begin
          reads.delete(current_read);
          outstanding_reads--;
          current_read = -1;
        end
      end
      if (!(m_axi_rvalid && m_axi_rready)) r_last_ended = 1'b0;
      if (!m_axi_rvalid || m_axi_rready) begin
        int next;
        next = -1;
        if (current_read >= 0 && !interleave) begin
          next = current_read;
        end else if (current_read >= 0 && interleave && !chance(30)) begin
          next = current_read;
        end else begin
          next = pick_read();
        end
        if (next >= 0 && !chance(r_gap_pct)) begin
          present_read(next);
        end else begin
          m_axi_rvalid <= 1'b0;
          if (!interleave && next >= 0) current_read = next;

          // noise on the payload, which the block must not use without RVALID
          m_axi_rid <= 4'(random32());
          m_axi_rdata <= {random32(), random32(), random32(), random32()};
          m_axi_rresp <= 2'(random32());
          m_axi_rlast <= random32() % 2 == 0;
        end
      end

      // write address and data
      if (m_axi_awvalid && m_axi_awready) begin
        write_burst_t burst;
        burst.id = m_axi_awid;
        burst.address = m_axi_awaddr;
        burst.beats = int'(m_axi_awlen) + 1;
        burst.received = 0;
        burst.response = write_fault_burst(m_axi_awaddr, burst.beats);
        writes.push_back(burst);
        aw_bursts++;
        aw_cycle[m_axi_awaddr] = cycle;
        aw_id[m_axi_awaddr] = m_axi_awid;
        outstanding_writes++;
        note_write(m_axi_awid, m_axi_awaddr);
      end
      pause_step(aw_pause);
      m_axi_awready <= !chance(aw_stall_pct) && aw_pause == 0;
      if (m_axi_wvalid && m_axi_wready) begin
        write_beat_t beat;
        beat.data = m_axi_wdata;
        beat.strobe = m_axi_wstrb;
        beat.last = m_axi_wlast;
        beats.push_back(beat);
        w_beats++;
      end
      pause_step(w_pause);
      m_axi_wready <= !chance(w_stall_pct) && w_pause == 0 && (beats.size() < W_QUEUE_BEATS - 1);

      // W beats meet their bursts in AW order
      while (writes.size() != 0 && beats.size() != 0) begin
        write_beat_t beat;
        beat = beats.pop_front();
        store_beat(writes[0], beat);
        writes[0].received++;
        if (writes[0].received == writes[0].beats) begin
          response_t response;
          response.id = writes[0].id;
          response.address = writes[0].address;
          response.response = writes[0].response;
          response.due = cycle + between(write_latency_min, write_latency_max);
          responses.push_back(response);
          void'(writes.pop_front());
        end
      end

      // write responses
      if (m_axi_bvalid && m_axi_bready) begin
        b_responses++;
        last_handshake_time = $realtime;
        b_cycle[b_address] = cycle;
        outstanding_writes--;
        if (m_axi_bresp != 2'b00) error_responses++;
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        int next;
        next = chance(b_gap_pct) ? -1 : pick_response();
        if (next >= 0) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= responses[next].id;
          m_axi_bresp <= responses[next].response;
          b_address = responses[next].address;
          responses.delete(next);
        end else begin
          m_axi_bvalid <= 1'b0;
          m_axi_bid <= 4'(random32());
          m_axi_bresp <= 2'(random32());
        end
      end
    end
  end

endmodule
