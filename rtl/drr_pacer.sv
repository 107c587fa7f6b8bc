// Pacer: a token bucket per buffer and per link, one round-robin grant per link, request output registers.
module drr_pacer
  import drr_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic [BUFFERS*2-1:0]   cfg_link_map,
  input  logic [BUFFERS*8-1:0]   cfg_buffer_rate,
  input  logic [BUFFERS*16-1:0]  cfg_buffer_depth,
  input  logic [LINKS*8-1:0]     cfg_link_rate,
  input  logic [LINKS*16-1:0]    cfg_link_depth,
  input  logic [BUFFERS-1:0]     head_valid,
  input  logic [BUFFERS*32-1:0]  head_word,
  output logic [BUFFERS-1:0]     head_take,
  output logic [BUFFERS*32-1:0]  buf_req_data,
  output logic [BUFFERS-1:0]     buf_req_valid,
  input  logic [BUFFERS-1:0]     buf_req_ready
);

  logic [LINKS-1:0][BUFFERS-1:0]  on_link;
  logic [LINKS-1:0][BUFFERS-1:0]  link_pick;
  logic [LINKS-1:0][BUFFERS-1:0]  picked;          // picked at the last edge, granted now
  logic [LINKS-1:0]               link_blocked;
  logic [LINKS-1:0][15:0]         link_level;
  logic [BUFFERS-1:0]             eligible;
  logic [BUFFERS-1:0]             pick_any;
  logic [BUFFERS-1:0]             grant;
  logic [BUFFERS-1:0][11:0]       head_count;

  // LINK MAP
  for (genvar l = 0; l < LINKS; l++) begin : g_map
    for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
      assign on_link[l][b] = cfg_link_map[2*b +: 2] == l;
    end
  end

  // LINKS
  // The round robin picks among the buffers that are eligible now and registers the pick, so
  // the grant that takes a head and opens its request output comes straight from a register.
  for (genvar l = 0; l < LINKS; l++) begin : g_link

    logic [BUFFERS-1:0]    last_pick;
    logic [BUFFERS-1:0]    above;            // buffers after the last pick
    logic [BUFFERS-1:0]    request;
    logic [BUFFERS-1:0]    request_above;
    logic [2*BUFFERS-1:0]  order;            // requests above the last pick first
    logic [2*BUFFERS-1:0]  earlier;          // a request earlier in that order
    logic [BUFFERS-1:0]    pick;
    logic [11:0]           picked_count;
    logic [12:0]           charge;
    logic                  charge_pending;

    // Round robin
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_pick <= 16'h0001;
      end else if (|picked[l]) begin
        last_pick <= picked[l];
      end
    end

    assign above[0] = 1'b0;

    for (genvar b = 1; b < BUFFERS; b++) begin : g_above
      assign above[b] = |last_pick[b-1:0];
    end

    assign request = eligible & on_link[l];
    assign request_above = request & above;
    assign order = {request, request_above};

    assign earlier[0] = 1'b0;

    for (genvar i = 1; i < 2 * BUFFERS; i++) begin : g_earlier
      assign earlier[i] = |order[i-1:0];
    end

    assign pick = (request_above & ~earlier[BUFFERS-1:0]) | (request & ~earlier[2*BUFFERS-1:BUFFERS]);
    assign link_pick[l] = pick;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        picked[l] <= '0;
      end else begin
        picked[l] <= pick;
      end
    end

    // Charge
    // The granted head still holds its word in the grant cycle, so the charge is read there.
    always_comb begin
      picked_count = '0;
      for (int b = 0; b < BUFFERS; b++) begin
        picked_count = picked_count | (head_count[b] & {12{picked[l][b]}});
      end
    end

    assign charge = |picked[l] ? {1'b0, picked_count} + 13'd3 : '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        charge_pending <= 1'b0;
      end else begin
        charge_pending <= |picked[l];
      end
    end

    drr_token_bucket u_bucket (
      .clk        (clk),
      .rst_n      (rst_n),
      .rate       (cfg_link_rate[8*l +: 8]),
      .depth      (cfg_link_depth[16*l +: 16]),
      .charge_next(charge),
      .level_words(link_level[l])
    );

    // The levels show a grant only two edges after its pick, so a link picks nothing in the
    // cycle of a grant or the next.
    assign link_blocked[l] = |picked[l] || charge_pending;
  end

  // GRANT
  // The grant has its own register beside the per-link picks, because it drives the head
  // registers, the request outputs and the buffer charges.
  always_comb begin
    pick_any = '0;
    for (int l = 0; l < LINKS; l++) begin
      pick_any = pick_any | link_pick[l];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
    end else begin
      grant <= pick_any;
    end
  end

  assign head_take = grant;

  // BUFFERS
  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer

    logic [1:0]   link;
    logic [12:0]  link_need;
    logic [12:0]  charge;
    logic [15:0]  level;
    logic         buffer_ok;
    logic         link_ok;
    logic         output_free;
    logic         request_clk;
    logic [31:0]  request_word;

    assign link = cfg_link_map[2*b +: 2];
    assign head_count[b] = head_word[32*b+WORD_COUNT +: 12];

    // Bucket
    assign charge = grant[b] ? {1'b0, head_count[b]} : '0;

    drr_token_bucket u_bucket (
      .clk        (clk),
      .rst_n      (rst_n),
      .rate       (cfg_buffer_rate[8*b +: 8]),
      .depth      (cfg_buffer_depth[16*b +: 16]),
      .charge_next(charge),
      .level_words(level)
    );

    // Eligibility
    assign link_need = {1'b0, head_count[b]} + 13'd3;
    assign buffer_ok = level >= {4'b0000, head_count[b]};
    assign link_ok = link_level[link] >= {3'b000, link_need};
    // A buffer whose grant is in flight (granted, output not yet loaded) is not eligible, so a
    // link that LINK_MAP has just given it to cannot pick it a second time.
    assign output_free = !buf_req_valid[b] && !grant[b];
    assign eligible[b] = head_valid[b] && output_free && buffer_ok && link_ok && !link_blocked[link];

    // Request output
    drr_clock_gate u_request_gate (
      .clk      (clk),
      .enable   (grant[b]),
      .scan_en  (scan_en),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_word <= head_word[32*b +: 32];
    end

    assign buf_req_data[32*b +: 32] = request_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_req_valid <= '0;
    end else begin
      buf_req_valid <= grant | (buf_req_valid & ~buf_req_ready);
    end
  end

endmodule
