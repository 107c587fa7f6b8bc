module drr_tb;
  import drr_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAGMENT_BOUND = 6;
  localparam int REQUEST_BOUND = 11;
  localparam realtime RESET_LENGTH = 256.0;
  localparam realtime WATCHDOG = 1_000_000.0;
  localparam realtime OPTIONAL_WINDOW = 150.0;   // commands this close before a FIFO reset may be lost

  // CLOCKS
  real  period_ns = 12.5;
  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The 3.1 ns offset keeps ts_clk edges away from core_clk edges at both core periods.
  bit ts_clk_stopped = 0;   // held low, keeping its phase

  initial begin
    #3.1;
    forever begin
      ts_clk = !ts_clk_stopped;
      #8.0;
      ts_clk = 1'b0;
      #8.0;
    end
  end

  // DEVICE UNDER TEST
  logic          core_rst_n = 1'b1;
  logic          axi_rst_n = 1'b1;
  logic          ts_rst_n = 1'b1;
  logic [127:0]  trig_data;
  logic          trig_valid;
  logic          trig_ready;
  logic [15:0]   axi_awaddr;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [15:0]   axi_araddr;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready;
  logic          axi_phase;
  logic [511:0]  buf_req_data;
  logic [15:0]   buf_req_valid;
  logic [15:0]   buf_req_ready;
  logic [511:0]  buf_frag_data;
  logic [15:0]   buf_frag_valid;
  logic [15:0]   buf_frag_ready;
  logic [127:0]  link_data;
  logic [3:0]    link_valid;
  logic [3:0]    link_ready;
  logic [15:0]   scan_out;

  drr_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .ts_clk        (ts_clk),
    .ts_rst_n      (ts_rst_n),
    .trig_data     (trig_data),
    .trig_valid    (trig_valid),
    .trig_ready    (trig_ready),
    .axi_awaddr    (axi_awaddr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_araddr    (axi_araddr),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_phase     (axi_phase),
    .buf_req_data  (buf_req_data),
    .buf_req_valid (buf_req_valid),
    .buf_req_ready (buf_req_ready),
    .buf_frag_data (buf_frag_data),
    .buf_frag_valid(buf_frag_valid),
    .buf_frag_ready(buf_frag_ready),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // AXI MASTER
  int axi_errors = 0;

  drr_axi_master master (
    .core_clk   (core_clk),
    .axi_phase  (axi_phase),
    .axi_awaddr (axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_bresp  (axi_bresp),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_araddr (axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .errors     (axi_errors)
  );

  // TRIGGER SOURCE
  drr_trigger_source source (
    .ts_clk    (ts_clk),
    .trig_data (trig_data),
    .trig_valid(trig_valid),
    .trig_ready(trig_ready)
  );

  // BUFFER MODELS
  int req_ready_permille [BUFFERS] = '{default: 0};
  int frag_gap_permille [BUFFERS] = '{default: 0};
  int stale_permille [BUFFERS] = '{default: 0};
  bit buffer_idle [BUFFERS];

  for (genvar b = 0; b < BUFFERS; b++) begin : gen_buffer
    drr_buffer_model #(
      .BUFFER(b)
    ) u_buffer (
      .clk           (core_clk),
      .core_rst_n    (core_rst_n),
      .req_data      (buf_req_data[32*b +: 32]),
      .req_valid     (buf_req_valid[b]),
      .req_ready     (buf_req_ready[b]),
      .frag_data     (buf_frag_data[32*b +: 32]),
      .frag_valid    (buf_frag_valid[b]),
      .frag_ready    (buf_frag_ready[b]),
      .ready_permille(req_ready_permille[b]),
      .gap_permille  (frag_gap_permille[b]),
      .stale_permille(stale_permille[b]),
      .idle          (buffer_idle[b])
    );
  end

  // LINK RECEIVERS
  int         link_ready_permille [LINKS] = '{default: 0};
  bit         link_hold [LINKS] = '{default: 0};
  logic [3:0] link_ready_drawn = 4'd0;
  logic [3:0] link_ready_cut = 4'd0;    // forced low from within a cycle

  always @(posedge core_clk) begin
    logic [3:0] ready;
    for (int l = 0; l < LINKS; l++)
      ready[l] = !link_hold[l] && int'($urandom_range(999)) < link_ready_permille[l];
    link_ready_drawn <= #1 ready;
  end

  assign link_ready = link_ready_drawn & ~link_ready_cut;

  // BENCH STATE
  drr_model    model;
  string       test;
  bit          verbose = 0;
  int          errors = 0;
  int unsigned cycle = 0;
  bit          checking = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR: %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic bit chance(int permille);
    return int'($urandom_range(999)) < permille;
  endfunction

  // CONFIGURATION COPY
  bit          enabled = 0;
  logic [31:0] link_map = 0;
  logic [31:0] link_map_before = 0;     // map before the latest move
  int          link_moved_edge = -1000;  // edge that moved it, a LINK_MAP write or an AXI reset
  bit          grants_forbidden = 0;    // buckets at their reset value

  function automatic int link_of(int buffer);
    return int'(link_map[2*buffer +: 2]);
  endfunction

  function automatic void move_links(logic [31:0] map);
    link_map_before = link_map;
    link_map = map;
    link_moved_edge = int'(cycle);
  endfunction

  // LINK_MAP WRITES
  // The bench's map follows a write from the axi_clk edge at which its address and data have
  // both been transferred. A write while ENABLE is set is refused.
  logic [15:0] written_address = 0;
  logic [31:0] written_data = 0;
  logic [3:0]  written_strobe = 0;
  bit          address_written = 0;
  bit          data_written = 0;

  always @(posedge core_clk) begin
    logic [31:0] map;
    if (!axi_rst_n) begin
      address_written = 1'b0;
      data_written = 1'b0;
    end else if (axi_phase) begin
      if (axi_awvalid && axi_awready) begin
        written_address = axi_awaddr;
        address_written = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        written_data = axi_wdata;
        written_strobe = axi_wstrb;
        data_written = 1'b1;
      end
      if (address_written && data_written) begin
        address_written = 1'b0;
        data_written = 1'b0;
        if (written_address[15:2] == ADDR_LINK_MAP[15:2] && !enabled) begin
          map = link_map;
          for (int lane = 0; lane < 4; lane++)
            if (written_strobe[lane])
              map[8*lane +: 8] = written_data[8*lane +: 8];
          move_links(map);
        end
      end
    end
  end

  // BUCKET MODEL
  // The bench keeps each bucket level in sixteenths of a word, started at 0 before the real one
  // is configured, so it is never below the real level. A grant that overdraws it by more than
  // three cycles of gain is reported. With pace_check set, a buffer whose bucket has held its
  // word count for PACE_WAIT cycles while its requests wait is reported too. The wait covers
  // the pacer pipeline and the round robin of four buffers on one link.
  localparam int PACE_WAIT = 24;

  bit          bucket_check = 0;
  bit          pace_check = 0;
  int          pace_count [BUFFERS] = '{default: 0};
  int          buffer_rate [BUFFERS] = '{default: 0};
  int          buffer_depth [BUFFERS] = '{default: 0};
  int          link_rate [LINKS] = '{default: 0};
  int          link_depth [LINKS] = '{default: 0};
  int          buffer_level [BUFFERS] = '{default: 0};
  int          link_level [LINKS] = '{default: 0};
  int          pace_waited [BUFFERS] = '{default: 0};
  int          granted [BUFFERS] = '{default: 0};

  always @(posedge core_clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      buffer_level[b] += buffer_rate[b];
      if (buffer_level[b] > 16 * buffer_depth[b])
        buffer_level[b] = 16 * buffer_depth[b];
    end
    for (int l = 0; l < LINKS; l++) begin
      link_level[l] += link_rate[l];
      if (link_level[l] > 16 * link_depth[l])
        link_level[l] = 16 * link_depth[l];
    end
  end

  function automatic void check_bucket(int buffer, logic [31:0] word);
    int link;
    link = link_of(buffer);
    buffer_level[buffer] -= 16 * int'(word[19:8]);
    link_level[link] -= 16 * (int'(word[19:8]) + 3);
    if (buffer_level[buffer] < -3 * buffer_rate[buffer])
      fail($sformatf("buffer %0d granted %h beyond its bucket (%0d sixteenths)", buffer, word, buffer_level[buffer]));
    if (link_level[link] < -3 * link_rate[link])
      fail($sformatf("link %0d granted %h beyond its bucket (%0d sixteenths)", link, word, link_level[link]));
  endfunction

  // SCOREBOARD
  request_t    pending [BUFFERS][int];
  logic [31:0] alternate [BUFFERS][int];
  int          last_order [BUFFERS] = '{default: 0};
  bit          check_order = 0;
  bit          collision_phase = 0;
  logic [31:0] collision_word [BUFFERS] = '{default: 0};
  int          request_cycle [BUFFERS][int];    // cycle of the last request, by request key

  int          commands = 0;
  int          command_c0 [int];
  int          command_first [int];     // cycle of the first request
  take_t       command_take [int];      // what the model's table did with the window
  int          command_expected [int];
  int unsigned command_invalid [int];   // INVALID_COUNT that the model gave the command
  int unsigned invalid_unknown = 0;     // from commands that a FIFO reset may have flushed
  int          command_seen [int];
  bit          command_whole [int];
  bit          command_timed [int];
  realtime     command_time [int];
  logic [127:0] held_commands[$];
  int          held_ids[$];
  int          defer_from = 32'h7FFF_FFFF;  // commands from this one on wait for ENABLE, as when disabled
  bit          time_requests = 0;  // judge request latency of commands taken now
  int          request_worst = 0;
  int          requests_seen = 0;
  int          core_reset_ts_edges = 0;
  bit          table_hold = 0;          // the head entry cannot retire
  int          table_hold_from = 0;     // first window of the held phase
  int          trig_blocked = 0;

  function automatic void apply_command(logic [127:0] command, int id);
    request_t requests[$];
    int key;
    int unwritten;
    int unsigned invalid;
    unwritten = model.unwritten_reads;
    invalid = model.invalid_count;
    if (model.window(command, id, 1'b0, requests))
      command_take[id] = model.last_take;
    command_invalid[id] = model.invalid_count - invalid;
    if (model.unwritten_reads != unwritten)
      fail($sformatf("bench: command %0d reaches %0d index entries that were never written", id,
                     model.unwritten_reads - unwritten));
    command_expected[id] = requests.size();
    foreach (requests[i]) begin
      key = slot_key(requests[i].slot);
      if (pending[requests[i].buffer].exists(key))
        fail($sformatf("bench: two open requests for buffer %0d slot %h", requests[i].buffer, requests[i].slot));
      pending[requests[i].buffer][key] = requests[i];
      if (collision_phase)
        alternate[requests[i].buffer][key] = request_word(requests[i].buffer, requests[i].slot,
                                                          collision_word[requests[i].buffer]);
    end
  endfunction

  function automatic void accept_command(logic [127:0] command);
    int id;
    id = commands;
    commands++;
    command_seen[id] = 0;
    command_expected[id] = 0;
    command_whole[id] = 1'b0;
    command_time[id] = $realtime;
    command_c0[id] = int'(cycle) + 2;
    command_timed[id] = time_requests;
    if (verbose)
      $display("%0t cycle %0d: command %0d taken: %h", $realtime, cycle, id, command);
    // A core reset discards whatever the FIFO holds.
    if (!core_rst_n)
      return;
    if (!enabled || id >= defer_from) begin
      command_timed[id] = 1'b0;
      held_commands.push_back(command);
      held_ids.push_back(id);
      return;
    end
    apply_command(command, id);
  endfunction

  // Commands taken shortly before a FIFO reset may be flushed, and are then kept whole or lost whole.
  function automatic void mark_optional(realtime since);
    foreach (command_time[id])
      if (command_time[id] >= since)
        command_whole[id] = 1'b1;
    for (int b = 0; b < BUFFERS; b++)
      foreach (pending[b][key])
        if (command_whole[pending[b][key].command])
          pending[b][key].optional = 1'b1;
  endfunction

  // Windows whose slots may leave the history before they are picked or checked. Their requests
  // are optional, and each buffer and window that misses any of them adds one to DROP_COUNT.
  int          risky_buffer[$];
  logic [63:0] risky_first[$];
  int          risky_length[$];

  function automatic void mark_risky(int buffer, logic [63:0] first, int length);
    int key;
    risky_buffer.push_back(buffer);
    risky_first.push_back(first);
    risky_length.push_back(length);
    for (int i = 0; i < length; i++) begin
      key = slot_key((first + 64'(i)) & model.slot_mask());
      if (pending[buffer].exists(key))
        pending[buffer][key].optional = 1'b1;
    end
  endfunction

  function automatic void settle_risky();
    bit lost;
    foreach (risky_buffer[r]) begin
      lost = 1'b0;
      for (int i = 0; i < risky_length[r]; i++)
        if (pending[risky_buffer[r]].exists(slot_key((risky_first[r] + 64'(i)) & model.slot_mask())))
          lost = 1'b1;
      if (lost)
        model.drop_count++;
    end
    risky_buffer.delete();
    risky_first.delete();
    risky_length.delete();
  endfunction

  function automatic void check_request(int buffer, logic [31:0] word);
    int key;
    int latency;
    request_t expected;
    requests_seen++;
    request_cycle[buffer][request_key(word)] = int'(cycle);
    if (verbose)
      $display("%0t cycle %0d: request %h on buffer %0d", $realtime, cycle, word, buffer);
    if (grants_forbidden)
      fail($sformatf("request %h on buffer %0d with the buckets at their reset value", word, buffer));
    if (word[31])
      fail($sformatf("request %h on buffer %0d has the stale bit", word, buffer));
    if (int'(word[23:20]) != buffer)
      fail($sformatf("request %h on buffer %0d names buffer %0d", word, buffer, word[23:20]));
    granted[buffer]++;
    pace_waited[buffer] = 0;
    if (bucket_check)
      check_bucket(buffer, word);
    key = request_key(word);
    if (!pending[buffer].exists(key)) begin
      fail($sformatf("unexpected or repeated request %h on buffer %0d", word, buffer));
      return;
    end
    expected = pending[buffer][key];
    if (word != expected.word && !(alternate[buffer].exists(key) && alternate[buffer][key] == word))
      fail($sformatf("request on buffer %0d slot %h is %h, expected %h", buffer, expected.slot, word, expected.word));
    if (check_order && expected.order < last_order[buffer])
      fail($sformatf("request for buffer %0d slot %h out of order", buffer, expected.slot));
    last_order[buffer] = expected.order;
    pending[buffer].delete(key);
    if (alternate[buffer].exists(key))
      alternate[buffer].delete(key);
    command_seen[expected.command]++;
    if (command_seen[expected.command] == 1)
      command_first[expected.command] = int'(cycle);
    if (table_hold && command_take.exists(expected.command) && command_take[expected.command] == TAKE_STALL)
      fail($sformatf("request %h on buffer %0d from window %0d, which a full table must hold back", word,
                     buffer, expected.command));
    if (command_seen[expected.command] == 1 && command_timed[expected.command]) begin
      latency = int'(cycle) - 1 - command_c0[expected.command];
      if (latency > request_worst)
        request_worst = latency;
      if (latency > REQUEST_BOUND)
        fail($sformatf("request latency %0d cycles for command %0d", latency, expected.command));
    end
  endfunction

  // TRIGGER PORT MONITOR
  // With trig_ready_on_edges set, trig_ready may change only at a rising edge of ts_clk.
  realtime ts_rise_time = 0.0;
  bit      trig_ready_on_edges = 0;

  always @(trig_ready)
    if (trig_ready_on_edges && $realtime != ts_rise_time)
      fail($sformatf("trig_ready changed to %b %.3f ns after a ts_clk edge", trig_ready, $realtime - ts_rise_time));

  always @(posedge ts_clk) begin
    ts_rise_time = $realtime;
    if (!core_rst_n)
      core_reset_ts_edges++;
    else
      core_reset_ts_edges = 0;
    // The write side learns of a core reset through its synchronizer, so three edges are allowed.
    if (checking && trig_ready && (!ts_rst_n || core_reset_ts_edges > 3))
      fail("trig_ready high in reset");
    if (trig_valid && !trig_ready && ts_rst_n && core_rst_n)
      trig_blocked++;
    if (trig_valid && trig_ready)
      accept_command(trig_data);
  end

  // REQUEST PORT MONITOR
  bit          req_held [BUFFERS] = '{default: 0};
  logic [31:0] req_held_word [BUFFERS] = '{default: 0};

  always @(posedge core_clk) begin
    logic [31:0] word;
    for (int b = 0; b < BUFFERS; b++) begin
      word = buf_req_data[32*b +: 32];
      if (!checking)
        continue;
      if (!core_rst_n) begin
        if (buf_req_valid[b])
          fail($sformatf("buf_req_valid[%0d] high in core reset", b));
        req_held[b] = 1'b0;
        continue;
      end
      if (req_held[b]) begin
        if (!buf_req_valid[b])
          fail($sformatf("request on buffer %0d withdrawn before it was taken", b));
        else if (word != req_held_word[b])
          fail($sformatf("request on buffer %0d changed before it was taken", b));
      end else if (buf_req_valid[b]) begin
        check_request(b, word);
      end
      req_held[b] = buf_req_valid[b] && !buf_req_ready[b];
      req_held_word[b] = word;
    end
  end

  // PACING
  // A buffer owes a grant while its bucket holds the word count, its link bucket holds the word
  // count plus 3, and requests wait for it. Only runs with one word count per buffer set this.
  always @(posedge core_clk) begin
    int waiting;
    int link;
    for (int b = 0; b < BUFFERS; b++) begin
      if (!pace_check || !core_rst_n) begin
        pace_waited[b] = 0;
        continue;
      end
      waiting = 0;
      foreach (pending[b][key])
        if (!pending[b][key].optional)
          waiting++;
      link = link_of(b);
      // The first grant also waits for the request latency, so the check starts after it.
      if (granted[b] > 0 && waiting >= 3 && buffer_level[b] >= 16 * pace_count[b] &&
          link_level[link] >= 16 * (pace_count[b] + 3))
        pace_waited[b]++;
      else
        pace_waited[b] = 0;
      if (pace_waited[b] == PACE_WAIT)
        fail($sformatf("buffer %0d holds %0d sixteenths with requests waiting, but nothing is granted",
                       b, buffer_level[b]));
    end
  end

  // FRAGMENT PORT AND LINK MONITOR
  typedef struct {
    logic [31:0] word;
    int          edge_index;
  } sent_t;

  sent_t       sent [BUFFERS][$];
  int          frag_place [BUFFERS] = '{default: 0};     // -1 before the echo word, else payload words taken
  int          frag_count [BUFFERS] = '{default: 0};
  int          frag_link [BUFFERS] = '{default: 0};
  bit          frag_gap [BUFFERS] = '{default: 0};
  int          link_owner [LINKS] = '{default: 0};
  int          link_state [LINKS] = '{default: 0};       // 0 header 0, 1 header 1, 2 payload, 3 CRC
  int          link_buffer [LINKS] = '{default: 0};
  int          link_count [LINKS] = '{default: 0};
  int          link_place [LINKS] = '{default: 0};
  logic [7:0]  link_page [LINKS] = '{default: 0};
  logic [31:0] link_crc [LINKS] = '{default: 0};
  int          link_h0_load [LINKS] = '{default: 0};
  logic [31:0] frame_echo [BUFFERS] = '{default: 0};     // header 0 of the buffer's latest frame
  int          frame_link [BUFFERS] = '{default: 0};
  int          frame_load [BUFFERS] = '{default: -1000};
  bit          link_shown [LINKS] = '{default: 0};
  int          link_shown_edge [LINKS] = '{default: 0};
  bit          link_held [LINKS] = '{default: 0};
  logic [31:0] link_held_word [LINKS] = '{default: 0};
  int          link_words [LINKS] = '{default: 0};
  int          frames = 0;
  int          stale_frames = 0;
  bit          departure_known = 0;
  logic [31:0] departure_offset = 0;
  bit          judge_fragment_latency = 0;
  int          fragment_worst = 0;

  function automatic void clear_fragments();
    for (int b = 0; b < BUFFERS; b++) begin
      sent[b].delete();
      frag_place[b] = -1;
      frag_gap[b] = 1'b0;
      req_held[b] = 1'b0;
    end
    for (int l = 0; l < LINKS; l++) begin
      link_owner[l] = -1;
      link_state[l] = 0;
      link_shown[l] = 1'b0;
      link_held[l] = 1'b0;
    end
    departure_known = 1'b0;
  endfunction

  function automatic void fragment_word(int buffer, logic [31:0] word);
    int link;
    link = link_of(buffer);
    sent[buffer].push_back('{word: word, edge_index: int'(cycle)});
    if (frag_place[buffer] < 0) begin
      if (link_owner[link] >= 0 && link_owner[link] != buffer)
        fail($sformatf("buffer %0d starts a fragment inside one of buffer %0d on link %0d", buffer, link_owner[link], link));
      link_owner[link] = buffer;
      frag_link[buffer] = link;
      frag_count[buffer] = int'(word[19:8]);
      frag_place[buffer] = 0;
      frag_gap[buffer] = 1'b1;
    end else begin
      frag_place[buffer]++;
      if (frag_place[buffer] >= frag_count[buffer]) begin
        frag_place[buffer] = -1;
        frag_gap[buffer] = 1'b1;
        link_owner[frag_link[buffer]] = -1;
      end
    end
  endfunction

  function automatic sent_t take_sent(int buffer, logic [31:0] word, int load_edge);
    sent_t entry;
    int latency;
    if (sent[buffer].size() == 0) begin
      fail($sformatf("link word %h for buffer %0d, which sent nothing", word, buffer));
      return '{word: 0, edge_index: 0};
    end
    entry = sent[buffer].pop_front();
    if (entry.word != word)
      fail($sformatf("link word %h, buffer %0d sent %h", word, buffer, entry.word));
    latency = load_edge - entry.edge_index;
    if (judge_fragment_latency) begin
      if (latency > fragment_worst)
        fragment_worst = latency;
      if (latency > FRAGMENT_BOUND)
        fail($sformatf("fragment latency %0d cycles for word %h of buffer %0d", latency, word, buffer));
    end
    return entry;
  endfunction

  // A move acts on link selection a few edges after the LINK_MAP write or the AXI reset, and a
  // fragment that its old link selected before then finishes there. With every link ready, its
  // echo word is taken at the port less than MOVE_EDGES edges after the move.
  localparam int MOVE_EDGES = 5;

  function automatic bit link_allowed(int buffer, int link);
    if (link == link_of(buffer))
      return 1'b1;
    if (sent[buffer].size() == 0 || link != int'(link_map_before[2*buffer +: 2]))
      return 1'b0;
    return sent[buffer][0].edge_index < link_moved_edge + MOVE_EDGES;
  endfunction

  function automatic void link_word(int link, logic [31:0] word, int load_edge);
    int buffer;
    logic [31:0] expected;
    case (link_state[link])
      0: begin
        buffer = int'(word[23:20]);
        if (frame_echo[buffer] == word && frame_link[buffer] != link && load_edge - frame_load[buffer] < 16)
          fail($sformatf("fragment %h of buffer %0d sent on links %0d and %0d", word, buffer, frame_link[buffer], link));
        else if (!link_allowed(buffer, link))
          fail($sformatf("frame of buffer %0d on link %0d, mapped to link %0d", buffer, link, link_of(buffer)));
        frame_echo[buffer] = word;
        frame_link[buffer] = link;
        frame_load[buffer] = load_edge;
        void'(take_sent(buffer, word, load_edge));
        link_buffer[link] = buffer;
        link_count[link] = int'(word[19:8]);
        link_page[link] = word[7:0];
        link_place[link] = 0;
        link_crc[link] = crc_word(CRC_INITIAL, word);
        link_h0_load[link] = load_edge;
        if (word[31])
          stale_frames++;
        link_state[link] = 1;
      end
      1: begin
        if (!departure_known) begin
          departure_offset = word - 32'(link_h0_load[link]);
          departure_known = 1'b1;
        end else if (word - 32'(link_h0_load[link]) != departure_offset) begin
          fail($sformatf("departure time %h on link %0d is off by %0d cycles", word, link,
                         int'(word - 32'(link_h0_load[link]) - departure_offset)));
        end
        link_crc[link] = crc_word(link_crc[link], word);
        link_state[link] = link_count[link] > 0 ? 2 : 3;
      end
      2: begin
        expected = payload_word(link_buffer[link], link_page[link], link_place[link]);
        if (word != expected)
          fail($sformatf("payload word %0d of buffer %0d page %h on link %0d is %h, expected %h",
                         link_place[link], link_buffer[link], link_page[link], link, word, expected));
        void'(take_sent(link_buffer[link], word, load_edge));
        link_crc[link] = crc_word(link_crc[link], word);
        link_place[link]++;
        if (link_place[link] == link_count[link])
          link_state[link] = 3;
      end
      default: begin
        expected = crc_final(link_crc[link]);
        if (word != expected)
          fail($sformatf("CRC %h on link %0d for buffer %0d, expected %h", word, link, link_buffer[link], expected));
        frames++;
        link_state[link] = 0;
      end
    endcase
  endfunction

  always @(posedge core_clk) begin
    int ready_count;
    logic [31:0] word;
    if (checking && !core_rst_n) begin
      if (buf_frag_ready != 16'd0)
        fail("buf_frag_ready high in core reset");
      if (link_valid != 4'd0)
        fail("link_valid high in core reset");
    end
    if (checking && core_rst_n) begin
      // buffer side
      for (int b = 0; b < BUFFERS; b++) begin
        if (frag_gap[b] && buf_frag_ready[b])
          fail($sformatf("buf_frag_ready[%0d] high in the cycle after an echo or last payload word", b));
        frag_gap[b] = 1'b0;
        if (buf_frag_valid[b] && buf_frag_ready[b])
          fragment_word(b, buf_frag_data[32*b +: 32]);
      end
      for (int l = 0; l < LINKS; l++) begin
        ready_count = 0;
        for (int b = 0; b < BUFFERS; b++) begin
          if (link_of(b) != l || !buf_frag_ready[b])
            continue;
          ready_count++;
          if (link_owner[l] >= 0 && link_owner[l] != b)
            fail($sformatf("buf_frag_ready[%0d] high during a fragment of buffer %0d", b, link_owner[l]));
        end
        if (ready_count > 1)
          fail($sformatf("%0d buffers ready on link %0d", ready_count, l));
      end

      // link side
      for (int l = 0; l < LINKS; l++) begin
        word = link_data[32*l +: 32];
        if (link_held[l]) begin
          if (!link_valid[l])
            fail($sformatf("link %0d word withdrawn before it was taken", l));
          else if (word != link_held_word[l])
            fail($sformatf("link %0d word changed before it was taken", l));
        end
        if (link_valid[l] && !link_shown[l]) begin
          link_shown[l] = 1'b1;
          link_shown_edge[l] = int'(cycle);
        end
        if (link_valid[l] && link_ready[l]) begin
          link_words[l]++;
          link_word(l, word, link_shown_edge[l] - 1);
          link_shown[l] = 1'b0;
        end
        link_held[l] = link_valid[l] && !link_ready[l];
        link_held_word[l] = word;
      end
    end
  end

  // RESET AND CLOCK OUTPUT CHECKS
  bit axi_phase_last = 0;
  int axi_released_cycles = 0;

  always @(posedge core_clk) begin
    if (checking && !axi_rst_n) begin
      if (axi_phase)
        fail("axi_phase high in AXI reset");
      if (axi_awready || axi_wready || axi_arready)
        fail("AXI ready high in AXI reset");
      if (axi_bvalid || axi_rvalid)
        fail($sformatf("AXI response valid in AXI reset (BVALID %b, RVALID %b)", axi_bvalid, axi_rvalid));
    end
    if (axi_rst_n)
      axi_released_cycles++;
    else
      axi_released_cycles = 0;
    if (checking && axi_released_cycles > 8 && axi_phase == axi_phase_last)
      fail("axi_phase does not alternate");
    axi_phase_last = axi_phase;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG);
    $display("ERROR: watchdog expired in test %s", test);
    $display("BENCH FAIL");
    $finish;
  end

  // REGISTER ACCESS
  // One process owns the master, so that each call site stays small.
  bit          access_read = 0;
  logic [15:0] access_address = 0;
  logic [31:0] access_data = 0;
  logic [3:0]  access_strobe = 0;
  logic [31:0] access_result = 0;
  logic [1:0]  access_response = 0;
  int          access_requested = 0;
  int          access_finished = 0;

  initial forever begin
    wait (access_requested != access_finished);
    if (access_read)
      master.read(access_address, access_result, access_response);
    else
      master.write(access_address, access_data, access_strobe, access_response);
    access_finished++;
  end

  task automatic access(input bit read, input logic [15:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] result, output logic [1:0] response);
    if (verbose)
      $display("%0t cycle %0d: AXI %s %h %h", $realtime, cycle, read ? "read" : "write", address, data);
    access_read = read;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_requested++;
    wait (access_finished == access_requested);
    result = access_result;
    response = access_response;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    logic [31:0] result;
    access(1'b0, address, data, strobe, result, response);
    if (response !== expected)
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_register(input logic [15:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_response = RESP_OKAY);
    logic [1:0] response;
    logic [31:0] data;
    access(1'b1, address, 32'd0, 4'd0, data, response);
    if (verbose)
      $display("%0t cycle %0d: AXI read %h gave %h response %b", $realtime, cycle, address, data, response);
    if (response !== expected_response)
      fail($sformatf("read %h: response %b, expected %b", address, response, expected_response));
    else if (expected_response != RESP_DECERR && data !== expected)
      fail($sformatf("read %h: %h, expected %h", address, data, expected));
  endtask

  task automatic enable_router();
    write_register(ADDR_CONTROL, 32'd1);
    model.enable();
    enabled = 1'b1;
    while (held_commands.size() > 0)
      apply_command(held_commands.pop_front(), held_ids.pop_front());
  endtask

  task automatic disable_router();
    write_register(ADDR_CONTROL, 32'd0);
    enabled = 1'b0;
  endtask

  task automatic set_link_map(input logic [31:0] map);
    write_register(ADDR_LINK_MAP, map);
    if (link_map != map)
      fail($sformatf("bench: LINK_MAP write of %h not followed", map));
  endtask

  // Buckets keep their level through an AXI reset, so grants may resume from the first write.
  task automatic set_buckets(input int buffer_rate_value, input int buffer_depth_value, input int link_rate_value,
                             input int link_depth_value);
    for (int b = 0; b < BUFFERS; b++)
      set_buffer_bucket(b, buffer_rate_value, buffer_depth_value);
    for (int l = 0; l < LINKS; l++)
      set_link_bucket(l, link_rate_value, link_depth_value);
  endtask

  task automatic set_buffer_bucket(input int buffer, input int rate, input int depth);
    grants_forbidden = 1'b0;
    buffer_rate[buffer] = rate;
    buffer_depth[buffer] = depth;
    write_register(ADDR_BUFFER_BUCKET + 16'(4 * buffer), {16'(depth), 8'd0, 8'(rate)});
  endtask

  task automatic set_link_bucket(input int link, input int rate, input int depth);
    grants_forbidden = 1'b0;
    link_rate[link] = rate;
    link_depth[link] = depth;
    write_register(ADDR_LINK_BUCKET + 16'(4 * link), {16'(depth), 8'd0, 8'(rate)});
  endtask

  task automatic set_page_shift(input int shift);
    write_register(ADDR_PAGE_SHIFT, 32'(shift));
    model.page_shift = shift;
  endtask

  // Word count of a page: count_base plus a spread over count_span.
  int count_base = 4;
  int count_span = 4;

  task automatic program_index(input int buffer, input int first, input int number);
    logic [31:0] descriptor;
    for (int i = first; i < first + number; i++) begin
      descriptor = descriptor_word(buffer, i % HISTORY, count_base + (buffer * 7 + i * 3) % count_span);
      write_register(16'(index_address(buffer, i % HISTORY)), descriptor);
      model.set_index(buffer, i % HISTORY, descriptor);
    end
  endtask

  task automatic program_descriptor(input int buffer, input int entry, input logic [31:0] descriptor);
    write_register(16'(index_address(buffer, entry)), descriptor);
    model.set_index(buffer, entry, descriptor);
  endtask

  // The index is not reset and powers up with whatever the SRAMs hold, so a run that can reach
  // entries it does not program valid writes them invalid first.
  task automatic invalidate_index(input int buffer, input int first, input int number);
    for (int i = first; i < first + number; i++)
      program_descriptor(buffer, i % HISTORY, descriptor_word(buffer, i % HISTORY, count_base, 1'b0));
  endtask

  task automatic check_counters();
    logic [31:0] data;
    logic [1:0] response;
    read_register(ADDR_CLAMP_COUNT, model.clamp_count);
    read_register(ADDR_BAD_COUNT, model.bad_count);
    read_register(ADDR_DROP_COUNT, model.drop_count);
    access(1'b1, ADDR_INVALID_COUNT, 32'd0, 4'd0, data, response);
    if (response != RESP_OKAY || data > model.invalid_count || data + invalid_unknown < model.invalid_count)
      fail($sformatf("read %h: %h response %b, expected %h less up to %0d", ADDR_INVALID_COUNT, data, response,
                     model.invalid_count, invalid_unknown));
    else
      model.invalid_count = data;
    invalid_unknown = 0;
    read_register(ADDR_LAST_TRIGGER, {20'd0, model.last_trigger});
  endtask

  // TRAFFIC
  logic [11:0] trigger_number = 12'h100;

  function automatic logic [47:0] slot_time(logic [63:0] slot, bit last);
    logic [47:0] offset;
    offset = 48'($urandom_range((1 << model.page_shift) - 1));
    if (last && chance(300))
      offset = 48'((1 << model.page_shift) - 1);
    else if (!last && chance(300))
      offset = 48'd0;
    return 48'(slot << model.page_shift) | offset;
  endfunction

  // Queue a window given in slots; one process turns it into a command.
  typedef struct {
    logic [63:0] first;
    logic [63:0] last;
    logic [15:0] mask;
    logic [3:0]  kind;
  } window_t;

  window_t windows_to_send[$];

  function automatic void send(logic [63:0] first, logic [63:0] last, logic [15:0] mask,
                               logic [3:0] kind = TYPE_TRIGGER);
    windows_to_send.push_back('{first: first, last: last, mask: mask, kind: kind});
  endfunction

  initial forever begin
    window_t window;
    wait (windows_to_send.size() > 0);
    window = windows_to_send.pop_front();
    trigger_number++;
    source.push(command_word(slot_time(window.first, 1'b0), slot_time(window.last, 1'b1), window.mask,
                             window.kind, trigger_number));
  end

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (!source.idle() || windows_to_send.size() != 0) begin
      @(posedge ts_clk);
      waited++;
      if (waited > 4000) begin
        fail("trigger source blocked");
        return;
      end
    end
    #1;
  endtask

  task automatic wait_cycles(input int number);
    repeat (number) @(posedge core_clk);
    #1;
  endtask

  function automatic int pending_required();
    int total;
    total = 0;
    for (int b = 0; b < BUFFERS; b++)
      foreach (pending[b][key])
        if (!pending[b][key].optional)
          total++;
    return total;
  endfunction

  function automatic bit quiet();
    if (pending_required() != 0 || !source.idle() || windows_to_send.size() != 0 || held_commands.size() != 0)
      return 1'b0;
    for (int b = 0; b < BUFFERS; b++)
      if (sent[b].size() != 0 || frag_place[b] >= 0 || !buffer_idle[b] || buf_req_valid[b])
        return 1'b0;
    for (int l = 0; l < LINKS; l++)
      if (link_state[l] != 0 || link_valid[l])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_missing(string phase);
    int shown;
    shown = 0;
    for (int b = 0; b < BUFFERS; b++)
      foreach (pending[b][key])
        if (!pending[b][key].optional && shown < 8) begin
          fail($sformatf("%s: no request for buffer %0d slot %h", phase, b, pending[b][key].slot));
          shown++;
        end
    for (int b = 0; b < BUFFERS; b++)
      if (sent[b].size() != 0)
        fail($sformatf("%s: %0d words of buffer %0d never left on a link", phase, sent[b].size(), b));
    for (int l = 0; l < LINKS; l++)
      if (link_state[l] != 0)
        fail($sformatf("%s: frame on link %0d unfinished", phase, l));
  endfunction

  // Wait until every expected request has come and every frame has left, then settle optional ones.
  // One process does the work, so that each call site stays small.
  string drain_phase;
  int    drain_limit = 0;
  int    drain_requested = 0;
  int    drain_finished = 0;

  task automatic drain(input string phase, input int limit = 5000);
    drain_phase = phase;
    drain_limit = limit;
    drain_requested++;
    wait (drain_finished == drain_requested);
    #1;
  endtask

  initial forever begin
    int waited;
    wait (drain_requested != drain_finished);
    waited = 0;
    while (!quiet()) begin
      @(posedge core_clk);
      waited++;
      if (waited > drain_limit) begin
        report_missing(drain_phase);
        break;
      end
    end
    repeat (20) @(posedge core_clk);
    #1;
    if (!quiet())
      report_missing(drain_phase);
    // Every command has left an enabled router, so the FIFO is empty.
    else if (enabled && core_rst_n && ts_rst_n && axi_rst_n && !trig_ready)
      fail($sformatf("%s: trig_ready low with the FIFO empty", drain_phase));
    foreach (command_whole[id])
      if (command_whole[id] && command_seen[id] != 0 && command_seen[id] != command_expected[id])
        fail($sformatf("%s: command %0d lost part of its requests (%0d of %0d)", drain_phase, id,
                       command_seen[id], command_expected[id]));

    // A command flushed whole never reached the index, so its invalid descriptors were not
    // counted. One that expected no request may have gone either way.
    foreach (command_whole[id])
      if (command_whole[id] && command_seen[id] == 0 && command_invalid.exists(id)) begin
        if (command_expected[id] != 0)
          model.invalid_count -= command_invalid[id];
        else
          invalid_unknown += command_invalid[id];
      end
    command_whole.delete();
    settle_risky();
    model.settle();
    for (int b = 0; b < BUFFERS; b++) begin
      pending[b].delete();
      alternate[b].delete();
    end
    drain_finished++;
  end

  // Requests of a command, for flow control.
  function automatic bit command_done(int id);
    if (!command_seen.exists(id) || !command_expected.exists(id))
      return 1'b0;
    return command_seen[id] >= command_expected[id];
  endfunction

  // RESETS
  // Everything on core_clk is forgotten, as are the requests and fragments that the buffers hold.
  function automatic void bench_core_reset();
    for (int b = 0; b < BUFFERS; b++) begin
      pending[b].delete();
      alternate[b].delete();
    end
    command_whole.delete();
    invalid_unknown = 0;
    risky_buffer.delete();
    risky_first.delete();
    risky_length.delete();
    clear_fragments();
    model.core_reset();
    buffer_level = '{default: 0};
    link_level = '{default: 0};
  endfunction

  function automatic void bench_axi_reset();
    enabled = 1'b0;
    move_links('0);
    buffer_rate = '{default: 0};
    buffer_depth = '{default: 0};
    link_rate = '{default: 0};
    link_depth = '{default: 0};
    model.page_shift = 4;
    master.slave_reset();
  endfunction

  task automatic pulse_resets(input bit core, input bit axi, input bit ts, input realtime length = RESET_LENGTH);
    if (verbose)
      $display("%0t cycle %0d: reset core %0d axi %0d ts %0d", $realtime, cycle, core, axi, ts);
    if (ts)
      mark_optional($realtime - OPTIONAL_WINDOW);
    if (core)
      core_rst_n = 1'b0;
    if (axi)
      axi_rst_n = 1'b0;
    if (ts)
      ts_rst_n = 1'b0;
    if (core)
      bench_core_reset();
    if (axi)
      bench_axi_reset();
    // A grant made just before the reset may still show, so the bucket check starts later.
    #(8.0 * period_ns);
    if (axi)
      grants_forbidden = 1'b1;
    #(length - 8.0 * period_ns);
    if (core)
      core_rst_n = 1'b1;
    if (axi)
      axi_rst_n = 1'b1;
    if (ts)
      ts_rst_n = 1'b1;
  endtask

  // Assert at a time that is not a clock edge.
  task automatic off_edge();
    @(posedge core_clk);
    #(period_ns * 0.27);
  endtask

  // SETUP
  task automatic start_bench();
    model = new();
    model.core_reset();
    clear_fragments();
    link_map = '0;
    grants_forbidden = 1'b1;
    for (int b = 0; b < BUFFERS; b++) begin
      req_ready_permille[b] = 1000;
      frag_gap_permille[b] = 0;
      stale_permille[b] = 0;
      last_order[b] = 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      link_ready_permille[l] = 1000;
      link_hold[l] = 1'b0;
    end
    if (!crc_self_test())
      fail("CRC-32 model fails its check value");

    // Power-up: the resets fall just after time 0, so that asynchronous resets see an edge.
    // A two-state simulator gives no falling edge on a synchronized reset that starts at 0, and
    // axi_clk is stopped while axi_rst_n is low, so the AXI slave would hold its random start
    // value through the first reset. A first reset and release, not judged, clear it.
    #1;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    wait_cycles(12);

    off_edge();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    #(6 * period_ns);
    checking = 1'b1;
    master.checking = 1'b1;
    #(RESET_LENGTH);
    ts_rst_n = 1'b1;
    #5.3;
    axi_rst_n = 1'b1;
    #4.4;
    core_rst_n = 1'b1;
    wait_cycles(12);
  endtask

  task automatic configure_full_rate(input logic [31:0] map);
    set_link_map(map);
    set_buckets(16, 16'hFFFF, 16, 16'hFFFF);
  endtask

  // Maps: buffer b to link b mod 4, or to link b / 4.
  localparam logic [31:0] MAP_MODULO = 32'hE4E4_E4E4;
  localparam logic [31:0] MAP_GROUP = 32'hFFAA_5500;

  // WORKLOAD
  task automatic run_workload();
    int ids[$];
    int windows;
    int words_start [LINKS];
    int words_end [LINKS];
    int cycle_start;
    int cycle_end;
    int lowest;
    int rate;
    logic [63:0] base;
    windows = 40;
    count_base = 8;
    count_span = 8;
    configure_full_rate(MAP_MODULO);
    for (int b = 0; b < BUFFERS; b++)
      program_index(b, 0, 16);
    enable_router();

    // Window k covers four slots; a new one goes out only when the one three back is complete, so
    // that no open slot leaves the history.
    cycle_start = -1;
    for (int k = 0; k < windows; k++) begin
      while (k >= 3 && !command_done(ids[k - 3])) begin
        @(posedge core_clk);
        if (cycle_start < 0 && link_words[0] > 64 && link_words[1] > 64 && link_words[2] > 64 && link_words[3] > 64) begin
          #1;
          cycle_start = int'(cycle);
          foreach (words_start[l])
            words_start[l] = link_words[l];
        end
      end
      base = 64'(128 * (k / 4) + 4 * (k % 4));
      ids.push_back(commands + 0);
      send(base, base + 3, 16'hFFFF, k % 2 == 0 ? TYPE_TRIGGER : TYPE_BURST);
      wait_sent();
      ids[k] = commands - 1;
    end
    #1;
    cycle_end = int'(cycle);
    foreach (words_end[l])
      words_end[l] = link_words[l];
    drain("workload");
    if (cycle_start < 0 || cycle_end <= cycle_start) begin
      fail("workload: links never all busy");
      lowest = 0;
    end else begin
      lowest = 1000;
      for (int l = 0; l < LINKS; l++) begin
        rate = (words_end[l] - words_start[l]) * 1000 / (cycle_end - cycle_start);
        $display("link %0d: %0d words in %0d cycles", l, words_end[l] - words_start[l], cycle_end - cycle_start);
        if (rate < lowest)
          lowest = rate;
      end
    end
    $display("FIGURE link_rate_permille %0d", lowest);
    if (lowest < 1000)
      fail($sformatf("link rate %0d per mille under sustained load", lowest));
    check_counters();
  endtask

  // LATENCY
  task automatic one_window(input logic [63:0] first, input logic [63:0] last, input logic [15:0] mask,
                            input string phase, input logic [3:0] kind = TYPE_TRIGGER);
    send(first, last, mask, kind);
    wait_sent();
    drain(phase);
  endtask

  task automatic run_latency();
    count_base = 2;
    count_span = 3;
    configure_full_rate(MAP_MODULO);
    program_index(5, 0, 16);
    program_index(10, 0, 8);
    program_index(0, 0, 101);
    enable_router();
    judge_fragment_latency = 1'b1;
    time_requests = 1'b1;

    one_window(0, 7, 16'h0020, "latency pages");
    one_window(8, 15, 16'h0020, "latency burst", TYPE_BURST);
    one_window(0, 7, 16'h0400, "latency second buffer");
    one_window(3, 5, 16'h0400, "latency fetched");
    one_window(0, 99, 16'h0001, "latency long");
    // Slots 0 to 99 are fetched, so the next unfetched slot must still be found within the bound.
    one_window(0, 100, 16'h0001, "latency after fetched slots");
    one_window(4, 15, 16'h0020, "latency overlap");

    if (requests_seen == 0)
      fail("latency: no request seen");
    $display("FIGURE fragment_latency_cycles %0d", fragment_worst);
    $display("FIGURE request_latency_cycles %0d", request_worst);
    check_counters();
  endtask

  // MERGE
  task automatic run_merge();
    int blocked;
    count_base = 1;
    count_span = 3;
    configure_full_rate(MAP_MODULO);
    program_index(0, 0, 128);
    program_index(1, 0, 47);
    program_index(2, 0, 128);
    program_index(3, 72, 56);
    program_index(4, 0, 21);
    program_index(5, 0, 128);
    enable_router();

    // earlier start, equal mask
    send(105, 107, 16'h0008);
    send(100, 109, 16'h0008);
    // earlier start, mixed masks
    send(120, 122, 16'h0008);
    send(115, 125, 16'h0009, TYPE_BURST);
    wait_sent();
    drain("earlier windows");

    // overlapping and adjacent
    send(256 + 30, 256 + 35, 16'h0002);
    send(256 + 33, 256 + 40, 16'h0002);
    send(256 + 41, 256 + 44, 16'h0002);
    send(256 + 38, 256 + 42, 16'h0006);
    send(256 + 30, 256 + 44, 16'h0002);
    wait_sent();
    drain("overlapping windows");

    // back-to-back bursts
    for (int k = 0; k < 8; k++)
      send(512 + 2 * k, 512 + 2 * k + 1, 16'h0030, TYPE_BURST);
    wait_sent();
    drain("bursts");

    // one slot, masks 0x0001 then 0x0011
    send(512 + 20, 512 + 20, 16'h0001);
    send(512 + 20, 512 + 20, 16'h0011);
    wait_sent();
    drain("same slot");

    // table full: buffer 2 takes no request, so the head entry stays open
    req_ready_permille[2] = 0;
    send(768, 768 + 69, 16'h0004);
    for (int k = 0; k < 28; k++)
      send(768 + 72 + 2 * k, 768 + 72 + 2 * k, k % 3 == 0 ? 16'h0004 : (k % 3 == 1 ? 16'h000C : 16'h0024));
    blocked = trig_blocked;
    wait_cycles(600);
    if (trig_blocked - blocked < 20)
      fail("table full: trig_ready never fell");
    req_ready_permille[2] = 1000;
    wait_sent();
    drain("table full");

    // Sweep the arrival of an adjacent window so that one lands in the cycle in which the buffer
    // finishes, for one buffer of every group.
    program_index(1, 47, 81);
    program_index(4, 21, 107);
    for (int b = 10; b < 16; b++)
      if (b < 12 || b > 13)
        program_index(b, 0, 128);
    for (int g = 0; g < 4; g++) begin
      logic [15:0] single;
      logic [15:0] pair;
      logic [63:0] base;
      single = 16'd1 << (5 * g);
      pair = single | (16'd1 << ((5 * g) ^ 1));
      base = 64'(1024 + 128 * g);
      for (int t = 0; t < 16; t++) begin
        send(base + 64'(8 * t), base + 64'(8 * t + 3), single);
        wait_sent();
        repeat (t) @(posedge ts_clk);
        send(base + 64'(8 * t + 4), base + 64'(8 * t + 5), t % 4 == 3 ? pair : single);
        wait_sent();
        drain("merge at finish");
      end
    end

    // A second window of the same buffer a few slots past the first is a separate entry, so the
    // slots between them must not be requested.
    for (int g = 0; g < 4; g++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        logic [63:0] base;
        base = 64'(1536 + 128 * g + 16 * gap);
        send(base, base + 3, 16'd1 << (5 * g));
        send(base + 64'(4 + gap), base + 64'(6 + gap), 16'd1 << (5 * g));
        wait_sent();
        drain("window after a gap");
      end
    end

    // A window that advances the newest end while buffer 1 picks the slots of an older one.
    send(2048, 2048 + 40, 16'h0002);
    send(2048 + 120, 2048 + 121, 16'h0008);
    send(2048 + 44, 2048 + 46, 16'h0006);
    wait_sent();
    drain("advance while picking");
    send(2048, 2048 + 40, 16'h0002);
    send(2048 + 10, 2048 + 12, 16'h0004);
    wait_sent();
    drain("marks after advance");
    check_counters();

    table_capacity();
    table_refill();
    check_counters();

    // Enabling clears the newest end, so that the sweep can start at slot 0.
    disable_router();
    enable_router();
    compare_sweep();
    disable_router();
    set_page_shift(11);
    enable_router();
    compare_sweep();
    check_counters();
  endtask

  // SERIAL COMPARES
  // Each case sits on a slot boundary X with bit k set and the bits below clear, and keeps its
  // windows within 16 slots of X. Every compare between a slot below X and one at or above it is
  // then decided by bit k, or at the wrap and at the top bit by the top bit and the bits below.
  localparam int HIT_BUFFERS [6] = '{0, 5, 10, 15, 1, 14};
  localparam int END_BUFFER = 4;
  localparam int START_BUFFER = 11;

  function automatic logic [63:0] near(logic [63:0] boundary, int offset);
    return (boundary + 64'(offset)) & model.slot_mask();
  endfunction

  task automatic boundary_cases(input logic [63:0] boundary, input string phase);
    logic [15:0] hit_mask;
    logic [15:0] single;

    // Entries that end below X, a window past X that must advance the newest end and must not
    // extend any of them, and one that ends below X again, which must not move the newest end
    // back. The first entry keeps its buffer busy, so the later ones are still open.
    single = 16'd1 << END_BUFFER;
    send(near(boundary, -16), near(boundary, -12), single);
    for (int j = 0; j < 5; j++)
      send(near(boundary, -10 + 2 * j), near(boundary, -10 + 2 * j), single);
    send(near(boundary, 1), near(boundary, 1), single);
    send(near(boundary, -1), near(boundary, -1), single);
    wait_sent();
    drain({phase, ", entries below the boundary"});

    // Entries that start above X, then a window below X, which none of them may absorb.
    single = 16'd1 << START_BUFFER;
    send(near(boundary, 1), near(boundary, 5), single);
    for (int j = 0; j < 5; j++)
      send(near(boundary, 7 + 2 * j), near(boundary, 7 + 2 * j), single);
    send(near(boundary, -3), near(boundary, -1), single);
    wait_sent();
    drain({phase, ", entries above the boundary"});

    // An entry across X for each buffer, an entry after it for all of them, then a window from X
    // that must merge into the first. Merged, its slots are requested before those of the later
    // entry, and appended, after them.
    hit_mask = '0;
    foreach (HIT_BUFFERS[i]) begin
      hit_mask[HIT_BUFFERS[i]] = 1'b1;
      request_cycle[HIT_BUFFERS[i]].delete();
      send(near(boundary, -3), near(boundary, 1), 16'd1 << HIT_BUFFERS[i]);
    end
    send(near(boundary, 5), near(boundary, 6), hit_mask);
    foreach (HIT_BUFFERS[i])
      send(boundary, near(boundary, 3), 16'd1 << HIT_BUFFERS[i]);
    wait_sent();
    drain({phase, ", windows across the boundary"});
    foreach (HIT_BUFFERS[i]) begin
      int merged;
      int later;
      merged = slot_key(near(boundary, 3));
      later = slot_key(near(boundary, 5));
      if (!request_cycle[HIT_BUFFERS[i]].exists(merged) || !request_cycle[HIT_BUFFERS[i]].exists(later))
        continue;
      if (request_cycle[HIT_BUFFERS[i]][merged] > request_cycle[HIT_BUFFERS[i]][later])
        fail($sformatf("%s: buffer %0d took slot %h after slot %h, so the window from the boundary was not merged",
                       phase, HIT_BUFFERS[i], near(boundary, 3), near(boundary, 5)));
    end
  endtask

  // Boundaries in ascending slot order, so that each case advances the newest end. Bit 5 takes
  // slot 96 rather than 32, which would share slots with the case of bit 4.
  task automatic compare_sweep();
    int bits[$];
    bits = '{4, 6, 5};
    for (int k = 7; k < 48 - model.page_shift; k++)
      bits.push_back(k);
    foreach (bits[i])
      boundary_cases(bits[i] == 5 ? 64'd96 : 64'd1 << bits[i],
                     $sformatf("PAGE_SHIFT %0d, bit %0d", model.page_shift, bits[i]));
    boundary_cases(0, $sformatf("PAGE_SHIFT %0d, wrap", model.page_shift));
  endtask

  // TABLE CAPACITY
  // Buffer of each window. The first holds the head entry open, and windows that share a group or
  // a link are at least three takes apart, so the others meet no contention.
  localparam int TABLE_BUFFERS [16] = '{0, 5, 10, 15, 1, 4, 11, 14, 2, 7, 8, 13, 3, 6, 9, 12};
  localparam int FIFO_DEPTH = 8;

  // Every window that the model's table takes while the head is held must give its first request
  // before the head is let go.
  function automatic void release_table(string phase);
    table_hold = 1'b0;
    for (int id = table_hold_from; id < commands; id++)
      if (command_take.exists(id) && command_take[id] != TAKE_STALL && command_expected[id] > 0 &&
          command_seen[id] == 0)
        fail($sformatf("%s: window %0d of the table gave no request while the head was held", phase,
                       id - table_hold_from + 1));
  endfunction

  task automatic table_capacity();
    logic [63:0] base;
    int blocked;
    int spacing;
    base = 64'd2304;
    for (int k = 1; k < WINDOW_ENTRIES; k++)
      program_index(TABLE_BUFFERS[k], int'((base + 64'(100 + 2 * k)) % HISTORY), 1);

    // The FIFO is filled while the router is disabled, so that its windows leave it back to back.
    hold_ready(16'h0001, 1'b1);
    disable_router();
    table_hold_from = commands;
    table_hold = 1'b1;
    send(base, base + 99, 16'h0001);
    for (int k = 1; k < WINDOW_ENTRIES; k++)
      send(base + 64'(100 + 2 * k), base + 64'(100 + 2 * k), 16'd1 << TABLE_BUFFERS[k]);
    wait_cycles(FIFO_DEPTH * 3);
    enable_router();
    wait_sent();
    wait_cycles(60);
    if (!model.table_full())
      fail("bench: the capacity windows do not fill the model's table");

    // Windows taken in successive cycles give their first requests in successive cycles.
    for (int k = 1; k < WINDOW_ENTRIES && k < FIFO_DEPTH; k++) begin
      if (command_seen[table_hold_from + k] == 0) begin
        fail($sformatf("table capacity: window %0d was not taken in the cycle after window %0d", k + 1, k));
        continue;
      end
      if (verbose)
        $display("table capacity: window %0d first request in cycle %0d", k + 1, command_first[table_hold_from + k]);
      if (k == 1 || command_seen[table_hold_from + k - 1] == 0)
        continue;
      spacing = command_first[table_hold_from + k] - command_first[table_hold_from + k - 1];
      if (spacing != 1)
        fail($sformatf("table capacity: window %0d gave its first request %0d cycles after window %0d",
                       k + 1, spacing, k));
    end

    // Windows inside the head entry, which would merge, wait while the table is full.
    blocked = trig_blocked;
    for (int k = 0; k < 2 * FIFO_DEPTH; k++)
      send(base + 64'(k), base + 64'(k), 16'h0001);
    wait_cycles(300);
    if (trig_blocked - blocked < 40)
      fail("table capacity: windows that would merge into a full table were taken");
    release_table("table capacity");
    hold_ready(16'h0001, 1'b0);
    wait_sent();
    drain("table capacity");
  endtask

  // A buffer that has left every entry waits at the tail, which is then also the head's place.
  task automatic table_refill();
    logic [63:0] base;
    int waiting_buffer;
    int merging_buffer;
    base = 64'd2432;
    waiting_buffer = TABLE_BUFFERS[WINDOW_ENTRIES - 1];
    merging_buffer = TABLE_BUFFERS[1];
    for (int k = 2; k < WINDOW_ENTRIES; k++)
      program_index(TABLE_BUFFERS[k], int'((base + 64'(100 + k)) % HISTORY), 1);
    program_index(waiting_buffer, int'((base + 126) % HISTORY), 1);

    // Three windows that retire move the head to another place.
    for (int k = 0; k < 3; k++)
      send(base - 64'(12 - 2 * k), base - 64'(12 - 2 * k), 16'h0400);
    wait_sent();
    drain("table before refill");

    // Fill: the head held open, an entry that is still issuing when the next windows arrive but
    // finished well before the head is let go, and one-slot windows, the last of them for the
    // waiting buffer.
    hold_ready(16'h0001, 1'b1);
    table_hold_from = commands;
    table_hold = 1'b1;
    send(base, base + 99, 16'h0001);
    send(base + 100, base + 119, 16'd1 << merging_buffer);
    for (int k = 2; k < WINDOW_ENTRIES; k++)
      send(base + 64'(100 + k), base + 64'(100 + k), 16'd1 << TABLE_BUFFERS[k]);

    // Behind them, a window adjacent to the open long entry, which would merge, and one for the
    // waiting buffer.
    send(base + 120, base + 123, 16'd1 << merging_buffer);
    send(base + 126, base + 126, 16'd1 << waiting_buffer);
    wait_sent();
    wait_cycles(300);
    if (!model.table_full() || model.waiting.size() != 2)
      fail("bench: the refill windows do not fill the model's table");
    release_table("table refill");
    hold_ready(16'h0001, 1'b0);
    drain("table refill");
  endtask

  // LINK STALL
  task automatic run_link_stall();
    int ids[$];
    int words_start [LINKS];
    int words_end [LINKS];
    int cycle_start;
    int cycle_end;
    int rate;
    int stall_start;
    logic [63:0] base;
    count_base = 6;
    count_span = 6;
    configure_full_rate(MAP_GROUP);
    for (int b = 0; b < BUFFERS; b++)
      program_index(b, 0, 16);
    enable_router();

    // link 1 carries buffers 4 to 7
    link_hold[1] = 1'b1;
    stall_start = int'(cycle);
    send(0, 15, 16'h00F0);
    wait_sent();

    // request latency of lone windows on the other links
    time_requests = 1'b1;
    send(0, 1, 16'h0200);
    wait_sent();
    wait_cycles(60);
    send(0, 1, 16'h2000);
    wait_sent();
    wait_cycles(60);
    send(0, 1, 16'h0004);
    wait_sent();
    wait_cycles(60);
    time_requests = 1'b0;

    // sustained load on links 0, 2 and 3
    cycle_start = -1;
    for (int k = 0; k < 24; k++) begin
      while (k >= 3 && !command_done(ids[k - 3])) begin
        @(posedge core_clk);
        if (k == 6 && cycle_start < 0) begin
          #1;
          cycle_start = int'(cycle);
          foreach (words_start[l])
            words_start[l] = link_words[l];
        end
      end
      base = 64'(128 * (k / 4) + 4 * (k % 4));
      send(base, base + 3, 16'hFF0F);
      wait_sent();
      ids.push_back(commands - 1);
    end
    #1;
    cycle_end = int'(cycle);
    foreach (words_end[l])
      words_end[l] = link_words[l];
    if (cycle_start < 0) begin
      fail("link stall: the load never backed up");
      cycle_start = stall_start;
    end
    for (int l = 0; l < LINKS; l++) begin
      if (l == 1)
        continue;
      rate = (words_end[l] - words_start[l]) * 1000 / (cycle_end - cycle_start);
      $display("link %0d during the stall: %0d per mille", l, rate);
      if (rate < 1000)
        fail($sformatf("link %0d rate %0d per mille while link 1 stalls", l, rate));
    end
    if (words_end[1] != words_start[1])
      fail("link 1 carried words while not ready");
    while (int'(cycle) - stall_start < 4000)
      @(posedge core_clk);
    link_hold[1] = 1'b0;
    drain("link stall");
    link_drop_sweep();
    check_counters();
  endtask

  // ONE-CYCLE LINK DROP
  // Buffer 0 alone on link 0 sends frames of 40 payload words back to back. In frame p the link
  // is not ready for exactly one cycle, while word p of the frame waits, and the last frame has
  // no drop. Every other cycle from the first header to the last CRC must carry a word.
  localparam int DROP_PAYLOAD = 40;
  localparam int DROP_FRAME = DROP_PAYLOAD + 3;

  task automatic link_drop_sweep();
    logic [63:0] base;
    int frame;
    int place;
    int waited;
    int drop_cycle;
    bit dropped;
    for (int i = 0; i <= DROP_FRAME; i++)
      program_descriptor(0, 16 + i, descriptor_word(0, 16 + i, DROP_PAYLOAD));
    base = 64'd1040;
    send(base, base + 64'(DROP_FRAME), 16'h0001);

    // The link port is read 2 ns after each edge, where it holds what the next edge takes.
    frame = 0;
    place = 0;
    dropped = 1'b0;
    drop_cycle = 0;
    waited = 0;
    while (frame <= DROP_FRAME && waited < 5000) begin
      @(posedge core_clk);
      #2;
      waited++;
      link_ready_cut[0] = 1'b0;
      if (!link_valid[0]) begin
        if (link_ready[0] && place > 0)
          fail($sformatf("link drop: link 0 ready and idle at word %0d of frame %0d, %0d cycles after the last drop",
                         place, frame, waited - drop_cycle));
        else if (link_ready[0] && frame > 0)
          fail($sformatf("link drop: link 0 ready and idle between frames %0d and %0d, %0d cycles after the last drop",
                         frame - 1, frame, waited - drop_cycle));
        continue;
      end
      if (frame < DROP_FRAME && place == frame && !dropped) begin
        link_ready_cut[0] = 1'b1;
        dropped = 1'b1;
        drop_cycle = waited;
        continue;
      end
      place++;
      if (place == DROP_FRAME) begin
        place = 0;
        frame++;
        dropped = 1'b0;
      end
    end
    if (frame <= DROP_FRAME)
      fail($sformatf("link drop: %0d of %0d frames left link 0", frame, DROP_FRAME + 1));
    drain("one-cycle link drops");
  endtask

  // RESETS
  logic [63:0] reset_base = 0;

  task automatic start_traffic(input logic [15:0] mask, input int slots);
    for (int k = 0; k < 3; k++) begin
      send(reset_base, reset_base + 64'(slots - 1), mask, k == 1 ? TYPE_BURST : TYPE_TRIGGER);
      reset_base += 64'(slots);
    end
    wait_sent();
  endtask

  task automatic next_region();
    reset_base = (reset_base + 64'd128) & ~64'd127;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    int held;
    count_base = 2;
    count_span = 4;
    set_link_map(MAP_MODULO);
    set_buckets(3, 16, 16, 4096);
    program_index(0, 0, 64);
    program_index(5, 0, 64);
    program_index(9, 0, 64);
    program_index(12, 0, 64);
    program_index(3, 0, 16);
    program_index(6, 0, 16);
    program_index(15, 0, 16);

    // The windows below stay within the first 64 entries of each buffer's history.
    invalidate_index(3, 16, 48);
    invalidate_index(6, 16, 48);
    invalidate_index(15, 16, 48);
    for (int b = 0; b < BUFFERS; b++)
      if (!(b inside {0, 3, 5, 6, 9, 12, 15}))
        invalidate_index(b, 0, 64);
    enable_router();

    // core reset alone, in mid-traffic
    start_traffic(16'h1249, 4);
    wait_cycles(20 + int'($urandom_range(120)));
    if (requests_seen == 0)
      fail("resets: no traffic before the core reset");
    off_edge();
    fork
      pulse_resets(1'b1, 1'b0, 1'b0);
      begin
        #2;
        read_register(ADDR_DROP_COUNT, 32'd0, RESP_SLVERR);
      end
    join
    send(reset_base, reset_base + 1, 16'h0001);
    access(1'b1, ADDR_LAST_TRIGGER, 32'd0, 4'd0, data, response);
    if (!((response == RESP_OKAY && (data == 32'd0 || data == {20'd0, model.last_trigger})) ||
          (response == RESP_SLVERR && data == 32'd0)))
      fail($sformatf("LAST_TRIGGER after core reset: %h response %b", data, response));
    read_register(ADDR_CONTROL, 32'd1);
    wait_sent();
    drain("after core reset");
    check_counters();
    next_region();

    // AXI reset alone: the configuration returns to reset values, and the router takes no command
    disable_router();
    set_link_map(32'd0);
    set_buckets(2, 16, 16, 4096);
    enable_router();
    start_traffic(16'h1248, 4);
    wait_cycles(40 + int'($urandom_range(60)));
    off_edge();
    held = commands;
    fork
      pulse_resets(1'b0, 1'b1, 1'b0);
      begin
        for (int k = 0; k < 12; k++)
          send(reset_base + 64'(2 * k), reset_base + 64'(2 * k), 16'h1000);
      end
    join
    read_register(ADDR_CONTROL, 32'd0);
    read_register(ADDR_PAGE_SHIFT, 32'd4);
    read_register(ADDR_LINK_MAP, 32'd0);
    read_register(ADDR_BUFFER_BUCKET, 32'd0);
    read_register(ADDR_LINK_BUCKET + 16'd12, 32'd0);
    wait_cycles(100);
    if (commands - held == 0 || commands - held > 8)
      fail($sformatf("%0d commands taken while disabled", commands - held));
    if (source.idle())
      fail("trig_ready did not fall while the router was disabled");
    set_buckets(2, 16, 16, 4096);
    enable_router();
    wait_sent();
    drain("after AXI reset");
    check_counters();
    reset_base += 64'd24;
    next_region();

    // Timing-system reset alone, with commands flowing. Gaps keep the table from filling, which
    // the merge run covers, so that this phase judges the reset alone.
    disable_router();
    set_link_map(MAP_MODULO);
    set_buckets(16, 64, 16, 4096);
    enable_router();
    source.gap_permille = 750;
    for (int k = 0; k < 16; k++)
      send(reset_base + 64'(3 * k), reset_base + 64'(3 * k) + 1, k % 2 == 1 ? 16'h0020 : 16'h0201);
    wait_cycles(10 + int'($urandom_range(40)));
    off_edge();
    pulse_resets(1'b0, 1'b0, 1'b1);
    access(1'b1, ADDR_LAST_TRIGGER, 32'd0, 4'd0, data, response);
    if (response != RESP_OKAY)
      fail("read after timing-system reset refused");
    wait_sent();
    drain("after timing-system reset");
    source.gap_permille = 0;
    reset_base += 64'd48;
    next_region();

    // all three together
    start_traffic(16'h9249, 3);
    wait_cycles(10 + int'($urandom_range(80)));
    off_edge();
    pulse_resets(1'b1, 1'b1, 1'b1);
    read_register(ADDR_CONTROL, 32'd0);
    set_link_map(MAP_MODULO);
    set_buckets(16, 64, 16, 4096);
    enable_router();
    send(reset_base, reset_base + 2, 16'h0021);
    wait_sent();
    drain("after all resets");
    check_counters();
    next_region();

    // Core and timing-system resets, each of the minimum length, that overlap for 5 ns only, in
    // both orders. The FIFO pointers are cleared in the overlap alone, and the FIFO must then pass
    // a command offered as soon as trig_ready rises.
    for (int order = 0; order < 2; order++) begin
      start_traffic(16'h0201, 2);
      wait_cycles(10 + int'($urandom_range(30)));
      off_edge();
      fork
        pulse_resets(order == 0, 1'b0, order == 1);
        begin
          #(RESET_LENGTH - 5.0);
          pulse_resets(order == 1, 1'b0, order == 0);
        end
      join
      send(reset_base, reset_base + 1, 16'h0020);
      wait_sent();
      drain("after overlapping resets");
      check_counters();
      next_region();
    end

    // Sweep each FIFO reset over the cycles of one command crossing; base slots 256 apart, so a
    // stale command read again would fall outside the history and count a drop.
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 14; k++) begin
        reset_base = 64'(256 * (k + 16 * side + 8));
        @(posedge ts_clk);
        #1;
        send(reset_base, reset_base + 1, 16'h0020);
        // offered after the next ts_clk edge and taken at the one after, so this starts 6 ns early
        @(posedge ts_clk);
        #(10.0 + 3.9 * k);
        if (side == 0)
          pulse_resets(1'b0, 1'b0, 1'b1);
        else
          pulse_resets(1'b1, 1'b0, 1'b0);
        send(reset_base + 4, reset_base + 5, 16'h0020);
        wait_sent();
        drain("reset sweep");
      end
    end
    check_counters();
    reset_cases();
    core_reset_trig_ready();
    axi_reset_at_decode();
    stalled_decode_cases();
  endtask

  // TRIG_READY AT A CORE RESET
  // The core reset alone falls at points spread over the ts_clk period while commands are
  // offered back to back, and once while ts_clk is stopped. trig_ready may change only at rising
  // edges of ts_clk, must be low from the fourth edge after the fall, and the commands taken
  // before then are discarded with the rest of the FIFO.
  localparam int TRIG_READY_EDGES = 4;

  task automatic core_reset_trig_ready();
    for (int k = 0; k < 8; k++)
      core_reset_on_ts(0.5 + 2.0 * k, 0.0);
    core_reset_on_ts(30.0, 100.0);
    check_counters();
  endtask

  // The reset falls at phase after the ts_clk edge that takes the second command. With stopped
  // above 0, ts_clk is held low from just after that edge until stopped after the fall, and the
  // reset is that much longer, so that it still spans the minimum length of running ts_clk.
  task automatic core_reset_on_ts(input realtime phase, input realtime stopped);
    int taken;
    int edges;
    int low_edge;
    int taken_in_reset;
    for (int k = 0; k < 8; k++)
      send(reset_base + 64'(k), reset_base + 64'(k), 16'h0020);
    taken = commands;
    wait (commands >= taken + 2);
    trig_ready_on_edges = 1'b1;
    if (stopped > 0.0) begin
      #1;
      ts_clk_stopped = 1'b1;
      #(phase - 1.0);
    end else begin
      #(phase);
    end
    if (!trig_ready || !trig_valid)
      fail("bench: no command offered to an open FIFO as the core reset falls");
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, RESET_LENGTH + stopped);
      begin
        #(stopped);
        ts_clk_stopped = 1'b0;
      end
      begin
        taken = commands;
        edges = 0;
        low_edge = 0;
        while (low_edge == 0 && edges < 16) begin
          @(posedge ts_clk);
          edges++;
          #1;
          if (!trig_ready)
            low_edge = edges;
        end
        taken_in_reset = commands - taken;
      end
    join
    $display("core reset %.1f ns after a ts_clk edge, ts_clk stopped %.1f ns: trig_ready low from edge %0d, %0d taken",
             phase, stopped, low_edge, taken_in_reset);
    if (low_edge == 0 || low_edge > TRIG_READY_EDGES)
      fail($sformatf("trig_ready still high %0d ts_clk edges after a core reset", TRIG_READY_EDGES));
    wait_sent();
    drain("trig_ready at a core reset");
    trig_ready_on_edges = 1'b0;
    next_region();
  endtask

  // AXI RESET AT DECODE
  // At PAGE_SHIFT 5 a command for buffer 13 covers three slots, and at the reset value of 4 it
  // would cover five slots, whose index entries are valid too. The AXI reset falls at 30 points
  // over the command's crossing. The command either leaves the FIFO before ENABLE falls, or waits
  // there until ENABLE is set again, and is decoded at PAGE_SHIFT 5 both ways, so the buffer
  // must get exactly the three requests of PAGE_SHIFT 5.
  task automatic axi_reset_at_decode();
    logic [63:0] slot;
    logic [47:0] start_time;
    int taken;
    int requests;
    int wrong;
    wrong = 0;
    for (int i = 64; i < 69; i++)
      program_descriptor(13, i, descriptor_word(13, i, 2));
    for (int i = 96; i < 99; i++)
      program_descriptor(13, i, descriptor_word(13, i, 2));
    disable_router();
    set_page_shift(5);
    configure_decode_case();

    for (int edge_number = 1; edge_number <= 6; edge_number++) begin
      for (int step = 0; step < 5; step++) begin
        slot = 64'(128 * (8 * edge_number + step) + 96);
        start_time = 48'(slot << 5);
        requests = granted[13];
        taken = commands;
        trigger_number++;
        source.push(command_word(start_time, start_time + 48'd64, 16'h2000, TYPE_TRIGGER, trigger_number));
        wait (commands > taken);
        repeat (edge_number) @(posedge core_clk);
        #(period_ns * (0.05 + 0.2 * step));
        pulse_resets(1'b0, 1'b1, 1'b0);
        set_page_shift(5);
        configure_decode_case();
        drain("AXI reset at decode");
        if (granted[13] - requests != 3) begin
          wrong++;
          fail($sformatf("AXI reset %0d core edges and %.2f ns after the command was taken: %0d requests, expected 3",
                         edge_number, period_ns * (0.05 + 0.2 * step), granted[13] - requests));
        end
      end
    end
    $display("AXI reset at decode: %0d of 30 reset times gave other requests than the three of PAGE_SHIFT 5", wrong);
    disable_router();
    set_page_shift(4);
    restore_configuration();
    check_counters();
  endtask

  task automatic configure_decode_case();
    set_link_map(32'd0);
    set_buffer_bucket(13, 16, 64);
    set_link_bucket(0, 16, 4096);
    enable_router();
  endtask

  // PAGE_SHIFT CHANGE AT A STALLED DECODE
  // Buffer 0 takes no request and its window is longer than its request queue, so the head entry
  // stays open and seven one-slot windows fill the table behind it. The ninth window waits for the merger, the tenth command waits in decode and
  // eight more fill the FIFO. ENABLE then falls and PAGE_SHIFT changes, by a write or by an AXI
  // reset, and the table drains with ENABLE clear. The ninth and tenth must be requested with the
  // slots of the old PAGE_SHIFT. The eight are decoded with the new one once ENABLE is set again,
  // and lie below the history of the old newest end, so they are requested only if the enable
  // cleared it.
  localparam int STALL_BUFFERS [WINDOW_ENTRIES + 2] = '{0, 5, 10, 15, 1, 4, 11, 14, 9, 13};
  localparam int FILL_BUFFER = 6;
  localparam int FILL_COMMANDS = FIFO_DEPTH + 2;
  localparam logic [63:0] STALL_BASE = 64'd5120;
  localparam logic [63:0] FILL_BASE = 64'd2560;

  function automatic logic [63:0] stall_first(int k);
    if (k == 0)
      return STALL_BASE;
    if (k < WINDOW_ENTRIES)
      return STALL_BASE + 64'(100 + 2 * k);
    return STALL_BASE + 64'(k == WINDOW_ENTRIES ? 120 : 124);
  endfunction

  function automatic logic [63:0] stall_last(int k);
    if (k == 0)
      return STALL_BASE + 64'd99;
    if (k < WINDOW_ENTRIES)
      return stall_first(k);
    return STALL_BASE + 64'(k == WINDOW_ENTRIES ? 121 : 126);
  endfunction

  function automatic logic [127:0] shifted_command(logic [63:0] first, logic [63:0] last, int buffer,
                                                   int shift);
    trigger_number++;
    return command_word(48'(first << shift) + 48'd1, 48'(last << shift) + 48'((64'd1 << shift) - 64'd1),
                        16'd1 << buffer, TYPE_TRIGGER, trigger_number);
  endfunction

  task automatic stalled_decode_cases();
    int entry;
    for (int k = 0; k < WINDOW_ENTRIES + 2; k++)
      for (logic [63:0] slot = stall_first(k); slot <= stall_last(k); slot++) begin
        entry = int'(slot % HISTORY);
        program_descriptor(STALL_BUFFERS[k], entry, descriptor_word(STALL_BUFFERS[k], entry, 1));
      end
    for (int k = 0; k < FILL_COMMANDS; k++) begin
      entry = int'((FILL_BASE + 64'(2 * k)) % HISTORY);
      program_descriptor(FILL_BUFFER, entry, descriptor_word(FILL_BUFFER, entry, 1));
    end
    page_shift_at_stalled_decode(1'b0, 4, 6);
    page_shift_at_stalled_decode(1'b1, 6, 4);
    check_counters();
  endtask

  task automatic page_shift_at_stalled_decode(input bit axi, input int old_shift, input int new_shift);
    string phase;
    int in_fifo;
    int waited;
    if (axi)
      phase = $sformatf("PAGE_SHIFT %0d to %0d by an AXI reset at a stalled decode", old_shift, new_shift);
    else
      phase = $sformatf("PAGE_SHIFT %0d to %0d by a write at a stalled decode", old_shift, new_shift);
    disable_router();
    set_page_shift(old_shift);
    enable_router();

    // fill
    hold_ready(16'h0001, 1'b1);
    table_hold_from = commands;
    table_hold = 1'b1;
    defer_from = commands + WINDOW_ENTRIES + 2;
    for (int k = 0; k < WINDOW_ENTRIES + 2; k++)
      source.push(shifted_command(stall_first(k), stall_last(k), STALL_BUFFERS[k], old_shift));
    for (int k = 0; k < FILL_COMMANDS; k++)
      source.push(shifted_command(FILL_BASE + 64'(2 * k), FILL_BASE + 64'(2 * k), FILL_BUFFER, new_shift));
    wait_cycles(100);
    in_fifo = commands - table_hold_from - (WINDOW_ENTRIES + 2);
    if (trig_ready || source.idle())
      fail($sformatf("%s: trig_ready high behind a full table", phase));
    if (in_fifo != FIFO_DEPTH)
      fail($sformatf("%s: %0d commands left the FIFO behind a full table, expected %0d", phase,
                     commands - table_hold_from - FIFO_DEPTH, WINDOW_ENTRIES + 2));

    // change
    if (axi) begin
      off_edge();
      pulse_resets(1'b0, 1'b1, 1'b0);
      set_buckets(16, 64, 16, 4096);
    end else begin
      disable_router();
      set_page_shift(new_shift);
    end
    if (model.page_shift != new_shift)
      fail($sformatf("bench: PAGE_SHIFT %0d after the change, expected %0d", model.page_shift, new_shift));
    wait_cycles(20);

    // drain with ENABLE clear
    release_table(phase);
    hold_ready(16'h0001, 1'b0);
    waited = 0;
    while (pending_required() != 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (pending_required() != 0)
      report_missing({phase, ", ENABLE clear"});
    wait_cycles(20);

    // the FIFO at the new PAGE_SHIFT
    defer_from = 32'h7FFF_FFFF;
    enable_router();
    drain(phase);
  endtask

  // AXI
  function automatic logic [31:0] bucket_pattern(int index);
    return {16'(16'h1F00 + 16'h1357 * index), 8'(index + 1), 8'(8'h11 * index + 8'h05)};
  endfunction

  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] new_word;
    logic [63:0] slot;
    count_base = 2;
    count_span = 2;

    // reset values
    read_register(ADDR_CONTROL, 32'd0);
    read_register(ADDR_PAGE_SHIFT, 32'd4);
    read_register(ADDR_LINK_MAP, 32'd0);
    read_register(ADDR_STALE_COUNT, 32'd0);
    for (int b = 0; b < BUFFERS; b++)
      read_register(ADDR_BUFFER_BUCKET + 16'(4 * b), 32'd0);
    for (int l = 0; l < LINKS; l++)
      read_register(ADDR_LINK_BUCKET + 16'(4 * l), 32'd0);
    check_counters();

    // Every bucket register holds its own value.
    for (int b = 0; b < BUFFERS; b++)
      write_register(ADDR_BUFFER_BUCKET + 16'(4 * b), bucket_pattern(b));
    for (int l = 0; l < LINKS; l++)
      write_register(ADDR_LINK_BUCKET + 16'(4 * l), bucket_pattern(BUFFERS + l));
    for (int b = 0; b < BUFFERS; b++)
      read_register(ADDR_BUFFER_BUCKET + 16'(4 * b), bucket_pattern(b) & 32'hFFFF_00FF);
    for (int l = 0; l < LINKS; l++)
      read_register(ADDR_LINK_BUCKET + 16'(4 * l), bucket_pattern(BUFFERS + l) & 32'hFFFF_00FF);
    for (int b = 0; b < BUFFERS; b++)
      write_register(ADDR_BUFFER_BUCKET + 16'(4 * b), 32'd0);
    for (int l = 0; l < LINKS; l++)
      write_register(ADDR_LINK_BUCKET + 16'(4 * l), 32'd0);

    // unmapped addresses
    read_register(16'h000C, 0, RESP_DECERR);
    read_register(16'h0028, 0, RESP_DECERR);
    read_register(16'h00FC, 0, RESP_DECERR);
    read_register(16'h0150, 0, RESP_DECERR);
    read_register(16'h1FFC, 0, RESP_DECERR);
    read_register(16'h4000, 0, RESP_DECERR);
    read_register(16'hFFFC, 0, RESP_DECERR);
    write_register(16'h000C, 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
    write_register(16'h0150, 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
    write_register(16'h8000, 32'hFFFF_FFFF, 4'hF, RESP_DECERR);
    read_register(ADDR_CONTROL, 32'd0);
    read_register(ADDR_LINK_BUCKET + 16'd12, 32'd0);

    // strobes
    master.data_lead = 2;
    write_register(ADDR_LINK_MAP, 32'hFFFF_FFFF);
    read_register(ADDR_LINK_MAP, 32'hFFFF_FFFF);
    master.data_lead = -2;
    write_register(ADDR_LINK_MAP, 32'h1234_5678, 4'b0101);
    read_register(ADDR_LINK_MAP, 32'hFF34_FF78);
    master.data_lead = 0;
    write_register(ADDR_LINK_MAP, 32'h0000_0000, 4'b1000);
    read_register(ADDR_LINK_MAP, 32'h0034_FF78);
    write_register(ADDR_BUFFER_BUCKET + 16'd12, 32'hABCD_EF12);
    read_register(ADDR_BUFFER_BUCKET + 16'd12, 32'hABCD_0012);
    write_register(ADDR_BUFFER_BUCKET + 16'd12, 32'h0000_0000, 4'b0010);
    read_register(ADDR_BUFFER_BUCKET + 16'd12, 32'hABCD_0012);
    write_register(ADDR_BUFFER_BUCKET + 16'd12, 32'h5500_0000, 4'b1000);
    read_register(ADDR_BUFFER_BUCKET + 16'd12, 32'h55CD_0012);
    write_register(ADDR_LINK_BUCKET + 16'd8, 32'h0102_0304, 4'b0001);
    read_register(ADDR_LINK_BUCKET + 16'd8, 32'h0000_0004);
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_register(ADDR_CONTROL, 32'd0);

    // PAGE_SHIFT range
    write_register(ADDR_PAGE_SHIFT, 32'd3, 4'hF, RESP_SLVERR);
    read_register(ADDR_PAGE_SHIFT, 32'd4);
    write_register(ADDR_PAGE_SHIFT, 32'd12, 4'hF, RESP_SLVERR);
    write_register(ADDR_PAGE_SHIFT, 32'd0, 4'hF, RESP_SLVERR);
    write_register(ADDR_PAGE_SHIFT, 32'd15, 4'hF, RESP_SLVERR);
    read_register(ADDR_PAGE_SHIFT, 32'd4);
    write_register(ADDR_PAGE_SHIFT, 32'd11);
    read_register(ADDR_PAGE_SHIFT, 32'd11);
    write_register(ADDR_PAGE_SHIFT, 32'h0000_0107);
    read_register(ADDR_PAGE_SHIFT, 32'd7);
    write_register(ADDR_PAGE_SHIFT, 32'd4);
    read_register(ADDR_PAGE_SHIFT, 32'd4);

    // static fields while enabled
    set_link_map(MAP_MODULO);
    set_buckets(16, 4096, 16, 4096);
    enable_router();
    read_register(ADDR_CONTROL, 32'd1);
    write_register(ADDR_PAGE_SHIFT, 32'd6, 4'hF, RESP_SLVERR);
    read_register(ADDR_PAGE_SHIFT, 32'd4);
    write_register(ADDR_LINK_MAP, 32'h0, 4'hF, RESP_SLVERR);
    write_register(ADDR_LINK_MAP, 32'hFFFF_FFFF, 4'b0001, RESP_SLVERR);
    read_register(ADDR_LINK_MAP, MAP_MODULO);
    write_register(ADDR_LINK_BUCKET, {16'd4096, 8'd0, 8'd16});
    read_register(ADDR_LINK_BUCKET, {16'd4096, 8'd0, 8'd16});

    // index words
    program_index(6, 0, 16);
    for (int i = 0; i < 4; i++)
      read_register(16'(index_address(6, i)), model.index[6][i]);
    write_register(16'(index_address(6, 3)), 32'h0000_0000, 4'b1100);
    model.index[6][3] = model.index[6][3] & 32'h0000_FFFF;
    read_register(16'(index_address(6, 3)), model.index[6][3]);
    one_window(0, 7, 16'h0040, "index strobes");
    program_descriptor(15, 127, descriptor_word(15, 127, 3));
    read_register(16'(index_address(15, 127)), model.index[15][127]);

    // Index write against the descriptor read of the same word, swept over the cycles around it.
    for (int t = 0; t < 12; t++) begin
      slot = 64'(128 * (t + 1) + 10);
      new_word = descriptor_word(6, 10, 2 + (t % 2) * 3);
      new_word[30:20] = 11'(t);
      collision_word[6] = new_word;
      collision_phase = 1'b1;
      send(slot, slot, 16'h0040);
      wait_sent();
      repeat (t / 2) @(posedge core_clk);
      program_descriptor(6, 10, new_word);
      collision_phase = 1'b0;
      drain("index collision");
      read_register(16'(index_address(6, 10)), new_word);
    end
    one_window(64'(128 * 14 + 8), 64'(128 * 14 + 11), 16'h0040, "after index writes");

    // SLVERR for core registers while the core is in reset
    off_edge();
    core_rst_n = 1'b0;
    bench_core_reset();
    read_register(ADDR_CLAMP_COUNT, 32'd0, RESP_SLVERR);
    read_register(ADDR_STALE_COUNT, 32'd0, RESP_SLVERR);
    read_register(16'(index_address(6, 3)), 32'd0, RESP_SLVERR);
    write_register(16'(index_address(6, 4)), 32'h8000_0101, 4'hF, RESP_SLVERR);
    read_register(ADDR_CONTROL, 32'd1);
    read_register(ADDR_PAGE_SHIFT, 32'd4);
    write_register(ADDR_BUFFER_BUCKET, {16'd4096, 8'd0, 8'd16});
    read_register(ADDR_BUFFER_BUCKET, {16'd4096, 8'd0, 8'd16});
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    wait_cycles(8);
    access(1'b1, 16'(index_address(6, 4)), 32'd0, 4'd0, data, response);
    if (response != RESP_OKAY || (data != 32'h8000_0101 && data != model.index[6][4]))
      fail($sformatf("index word after a write in core reset: %h response %b", data, response));
    program_descriptor(6, 4, descriptor_word(6, 4, 3));

    // core reset asserted while an index read is in flight
    fork
      begin
        access(1'b1, 16'(index_address(6, 5)), 32'd0, 4'd0, data, response);
        if (response != RESP_SLVERR || data != 32'd0)
          fail($sformatf("index read cut by a core reset: %h response %b", data, response));
      end
      begin
        do
          @(posedge core_clk);
        while (!(axi_phase && axi_arvalid && axi_arready));
        #2;
        core_rst_n = 1'b0;
        bench_core_reset();
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
      end
    join
    wait_cycles(8);
    read_register(16'(index_address(6, 5)), model.index[6][5]);
    one_window(64'(128 * 15), 64'(128 * 15 + 7), 16'h0040, "after core reset in access");
    check_counters();
    echo_move_case();
  endtask

  // ECHO WORD AGAINST A LINK MOVE
  // Buffer 3's last fragment left on link 0, and LINK_MAP then put every buffer on link 3, where
  // buffer 12 or buffer 3 itself was served last. The map is written back to 0 as buffer 3 presents
  // its next echo word, with the echo word swept from a few cycles before the write to a few after
  // it. The fragment must leave once, on link 0 or on link 3.
  task automatic echo_move_case();
    logic [63:0] base;
    int offset;
    int waited;
    bit covered [int];
    for (int i = 0; i < 48; i++) begin
      program_descriptor(3, i, descriptor_word(3, i, 2 + i % 3));
      program_descriptor(12, i, descriptor_word(12, i, 2));
    end
    for (int trial = 0; trial < 24 && errors == 0; trial++) begin
      base = 64'(2 * trial);

      // a fragment on link 0
      disable_router();
      set_link_map(32'd0);
      enable_router();
      one_window(base, base, 16'h0008, "echo move, fragment on link 0");

      // the next request held at the port, with every buffer on link 3
      disable_router();
      set_link_map(32'hFFFF_FFFF);
      enable_router();
      if (trial % 2 == 0)
        one_window(base, base, 16'h1000, "echo move, other buffer on link 3");
      hold_ready(16'h0008, 1'b1);
      send(base + 1, base + 1, 16'h0008);
      wait_sent();
      waited = 0;
      while (!buf_req_valid[3] && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      disable_router();

      // The request is taken at edge t and the echo word shown from the cycle after it.
      fork
        set_link_map(32'd0);
        begin
          repeat (trial / 2) @(posedge core_clk);
          #1;
          hold_ready(16'h0008, 1'b0);
        end
      join
      drain("echo word against a link move");
      offset = take_edge[3] - link_moved_edge;
      covered[offset] = 1'b1;
      if (verbose)
        $display("echo move: request taken %0d edges after the LINK_MAP write", offset);
    end
    for (int k = -3; k <= 6; k++)
      if (errors == 0 && !covered.exists(k))
        fail($sformatf("echo move: no trial took the request %0d edges after the LINK_MAP write", k));
    check_counters();
  endtask


  // PACING
  task automatic run_pacing();
    int expected [4];
    int link_counts [BUFFERS];
    logic [31:0] descriptor;
    count_base = 3;
    count_span = 1;
    set_link_map(MAP_MODULO);
    for (int l = 0; l < LINKS; l++)
      set_link_bucket(l, 255, 16'hFFFF);
    // Each link has two buffers at one sixteenth and two at two sixteenths of a word per cycle,
    // placed so that no two buffers whose addresses differ in one bit share a rate and depth.
    // A link then carries about 0.75 words per cycle, so only the buffer buckets pace.
    for (int b = 0; b < BUFFERS; b++)
      set_buffer_bucket(b, 1 + (b / 4 + b % 4 + b / 8) % 2, 3 + b % 3);
    for (int b = 0; b < BUFFERS; b++)
      program_index(b, 0, 64);
    enable_router();
    wait_cycles(200);
    bucket_check = 1'b1;
    pace_check = 1'b1;
    pace_count = '{default: 3};
    granted = '{default: 0};
    send(0, 63, 16'hFFFF);
    wait_sent();
    drain("paced buffers", 8000);
    bucket_check = 1'b0;
    pace_check = 1'b0;
    for (int b = 0; b < BUFFERS; b++)
      if (granted[b] != 64)
        fail($sformatf("pacing: buffer %0d granted %0d requests, expected 64", b, granted[b]));
    check_counters();

    // Deep buckets left to fill, then held at their depth with a rate of 0. Requests of 4095
    // words then get exactly depth / 4095 grants each, and nothing after.
    expected = '{16, 15, 3, 2};
    set_buffer_bucket(0, 255, 16'hFFF0);
    set_buffer_bucket(1, 255, 16'hFFEF);
    set_buffer_bucket(2, 255, 16'h2FFD);
    set_buffer_bucket(3, 255, 16'h2000);
    wait_cycles(4300);
    for (int b = 0; b < 4; b++) begin
      write_register(ADDR_BUFFER_BUCKET + 16'(4 * b), 32'd0, 4'b0001);
      buffer_rate[b] = 0;
    end
    for (int b = 0; b < 4; b++)
      for (int i = 64; i < 88; i++)
        program_descriptor(b, i, descriptor_word(b, i, 4095));
    granted = '{default: 0};
    send(64, 87, 16'h000F);
    wait_sent();
    wait_cycles(800);
    for (int b = 0; b < 4; b++)
      if (granted[b] != expected[b])
        fail($sformatf("deep bucket: buffer %0d granted %0d requests of 4095 words, expected %0d",
                       b, granted[b], expected[b]));

    // A core reset drops the long fragments still queued in the buffers.
    off_edge();
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_cycles(20);
    check_counters();

    // Link buckets at half a word per cycle with fast buffer buckets, so that only the links pace.
    // Every word count has bit 3 set, and the counts differ per buffer in their other bits. The
    // map is turned four times, so that every buffer is paced by every link.
    link_counts = '{11, 13, 10, 12, 9, 14, 27, 8, 15, 9, 24, 26, 12, 11, 41, 43};
    for (int b = 0; b < BUFFERS; b++)
      set_buffer_bucket(b, 255, 16'hFFFF);
    for (int l = 0; l < LINKS; l++)
      set_link_bucket(l, 8, 64);
    for (int b = 0; b < BUFFERS; b++)
      for (int i = 96; i < 101; i++)
        program_descriptor(b, i, descriptor_word(b, i, link_counts[b]));

    // A core reset empties every bucket, and both the real and the bench levels then fill to the
    // depth. They stay equal once the links have been idle long enough to fill again.
    off_edge();
    pulse_resets(1'b1, 1'b0, 1'b0);
    pace_count = link_counts;
    for (int turn = 0; turn < 4; turn++) begin
      logic [31:0] map;
      for (int b = 0; b < BUFFERS; b++)
        map[2*b +: 2] = 2'(b + turn);
      disable_router();
      set_link_map(map);
      enable_router();
      wait_cycles(300);
      bucket_check = 1'b1;
      pace_check = 1'b1;
      granted = '{default: 0};
      send(96, 100, 16'hFFFF);
      wait_sent();
      drain("paced links", 8000);
      bucket_check = 1'b0;
      pace_check = 1'b0;
      for (int b = 0; b < BUFFERS; b++)
        if (granted[b] != 5)
          fail($sformatf("link pacing: buffer %0d granted %0d requests, expected 5", b, granted[b]));
    end
    check_counters();
    pacer_wait_case();
    depth_write_case();
    link_move_case();
  endtask

  // INDEX
  // Masks with one buffer of every group
  localparam logic [15:0] ONE_PER_GROUP = 16'h1111;
  localparam logic [15:0] DIAGONAL = 16'h8421;

  task automatic pulse_ready(input logic [15:0] mask, input int cycles);
    for (int b = 0; b < BUFFERS; b++)
      if (mask[b])
        req_ready_permille[b] = 1000;
    wait_cycles(cycles);
    for (int b = 0; b < BUFFERS; b++)
      if (mask[b])
        req_ready_permille[b] = 0;
  endtask

  task automatic hold_ready(input logic [15:0] mask, input bit hold);
    for (int b = 0; b < BUFFERS; b++)
      if (mask[b])
        req_ready_permille[b] = hold ? 0 : 1000;
  endtask

  task automatic run_index();
    logic [63:0] base;
    logic [63:0] newest;
    logic [63:0] first;
    logic [127:0] command;
    int steps [$];
    count_base = 1;
    count_span = 2;
    configure_full_rate(MAP_MODULO);
    for (int b = 0; b < BUFFERS; b++)
      program_index(b, 0, 128);
    enable_router();

    // Every ring position as the first unfetched slot of its block, found from a window that
    // starts in the block below, where every slot is already fetched.
    base = 64'd1024;
    for (int p = 0; p < 128; p++) begin
      send(base + 64'(p - p % 8 - 1), base + 64'(p), ONE_PER_GROUP);
      wait_sent();
      drain("ring position");
    end
    newest = base + 64'd127;

    // Windows over slots that are all fetched, within a block, over several blocks and wrapped.
    one_window(newest - 100, newest - 3, ONE_PER_GROUP, "fetched blocks");
    one_window(newest - 127, newest, ONE_PER_GROUP, "fetched history");
    one_window(newest - 20, newest - 9, ONE_PER_GROUP, "fetched block pair");
    one_window(newest - 4, newest - 2, ONE_PER_GROUP, "fetched block");

    // Advance the newest end by many amounts. Every slot that enters the history was fetched a
    // lap before, so it is requested only if its mark was cleared.
    steps = '{1, 5, 2, 9, 17, 3, 31, 4, 64, 6, 100, 7, 127, 11, 128, 13, 45, 19, 77, 23, 200,
              29, 90, 37, 120, 8, 300, 14, 126, 16, 112, 10};
    one_window(newest - 127, newest, 16'h2004, "history fetched");
    foreach (steps[k]) begin
      send(newest + 1, newest + 64'(steps[k]), 16'h2004);
      newest += 64'(steps[k]);
      wait_sent();
      drain("advance");
    end
    check_counters();

    // A full request queue in every group, the group's last write being to that buffer.
    hold_ready(16'h2222, 1'b1);
    send(newest + 1, newest + 90, 16'h2222);
    newest += 64'd90;
    wait_sent();
    wait_cycles(300);
    hold_ready(16'h2222, 1'b0);
    drain("full queues");

    // Queues held full while the newest end passes the window twice: one drop per buffer. Four
    // diagonals take every buffer of every group once.
    for (int turn = 0; turn < 4; turn++) begin
      logic [15:0] held;
      logic [15:0] other;
      held = (DIAGONAL << (4 * turn)) | (DIAGONAL >> (16 - 4 * turn));
      other = held[0] ? 16'h0002 : 16'h0001;
      hold_ready(held, 1'b1);
      first = newest + 1;
      send(first, first + 99, held);
      wait_sent();
      wait_cycles(250);
      for (int b = 0; b < BUFFERS; b++)
        if (held[b])
          mark_risky(b, first, 100);
      send(first + 200, first + 200, other);
      wait_sent();
      wait_cycles(100);
      pulse_ready(held, 6);
      wait_cycles(100);
      read_register(ADDR_DROP_COUNT, model.drop_count + 4);
      send(first + 260, first + 260, other);
      newest = first + 260;
      wait_sent();
      wait_cycles(100);
      hold_ready(held, 1'b0);
      drain("passed twice");
      check_counters();
    end

    // A one-slot window followed closely by a window that pushes its slot out of the history.
    // Each buffer either requests the slot or loses it, and never counts a drop for a slot that
    // it requested. A buffer that loses the slot before its first look at the entry may count
    // it or not, because the whole entry has then left the history.
    for (int k = 0; k < 30; k++) begin
      int earlier_drops;
      int lost;
      logic [31:0] drops;
      logic [1:0] response;
      earlier_drops = int'(model.drop_count);
      granted = '{default: 0};
      first = newest - 120;
      trigger_number++;
      command = command_word(slot_time(first, 1'b0), slot_time(first, 1'b1), DIAGONAL, TYPE_TRIGGER,
                             trigger_number);
      source.push(command);
      if (k % 5 != 0) begin
        while (!source.idle())
          @(posedge ts_clk);
        repeat (k % 5 - 1) @(posedge ts_clk);
      end
      trigger_number++;
      source.push(command_word(slot_time(first + 128, 1'b0), slot_time(first + 128, 1'b1), 16'h0002,
                               TYPE_TRIGGER, trigger_number));
      newest = first + 128;
      wait_sent();
      for (int b = 0; b < BUFFERS; b++)
        if (DIAGONAL[b])
          mark_risky(b, first, 1);
      drain("pick against ageing");
      lost = 0;
      for (int b = 0; b < BUFFERS; b++)
        if (DIAGONAL[b] && granted[b] == 0)
          lost++;
      access(1'b1, ADDR_DROP_COUNT, 32'd0, 4'd0, drops, response);
      if (response != RESP_OKAY || int'(drops) < earlier_drops || int'(drops) > earlier_drops + lost)
        fail($sformatf("DROP_COUNT %0d after a trial with %0d lost slots, %0d earlier_drops", drops, lost, earlier_drops));
      model.drop_count = drops;
    end
    check_counters();
  endtask

  // CROSSING
  task automatic run_crossing();
    int held;
    int blocked;
    logic [15:0] masks [4];
    masks = '{16'h0002, 16'h0040, 16'h0802, 16'h1040};
    count_base = 1;
    count_span = 2;
    configure_full_rate(MAP_MODULO);
    program_index(1, 0, 64);
    program_index(6, 0, 64);
    program_index(11, 0, 64);
    program_index(12, 0, 64);
    enable_router();
    check_order = 1'b1;

    // The push-to-pop and full/empty properties of the forum thread on clock-crossing assertions
    // for an asynchronous FIFO, taken to the ports: every command taken leads to its requests once
    // and in order, and a full FIFO holds trig_ready low.

    // Push-to-pop with the FIFO empty: every command on its own, bounded in time.
    time_requests = 1'b1;
    for (int k = 0; k < 8; k++) begin
      send(64'(k), 64'(k), masks[k % 4]);
      wait_sent();
      repeat (10 + k) @(posedge ts_clk);
    end
    drain("crossing empty");
    time_requests = 1'b0;

    // back to back with random gaps
    source.gap_permille = 300;
    for (int k = 8; k < 24; k++)
      send(64'(k), 64'(k), masks[k % 4] | 16'h0800);
    wait_sent();
    source.gap_permille = 0;
    drain("crossing stream");

    // Full: with the router disabled nothing is read, so trig_ready must fall and stay low.
    disable_router();
    wait_cycles(20);
    held = commands;
    for (int k = 24; k < 40; k++)
      send(64'(k), 64'(k), masks[k % 4]);
    wait_cycles(80);
    blocked = trig_blocked;
    if (commands - held == 0 || commands - held > 8)
      fail($sformatf("%0d commands taken into a FIFO that is not read", commands - held));
    wait_cycles(120);
    if (commands - held > 8 || trig_blocked - blocked < 80)
      fail("trig_ready rose while the FIFO was full");
    enable_router();
    wait_sent();
    drain("crossing full");

    // disable and enable in mid-stream
    for (int k = 40; k < 56; k++)
      send(64'(k), 64'(k), masks[k % 4]);
    wait_cycles(12);
    disable_router();
    wait_cycles(200);
    enable_router();
    wait_sent();
    drain("crossing re-enable");
    check_order = 1'b0;
    check_counters();
  endtask

  // WRAP
  localparam logic [63:0] TOP44 = 64'd1 << 44;
  localparam logic [63:0] TOP37 = 64'd1 << 37;

  task automatic run_wrap();
    count_base = 2;
    count_span = 3;
    configure_full_rate(MAP_MODULO);
    program_index(7, 120, 8);
    program_index(7, 0, 6);
    program_index(8, 124, 4);
    program_index(8, 0, 4);
    program_index(9, 126, 2);
    program_index(9, 0, 6);
    enable_router();

    // PAGE_SHIFT 4: slots wrap at 2^44
    one_window(TOP44 - 6, TOP44 - 4, 16'h0080, "before the wrap");
    one_window(TOP44 - 3, 1, 16'h0080, "across the wrap");
    one_window(2, 3, 16'h0080, "after the wrap");
    // end earlier than start in serial order
    send(5, TOP44 - 2, 16'h0080);
    wait_sent();
    drain("reversed window");
    check_counters();

    // PAGE_SHIFT 11: slots wrap at 2^37
    disable_router();
    set_page_shift(11);
    enable_router();
    one_window(TOP37 - 4, TOP37 - 1, 16'h0180, "newest end at the top");
    one_window(0, 3, 16'h0180, "first slots after the wrap");
    one_window(TOP37 - 2, 5, 16'h0200, "window across the wrap");
    check_counters();

    // PAGE_SHIFT 8 to 11: windows that start inside an open entry, across the slot wrap and far
    // from it. Buffer 6 takes no request, so the entry stays open and every window merges into
    // it. The FIFO is read faster than ts_clk can fill it, so trig_ready must never fall.
    program_index(6, 0, 128);
    program_index(7, 0, 128);
    for (int shift = 8; shift <= 11; shift++) begin
      disable_router();
      set_page_shift(shift);
      enable_router();
      // Enabling clears the table, so at PAGE_SHIFT 8 one-slot windows of buffer 7 go first and
      // retire, and the chains start in every place of the table in turn.
      for (int place = 0; place < (shift == 8 ? 12 : 1); place++) begin
        if (place > 0) begin
          disable_router();
          enable_router();
        end
        for (int k = 0; k < place; k++)
          send((64'd1 << (48 - shift)) - 120 + 64'(2 * k), (64'd1 << (48 - shift)) - 120 + 64'(2 * k), 16'h0080);
        wait_sent();
        drain("table places");
        merge_chain(64'd1 << (48 - shift), $sformatf("merges across the wrap, PAGE_SHIFT %0d", shift));
      end
      merge_chain(64'd5000 + 64'(shift), $sformatf("merges, PAGE_SHIFT %0d", shift));
    end
    check_counters();
  endtask

  task automatic merge_chain(input logic [63:0] anchor, input string phase);
    int blocked;
    hold_ready(16'h0040, 1'b1);
    send(anchor - 70, anchor - 1, 16'h0040);
    wait_sent();
    wait_cycles(120);
    blocked = trig_blocked;
    // One-slot windows inside the entry, each earlier than the last, so that none of them can
    // merge with another.
    for (int k = 0; k < 24; k++)
      send(anchor - 1 - 64'(2 * k), anchor - 1 - 64'(2 * k), 16'h0040);
    for (int k = 1; k <= 24; k++)
      send(anchor - 70 + 64'(k), anchor + 64'(k - 1), 16'h0040);
    // Windows that start beyond the anchor and inside the entry, apart from each other, so that
    // only the entry can absorb them.
    for (int k = 0; k < 12; k++)
      send(anchor + 64'(2 * k), anchor + 64'(2 * k), 16'h0040);
    wait_sent();
    wait_cycles(20);
    if (trig_blocked != blocked)
      fail($sformatf("%s: trig_ready fell although every window merges", phase));
    hold_ready(16'h0040, 1'b0);
    drain(phase);
  endtask

  // HISTORY
  task automatic run_history();
    count_base = 1;
    count_span = 2;
    configure_full_rate(MAP_MODULO);
    program_index(0, 0, 128);
    program_index(2, 48, 9);
    program_index(3, 47, 2);
    program_index(4, 0, 4);
    program_descriptor(4, 1, descriptor_word(4, 1, 2, 1'b0));
    program_descriptor(4, 2, descriptor_word(4, 2, 0));
    enable_router();

    // 200 slots, clamped to the newest 128
    one_window(1000, 1199, 16'h0001, "clamped window");
    // older than the history
    one_window(900, 950, 16'h0002, "window older than the history");
    // partly older
    one_window(1060, 1080, 16'h0004, "window partly older");
    one_window(1072, 1072, 16'h0008, "oldest slot");
    one_window(1071, 1071, 16'h0008, "one slot too old");
    // invalid descriptors
    one_window(1152, 1155, 16'h0010, "invalid descriptors");

    // rejected commands
    trigger_number++;
    source.push(command_word(48'd20000, 48'd20100, 16'h0001, 4'd0, trigger_number));
    trigger_number++;
    source.push(command_word(48'd20000, 48'd20100, 16'h0001, 4'd3, trigger_number));
    trigger_number++;
    source.push(command_word(48'd20000, 48'd20100, 16'h0000, TYPE_TRIGGER, trigger_number));
    trigger_number++;
    source.push(command_word(48'd20100, 48'd19900, 16'h0001, TYPE_BURST, trigger_number));
    wait_sent();
    drain("rejected commands");
    check_counters();
    if (model.clamp_count != 1 || model.drop_count != 3 || model.invalid_count != 2 || model.bad_count != 4)
      fail("bench: history counts not as planned");

    // An open entry in every table place, whose end lies in the 128-slot block below that of the
    // newest end while its buffers still issue. Enabling empties the table, and one-slot windows
    // of buffer 1, spaced so that none merges, take the places before it. The entry is longer than
    // a request queue and its buffers are held not ready, so it stays open while the end moves on.
    program_index(1, 0, 128);
    program_index(5, 0, 128);
    program_index(10, 0, 128);
    program_index(15, 0, 128);
    for (int place = 0; place < 16; place++) begin
      logic [63:0] base;
      base = 64'(4096 + 256 * place);
      disable_router();
      enable_router();
      for (int k = 0; k < place; k++)
        send(base + 64'(2 * k), base + 64'(2 * k), 16'h0002);
      wait_sent();
      hold_ready(DIAGONAL, 1'b1);
      send(base + 30, base + 119, DIAGONAL);
      wait_sent();
      wait_cycles(150);
      send(base + 148, base + 148, 16'h0002);
      wait_sent();
      wait_cycles(20);
      hold_ready(DIAGONAL, 1'b0);
      drain("entry end in the block below");
    end
    check_counters();
  endtask

  // STALLS
  task automatic run_stalls();
    int ids[$];
    logic [63:0] base;
    logic [63:0] first;
    logic [63:0] last;
    count_base = 1;
    count_span = 12;
    set_link_map(32'h9C63_D872);
    for (int b = 0; b < BUFFERS; b++)
      program_index(b, 0, 8);
    set_buckets(6, 24, 13, 40);
    bucket_check = 1'b1;
    enable_router();
    for (int b = 0; b < BUFFERS; b++) begin
      req_ready_permille[b] = 600;
      frag_gap_permille[b] = 250;
      stale_permille[b] = 150;
    end
    for (int l = 0; l < LINKS; l++)
      link_ready_permille[l] = 650;
    source.gap_permille = 400;

    for (int k = 0; k < 36; k++) begin
      // a new region of slots only after the old one is complete
      if (k % 6 == 0 && k > 0)
        drain("stalls region");
      base = 64'(128 * (k / 6));
      first = base + 64'($urandom_range(7));
      last = base + 64'($urandom_range(7));
      if (last < first)
        {first, last} = {last, first};
      send(first, last, 16'($urandom_range(16'hFFFF, 1)), chance(500) ? TYPE_BURST : TYPE_TRIGGER);
    end
    wait_sent();
    drain("stalls");
    read_register(ADDR_STALE_COUNT, 32'(stale_frames));
    check_counters();
  endtask

  // REQUEST LOADS
  // Edge at which each buffer's latest request was loaded into its output, and the longest gap
  // between two loads of the buffer that wait_buffer names.
  bit          load_shown [BUFFERS] = '{default: 0};
  int          load_count [BUFFERS] = '{default: 0};
  int          load_edge [BUFFERS] = '{default: 0};
  int          take_edge [BUFFERS] = '{default: 0};   // latest request transfer
  int          wait_buffer = -1;
  int          wait_from = -1;
  int          wait_longest = 0;

  always @(posedge core_clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (core_rst_n && buf_req_valid[b] && !load_shown[b]) begin
        if (b == wait_buffer && wait_from >= 0 && int'(cycle) - 1 - wait_from > wait_longest)
          wait_longest = int'(cycle) - 1 - wait_from;
        if (b == wait_buffer)
          wait_from = int'(cycle) - 1;
        load_count[b]++;
        load_edge[b] = int'(cycle) - 1;
      end
      if (core_rst_n && buf_req_valid[b] && buf_req_ready[b])
        take_edge[b] = int'(cycle);
      load_shown[b] = core_rst_n && buf_req_valid[b] && !buf_req_ready[b];
    end
  end

  // Core edge at which the last write to watch_address was taken, address and data together.
  logic [15:0] watch_address = 16'hFFFF;
  int          watch_edge = -1;

  always @(posedge core_clk)
    if (axi_phase && axi_awvalid && axi_awready && axi_wvalid && axi_wready && axi_awaddr == watch_address)
      watch_edge = int'(cycle);

  // PACER WAIT
  // Buffer 0 has 32-word pages and buffers 4, 8 and 12 one-word pages, all on link 0. The other
  // buffers together may take 12 of the link's 16 sixteenths per cycle, their buckets are full
  // when buffer 0 drains the link, and the link bucket is exactly as deep as the bound needs.
  task automatic pacer_wait_case();
    int other_rate[$];
    int other_depth[$];
    int other_least[$];
    int other_most[$];
    int link_depth;
    int bound;
    int loads;
    int waited;
    other_rate = '{1, 1, 1};
    other_depth = '{4, 4, 4};
    other_least = '{1, 1, 1};
    other_most = '{1, 1, 1};
    link_depth = 32 + 3 + 3 * (1 + 3);
    bound = pacer_wait_bound(16, link_depth, 255, 16'hFFFF, 32, other_rate, other_depth, other_least, other_most);

    // setup
    disable_router();
    set_link_map(MAP_MODULO);
    off_edge();
    pulse_resets(1'b1, 1'b0, 1'b0);
    for (int i = 0; i < 8; i++)
      program_descriptor(0, i, descriptor_word(0, i, 32));
    for (int i = 0; i < 100; i++)
      for (int b = 4; b < BUFFERS; b += 4)
        program_descriptor(b, i, descriptor_word(b, i, 1));
    set_buckets(255, 16'hFFFF, 255, 16'hFFFF);
    set_link_bucket(0, 16, link_depth);
    for (int b = 4; b < BUFFERS; b += 4)
      set_buffer_bucket(b, other_rate[b / 4 - 1], other_depth[b / 4 - 1]);
    enable_router();
    wait_cycles(100);

    // Buffer 0's first grant leaves the link bucket with what the others' heads need.
    wait_buffer = 0;
    wait_from = -1;
    wait_longest = 0;
    loads = load_count[0];
    send(0, 5, 16'h0001);
    wait_sent();
    waited = 0;
    while (load_count[0] == loads && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    send(0, 99, 16'h1110);
    wait_sent();
    drain("pacer wait", 8000);
    wait_buffer = -1;
    $display("pacer wait: longest %0d cycles, bound %0d", wait_longest, bound);
    if (load_count[0] - loads != 6)
      fail($sformatf("pacer wait: buffer 0 granted %0d requests, expected 6", load_count[0] - loads));
    if (bound < 0)
      fail("pacer wait: the model gives no bound for this configuration");
    else if (wait_longest > bound)
      fail($sformatf("pacer wait: buffer 0 waited %0d cycles, bound %0d", wait_longest, bound));
    check_counters();
  endtask

  // DEPTH WRITE
  // Buffer 6 holds 4000 words with a rate of 0 while its 16-word requests are granted, and its
  // DEPTH is cut in mid-traffic. Every grant charged from the fifth edge after the write must
  // come out of the new depth. The sweep moves the write over the four cycles between grants.
  // With a depth under one request, a grant already picked empties the bucket, and the next one
  // waits for the whole count at the new rate.
  task automatic depth_write_case();
    token_bucket bucket;
    logic [15:0] address;
    logic [63:0] base;
    int cut;
    int loads;
    int after;
    int expected;
    int need;
    int waited;
    bucket = new();
    address = ADDR_BUFFER_BUCKET + 16'd24;
    disable_router();
    set_link_map(MAP_MODULO);
    for (int l = 0; l < LINKS; l++)
      set_link_bucket(l, 255, 16'hFFFF);
    for (int i = 0; i < 20; i++)
      program_descriptor(6, i, descriptor_word(6, i, 16));
    enable_router();

    for (int trial = 0; trial < 5; trial++) begin
      cut = trial < 4 ? 40 : 8;
      base = 64'(256 * (trial + 1));

      // fill, then hold the level
      set_buffer_bucket(6, 255, 4000);
      wait_cycles(270);
      write_register(address, 32'd0, 4'b0001);
      bucket.configure(0, 4000);
      bucket.level = 16 * 4000;

      // cut the depth after a few grants
      loads = load_count[6];
      send(base, base + 19, 16'h0040);
      wait_sent();
      waited = 0;
      while (load_count[6] < loads + 3 && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (trial) @(posedge core_clk);
      watch_address = address;
      watch_edge = -1;
      write_register(address, {16'(cut), 16'd0}, 4'b1100);
      bucket.configure(0, cut);
      bucket.update(0);
      expected = bucket.grants(16);
      after = 0;
      loads = load_count[6];
      repeat (80) begin
        @(posedge core_clk);
        #1;
        if (load_count[6] != loads && load_edge[6] >= watch_edge + 4)
          after++;
        loads = load_count[6];
      end
      $display("depth write: DEPTH cut to %0d words, %0d grants of 16 words after it", cut, after);
      if (cut >= 16 && after != expected)
        fail($sformatf("depth write: %0d grants of 16 words after DEPTH fell to %0d, expected %0d", after, cut, expected));
      if (cut < 16 && after > 1)
        fail($sformatf("depth write: %0d grants of 16 words after DEPTH fell to %0d", after, cut));

      // A grant picked before the cut is charged to the cut level.
      if (cut < 16) begin
        if (after == 1)
          bucket.update(16);
        watch_edge = -1;
        write_register(address, {16'd4000, 8'd0, 8'd4});
        need = (16 * 16 - bucket.level + 3) / 4;
        loads = load_count[6];
        waited = 0;
        while (load_count[6] == loads && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (load_count[6] == loads)
          fail("depth write: no grant after the rate write");
        else if (load_edge[6] != watch_edge + 6 + need)
          fail($sformatf("depth write: first grant %0d cycles after the rate write, expected %0d",
                         load_edge[6] - watch_edge, 6 + need));
      end
      watch_address = 16'hFFFF;
      set_buffer_bucket(6, 255, 4000);
      drain("depth write");
    end
    check_counters();
  endtask

  // LINK MOVE DURING GRANTS
  // Buffer 8's requests are granted back to back when ENABLE is cleared and LINK_MAP moves the
  // buffer to another link. The write is swept over the cycles of the grant cadence, with the
  // window sent at two ts_clk phases. Every request must come once, and the buffer must then be
  // served on its new link.
  task automatic link_move_case();
    logic [31:0] map;
    logic [63:0] base;
    int link;
    int loads;
    int waited;
    disable_router();
    map = MAP_MODULO;
    set_link_map(map);
    set_buckets(255, 16'hFFFF, 255, 16'hFFFF);
    for (int i = 0; i < 68; i++)
      program_descriptor(8, i, descriptor_word(8, i, 1));
    enable_router();

    link = 0;
    for (int trial = 0; trial < 12 && errors == 0; trial++) begin
      base = 64'(128 * trial);
      loads = load_count[8];
      repeat (trial / 6) @(posedge ts_clk);
      send(base, base + 63, 16'h0100);
      wait_sent();
      waited = 0;
      while (load_count[8] < loads + 4 && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end

      // move
      disable_router();
      repeat (trial % 6) @(posedge core_clk);
      link = (link + 3) % LINKS;
      map[17:16] = 2'(link);
      set_link_map(map);
      if (load_count[8] - loads >= 64)
        fail("link move: every request was granted before the move");
      drain("link move during grants", 2000);
      if (load_count[8] - loads != 64)
        fail($sformatf("link move: %0d requests loaded for a window of 64 slots", load_count[8] - loads));

      // served on the new link
      enable_router();
      one_window(base + 64, base + 67, 16'h0100, "after a link move");
    end
    check_counters();
  endtask

  // AXI RESET DURING GRANTS
  // Buffer 8 is on link 2 while its requests are granted back to back, and an AXI reset returns
  // LINK_MAP to 0. The reset is swept over the cycles of the grant cadence. Requests granted before
  // the reset and those left in the queue must each come once, on link 0 for those taken after it.
  task automatic axi_reset_move_case();
    int loads;
    int waited;
    for (int i = 0; i < 52; i++)
      program_descriptor(8, i, descriptor_word(8, i, 1));
    for (int trial = 0; trial < 6 && errors == 0; trial++) begin
      disable_router();
      set_link_map(32'h0002_0000);
      set_buckets(255, 16'hFFFF, 255, 16'hFFFF);
      enable_router();
      loads = load_count[8];
      send(reset_base, reset_base + 47, 16'h0100);
      wait_sent();
      waited = 0;
      while (load_count[8] < loads + 4 && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (trial) @(posedge core_clk);
      #(0.3 * period_ns);
      pulse_resets(1'b0, 1'b1, 1'b0);
      if (load_count[8] - loads >= 48)
        fail("AXI reset move: every request was granted before the reset");
      restore_configuration();
      drain("AXI reset during grants");
      if (load_count[8] - loads != 48)
        fail($sformatf("AXI reset move: %0d requests loaded for a window of 48 slots", load_count[8] - loads));
      one_window(reset_base + 48, reset_base + 51, 16'h0100, "after an AXI reset during grants");
      next_region();
    end
    check_counters();
  endtask

  // RESET CASES
  // Whether the response of the access in flight had been registered, or taken by the master,
  // when a reset was asserted. An AXI reset loses a response that was not yet taken.
  function automatic bit access_answered(bit taken);
    return (!taken && (axi_bvalid || axi_rvalid)) || access_finished == access_requested;
  endfunction

  task automatic wait_access_taken(input bit write);
    do
      @(posedge core_clk);
    while (!(axi_phase && (write ? (axi_awvalid && axi_awready && axi_wvalid && axi_wready) : (axi_arvalid && axi_arready))));
  endtask

  // Every buffer is on link 0 here, so that an AXI reset leaves LINK_MAP as it was.
  task automatic restore_configuration();
    disable_router();
    set_link_map(32'd0);
    set_buckets(16, 64, 16, 4096);
    enable_router();
  endtask

  // One reset pulse in mid-traffic at the minimum length, then a trigger command and an index
  // read offered in the first cycle after the release.
  task automatic reset_then_access(input bit core, input bit axi, input bit ts, input string phase);
    logic [31:0] data;
    logic [1:0] response;
    start_traffic(16'h1249, 3);
    wait_cycles(10 + int'($urandom_range(60)));
    off_edge();
    pulse_resets(core, axi, ts);
    fork
      send(reset_base, reset_base + 1, 16'h0201);
      access(1'b1, 16'(index_address(9, 1)), 32'd0, 4'd0, data, response);
    join
    if (!((response == RESP_OKAY && data == model.index[9][1]) || (response == RESP_SLVERR && data == 32'd0)))
      fail($sformatf("%s: index read in the first cycle after the reset: %h response %b", phase, data, response));
    read_register(16'(index_address(9, 1)), model.index[9][1]);
    if (axi)
      restore_configuration();
    reset_base += 64'd2;
    wait_sent();
    drain(phase);
    check_counters();
    next_region();
  endtask

  task automatic reset_cases();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [15:0] address;
    logic [2:0] which;
    bit answered;
    restore_configuration();
    next_region();

    // each reset alone and in pairs, at the minimum length, with accesses right after
    reset_then_access(1'b1, 1'b0, 1'b0, "core reset, first access");
    reset_then_access(1'b0, 1'b1, 1'b0, "AXI reset, first access");
    reset_then_access(1'b0, 1'b0, 1'b1, "timing-system reset, first access");
    reset_then_access(1'b1, 1'b0, 1'b1, "core and timing-system resets");
    reset_then_access(1'b1, 1'b1, 1'b0, "core and AXI resets");
    reset_then_access(1'b0, 1'b1, 1'b1, "AXI and timing-system resets");
    axi_reset_move_case();

    // A reset of one domain in each core cycle of an index access crossing to the core.
    address = 16'(index_address(6, 20));
    program_descriptor(6, 20, descriptor_word(6, 20, 3));
    for (int axi = 0; axi < 2; axi++) begin
      for (int write = 0; write < 2; write++) begin
        for (int k = 0; k < 12; k++) begin
          old_word = model.index[6][20];
          new_word = descriptor_word(6, 20, 2 + k % 3);
          new_word[30:20] = 11'(16 * axi + 8 * write + k);
          fork
            access(write == 0, address, new_word, 4'hF, data, response);
            begin
              wait_access_taken(write == 1);
              #(2.0 + period_ns * k);
              answered = access_answered(axi == 1);
              pulse_resets(axi == 0, axi == 1, 1'b0);
            end
          join
          wait_cycles(12);
          if (axi == 0 && answered && !(response == RESP_OKAY && (write == 1 || data == old_word)))
            fail($sformatf("index access answered before a core reset: %h response %b", data, response));
          if (axi == 0 && !answered && !(response == RESP_SLVERR && (write == 1 || data == 32'd0)))
            fail($sformatf("index access cut by a core reset: %h response %b", data, response));
          if (axi == 1 && answered && !(response == RESP_OKAY && (write == 1 || data == old_word)))
            fail($sformatf("index access answered before an AXI reset: %h response %b", data, response));
          access(1'b1, address, 32'd0, 4'd0, data, response);
          if (response != RESP_OKAY || !(data == new_word && write == 1 || data == old_word))
            fail($sformatf("index word after a reset in %s %0d cycles in: %h response %b, old %h, new %h",
                           write == 1 ? "a write" : "a read", k, data, response, old_word, new_word));
          model.set_index(6, 20, data);
        end
      end
      if (axi == 1)
        restore_configuration();
    end
    one_window(reset_base + 20, reset_base + 20, 16'h0040, "index word after reset sweeps");
    next_region();

    // An AXI reset in each cycle of a bucket write crossing to the core, with requests waiting
    // for that bucket. Nothing is granted after the reset until the buckets are set again.
    for (int k = 0; k < 8; k++) begin
      set_buffer_bucket(6, 0, 0);
      send(reset_base, reset_base + 2, 16'h0040);
      wait_sent();
      wait_cycles(30);
      fork
        access(1'b0, ADDR_BUFFER_BUCKET + 16'd24, {16'd64, 8'd0, 8'd16}, 4'hF, data, response);
        begin
          wait_access_taken(1'b1);
          #(2.0 + period_ns * k);
          answered = access_answered(1'b1);
          pulse_resets(1'b0, 1'b1, 1'b0);
        end
      join
      if (answered && response != RESP_OKAY)
        fail($sformatf("bucket write answered before an AXI reset: response %b", response));
      read_register(ADDR_BUFFER_BUCKET + 16'd24, 32'd0);
      wait_cycles(40);
      restore_configuration();
      drain("AXI reset in a bucket write");
      reset_base += 64'd3;
    end
    next_region();

    // A core reset in each cycle of an ENABLE write crossing to the core. The write is kept.
    for (int k = 0; k < 8; k++) begin
      disable_router();
      fork
        write_register(ADDR_CONTROL, 32'd1);
        begin
          wait_access_taken(1'b1);
          #(2.0 + period_ns * k);
          pulse_resets(1'b1, 1'b0, 1'b0);
        end
      join
      model.enable();
      enabled = 1'b1;
      read_register(ADDR_CONTROL, 32'd1);
      one_window(reset_base, reset_base + 1, 16'h0041, "core reset in an ENABLE write");
      reset_base += 64'd2;
    end
    next_region();

    // Both FIFO resets together, and the AXI reset, over the cycles of one command crossing.
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 14; k++) begin
        reset_base = 64'(256 * (k + 16 * side + 48));
        @(posedge ts_clk);
        #1;
        send(reset_base, reset_base + 1, 16'h0020);
        @(posedge ts_clk);
        #(10.0 + 3.9 * k);
        if (side == 0)
          pulse_resets(1'b1, 1'b0, 1'b1);
        else
          pulse_resets(1'b0, 1'b1, 1'b0);
        if (side == 1)
          restore_configuration();
        send(reset_base + 4, reset_base + 5, 16'h0020);
        wait_sent();
        drain("reset sweep, both FIFO sides or AXI");
      end
    end
    next_region();

    // From a random state: random stalls on every port and a random set of resets at a random
    // time, then the traffic must resume.
    for (int b = 0; b < BUFFERS; b++) begin
      req_ready_permille[b] = 600;
      frag_gap_permille[b] = 250;
    end
    for (int l = 0; l < LINKS; l++)
      link_ready_permille[l] = 650;
    source.gap_permille = 400;
    for (int trial = 0; trial < 8; trial++) begin
      which = 3'($urandom_range(7, 1));
      for (int k = 0; k < 6; k++)
        send(reset_base + 64'(3 * k), reset_base + 64'(3 * k + int'($urandom_range(2))), 16'($urandom_range(16'hFFFF, 1)));
      reset_base += 64'd18;
      wait_cycles(int'($urandom_range(150)));
      off_edge();
      pulse_resets(which[0], which[1], which[2]);
      if (which[1])
        restore_configuration();
      send(reset_base, reset_base + 1, 16'h1249);
      reset_base += 64'd2;
      wait_sent();
      drain("random state", 8000);
      next_region();
    end
    for (int b = 0; b < BUFFERS; b++) begin
      req_ready_permille[b] = 1000;
      frag_gap_permille[b] = 0;
    end
    for (int l = 0; l < LINKS; l++)
      link_ready_permille[l] = 1000;
    source.gap_permille = 0;
    check_counters();
  endtask

  // MAIN
  initial begin
    int seed;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    start_bench();
    case (test)
      "workload":   run_workload();
      "latency":    run_latency();
      "merge":      run_merge();
      "link_stall": run_link_stall();
      "resets":     run_resets();
      "axi":        run_axi();
      "crossing":   run_crossing();
      "wrap":       run_wrap();
      "history":    run_history();
      "stalls":     run_stalls();
      "pacing":     run_pacing();
      "index":      run_index();
      default:      fail($sformatf("unknown test %s", test));
    endcase

    // Anything that still comes out now was never asked for.
    wait_cycles(100);
    if (!quiet())
      report_missing("end of run");
    errors += axi_errors;
    $display("test %s: %0d cycles, %0d requests, %0d frames", test, cycle, requests_seen, frames);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
