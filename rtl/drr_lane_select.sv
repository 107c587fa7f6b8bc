// Lane selection for one link: round-robin buffer pick, fragment schedule and lane register.
module drr_lane_select #(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  cfg_link_map,
  input  logic [511:0] port_word,       // west port registers
  input  logic [15:0]  buf_frag_valid,
  input  logic [15:0]  buf_frag_ready,
  input  logic [15:0]  busy,            // buffers in a fragment on any lane
  output logic [15:0]  owned,
  output logic [15:0]  ready_next,
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [32:0]  lane_word        // last payload marker, data
);

  import drr_pkg::*;

  typedef enum logic [1:0] {
    PICK,
    ECHO,
    GAP,
    PAYLOAD
  } schedule_t;

  schedule_t    state;
  schedule_t    state_next;
  logic [15:0]  select;
  logic [15:0]  select_next;
  logic [11:0]  remaining;
  logic         port_valid;
  logic         port_last;
  logic [31:0]  port_selected;
  logic [11:0]  echo_count;
  logic         open;
  logic         transfer;
  logic         final_word;

  // BUFFERS OF THIS LINK
  logic [15:0] member;
  logic [15:0] request;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      member[b] = cfg_link_map[2*b +: 2] == LINK[1:0];
    end
  end

  // The requests and the winner are registered, so the pick for the next fragment is made
  // during the current one. The buffer that is sending can show its next echo word only
  // after its last payload word, and it has the lowest priority anyway, so it is taken from
  // the port directly when no other buffer is waiting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else begin
      request <= buf_frag_valid & member & ~busy;
    end
  end

  // ROUND ROBIN
  logic [15:0] after_select;
  logic [15:0] request_after;
  logic [15:0] candidate;
  logic [15:0] winner;
  logic [15:0] winner_held;
  logic        waiting;
  logic [15:0] repeat_request;
  logic [15:0] grant;
  logic        passed;
  logic        taken;

  always_comb begin
    passed = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      after_select[b] = passed;
      passed = passed || select[b];
    end
  end

  assign request_after = request & after_select;
  assign candidate = (|request_after) ? request_after : request;

  always_comb begin
    taken = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      winner[b] = candidate[b] && !taken;
      taken = taken || candidate[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_held <= '0;
      waiting <= 1'b0;
    end else begin
      winner_held <= winner;
      waiting <= |request;
    end
  end

  // A winner that another lane has just taken (after a link map change) waits a cycle. The
  // held winner was registered under the map of two cycles before, so it is masked with the
  // current map like the repeat path: every grant path of every lane follows one map, and no
  // two lanes grant one buffer in one cycle.
  assign repeat_request = select & buf_frag_valid & member & ~busy;
  assign grant = waiting ? (winner_held & member & ~busy) : repeat_request;

  // SCHEDULE
  // Ready drops for one cycle after the echo word and after the last payload word, so the
  // lane leaves exactly the slots that the framer fills with header word 1 and the CRC.
  assign open = (state == ECHO) || (state == PAYLOAD);
  assign transfer = open && |(buf_frag_valid & buf_frag_ready & select);
  assign final_word = remaining == 12'd1;

  always_comb begin
    state_next = state;
    select_next = select;
    case (state)
      PICK: begin
        if (|grant) begin
          state_next = ECHO;
          select_next = grant;
        end
      end
      ECHO: begin
        if (transfer) begin
          state_next = GAP;
        end
      end
      GAP: begin
        state_next = PAYLOAD;
      end
      PAYLOAD: begin
        if (transfer && final_word) begin
          state_next = PICK;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PICK;
      select <= '0;
    end else begin
      state <= state_next;
      select <= select_next;
    end
  end

  assign owned = (state == PICK) ? '0 : select;

  // PAYLOAD COUNT
  // The echo word sits in the west port register during the gap, so its count is taken
  // from the lane multiplexer. A count of zero is sent as one word.
  assign echo_count = port_selected[WORD_COUNT +: 12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (state == GAP) begin
      remaining <= (echo_count == 12'd0) ? 12'd1 : echo_count;
    end else if (transfer && state == PAYLOAD) begin
      remaining <= remaining - 12'd1;
    end
  end

  // LANE MULTIPLEXER
  always_comb begin
    port_selected = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      port_selected = port_selected | (port_word[32*b +: 32] & {32{select[b]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= transfer;
      port_last <= transfer && state == PAYLOAD && final_word;
    end
  end

  // LANE REGISTER AND SKID
  // The port ready is two registers away from this stage (ready, west port register), so
  // the skid holds two words beside the lane register. A ready granted in a cycle brings its
  // word two edges later, and a word transferred at the port in that cycle one edge later, so
  // ready is cut only when those words could overfill the three: when the second skid entry
  // fills at the next edge, or the first fills while a word is transferred at the port.
  logic        pop;
  logic        hold_a_valid;
  logic        hold_b_valid;
  logic        hold_a_valid_next;
  logic        hold_b_valid_next;
  logic [32:0] hold_a_word;
  logic [32:0] hold_b_word;
  logic [32:0] port_entry;

  assign pop = lane_valid && lane_ready;
  assign port_entry = {port_last, port_selected};
  assign hold_a_valid_next = pop ? (hold_b_valid || (hold_a_valid && port_valid)) : (hold_a_valid || (lane_valid && port_valid));
  assign hold_b_valid_next = pop ? (hold_b_valid && port_valid) : (hold_b_valid || (hold_a_valid && port_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      hold_a_valid <= 1'b0;
      hold_b_valid <= 1'b0;
    end else begin
      lane_valid <= pop ? (hold_a_valid || port_valid) : (lane_valid || port_valid);
      hold_a_valid <= hold_a_valid_next;
      hold_b_valid <= hold_b_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && hold_a_valid) begin
      lane_word <= hold_a_word;
    end else if (pop || !lane_valid) begin
      lane_word <= port_entry;
    end
    if (pop) begin
      hold_a_word <= hold_b_valid ? hold_b_word : port_entry;
    end else if (!hold_a_valid) begin
      hold_a_word <= port_entry;
    end
    if (pop || !hold_b_valid) begin
      hold_b_word <= port_entry;
    end
  end

  // PORT READY
  // Written per buffer from its own valid, which keeps the port inputs a few gates from the
  // ready registers. It equals the schedule above because select is one-hot, and sent[b] with
  // select[b] is the port transfer of the skid rule above: a ready is high only for the
  // selected buffer, or in PICK, where no word is transferred.
  logic [15:0] sent;

  assign sent = buf_frag_valid & buf_frag_ready;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      case (state)
        PICK:    ready_next[b] = grant[b];
        ECHO:    ready_next[b] = select[b] && !sent[b];
        GAP:     ready_next[b] = select[b];
        PAYLOAD: ready_next[b] = select[b] && !(sent[b] && final_word);
      endcase
      ready_next[b] = ready_next[b] && !hold_b_valid_next && !(hold_a_valid_next && sent[b] && select[b]);
    end
  end

  // ASSERTIONS
  lane_no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(hold_b_valid && port_valid && !pop));

endmodule
