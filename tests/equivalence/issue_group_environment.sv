module issue_group_environment #(
  parameter int WINDOW_ENTRIES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             cfg_clear,

  // FREE WINDOW
  input  logic                             window_valid,
  input  logic                             window_newer,     // ends after E, which moves to its end
  input  logic [8:0]                       window_step,      // E move of a newer window
  input  logic [8:0]                       window_age,       // end before E of an older window
  input  logic [6:0]                       window_length,    // end minus start after the clamp
  input  logic [3:0]                       window_mask,
  input  logic                             window_extend,    // merged into an entry, not appended
  input  logic [$clog2(WINDOW_ENTRIES)-1:0] window_entry,
  input  logic                             retire_allowed,   // the other groups' buffers have left
  input  logic [WINDOW_ENTRIES-1:0]        closed_elsewhere,
  input  logic [6:0]                       newest_high,

  // GROUP INPUTS
  output logic [WINDOW_ENTRIES-1:0]        table_valid,
  output logic [WINDOW_ENTRIES*4-1:0]      table_mask,
  output logic [$clog2(WINDOW_ENTRIES):0]  table_head,
  output logic [$clog2(WINDOW_ENTRIES):0]  table_tail,
  output logic [WINDOW_ENTRIES*7-1:0]      start_low,
  output logic [WINDOW_ENTRIES-1:0]        start_same,
  output logic [WINDOW_ENTRIES-1:0]        start_previous,
  output logic [WINDOW_ENTRIES*7-1:0]      end_low,
  output logic [WINDOW_ENTRIES-1:0]        end_same,
  output logic [WINDOW_ENTRIES-1:0]        end_previous,
  input  logic [WINDOW_ENTRIES-1:0]        close_entry,
  input  logic [WINDOW_ENTRIES*4-1:0]      leave_entry,
  output logic [6:0]                       newest_low,
  output logic [13:0]                      previous_newest_low,
  output logic                             age_valid,
  output logic [7:0]                       advance,
  output logic [7:0]                       previous_advance,
  output logic [127:0]                     clear,

  // DISTANCES FROM E, SATURATED AT 256, AND BUFFERS THAT HAVE LEFT
  output logic [WINDOW_ENTRIES*9-1:0]      start_distance,
  output logic [WINDOW_ENTRIES*9-1:0]      end_distance,
  output logic [WINDOW_ENTRIES*4-1:0]      entry_done,
  output logic                             clear_all,
  output logic [127:0]                     clear_entered
);

  localparam int ENTRY_BITS = $clog2(WINDOW_ENTRIES);

  function automatic [8:0] saturated(input [9:0] sum);
    saturated = sum > 10'd256 ? 9'd256 : sum[8:0];
  endfunction

  function automatic [ENTRY_BITS:0] next_entry(input [ENTRY_BITS:0] entry);
    if (entry[ENTRY_BITS-1:0] == WINDOW_ENTRIES - 1) begin
      next_entry = {~entry[ENTRY_BITS], {ENTRY_BITS{1'b0}}};
    end else begin
      next_entry = {entry[ENTRY_BITS], entry[ENTRY_BITS-1:0] + 1'b1};
    end
  endfunction

  // STATE
  logic                  newest_valid;
  logic [6:0]            newest;
  logic [ENTRY_BITS:0]   head;
  logic [ENTRY_BITS:0]   tail;
  logic                  valid [WINDOW_ENTRIES];
  logic [3:0]            mask [WINDOW_ENTRIES];
  logic                  closed [WINDOW_ENTRIES];
  logic [3:0]            done [WINDOW_ENTRIES];
  logic [6:0]            entry_start_low [WINDOW_ENTRIES];
  logic [6:0]            entry_end_low [WINDOW_ENTRIES];
  logic [8:0]            entry_start_distance [WINDOW_ENTRIES];
  logic [8:0]            entry_end_distance [WINDOW_ENTRIES];

  // TAKE AND AGEING
  // A newer window moves E to its end, by at least 128 slots when no E is valid yet. An older
  // window ends up to 511 slots before E. Distances saturate at 256, beyond which the group
  // tells no slots apart.
  logic                  full;
  logic                  take;
  logic                  newer;
  logic [8:0]            step;
  logic [6:0]            newest_next;
  logic [9:0]            window_end_distance;
  logic [9:0]            window_start_distance;
  logic [6:0]            window_end_low;
  logic [6:0]            window_start_low;
  logic                  extend;
  logic                  append;
  logic                  retire;
  logic [127:0]          entered_from;
  logic [127:0]          entered_to;
  logic                  entered_wrap;

  assign full = head == {~tail[ENTRY_BITS], tail[ENTRY_BITS-1:0]};
  assign take = window_valid && !cfg_clear && !full;
  assign newer = take && (window_newer || !newest_valid);
  assign step = newest_valid ? window_step : 9'd128 + {1'b0, window_step[7:0]};
  assign newest_next = newer ? newest + step[6:0] : newest;
  assign window_end_distance = newer ? 10'd0 : {1'b0, window_age};
  assign window_start_distance = window_end_distance + {3'd0, window_length};
  assign window_end_low = newest_next - window_end_distance[6:0];
  assign window_start_low = newest_next - window_start_distance[6:0];
  assign extend = take && window_extend && valid[window_entry] && !closed[window_entry];
  assign append = take && !extend;
  assign retire = valid[head[ENTRY_BITS-1:0]] && &(done[head[ENTRY_BITS-1:0]] | ~mask[head[ENTRY_BITS-1:0]]) && retire_allowed;

  always @(*) begin
    assume (newer ? step != 9'd0 : 1'b1);
  end

  assign age_valid = newer;
  assign advance = (newer && newest_valid && step < 9'd128) ? step[7:0] : 8'd128;

  drr_ring_range u_entered (
    .first            (newest + 7'd1),
    .last             (newest_next),
    .at_or_above_first(entered_from),
    .at_or_below_last (entered_to),
    .wrap             (entered_wrap)
  );

  // TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
      newest <= '0;
      head <= '0;
      tail <= '0;
      for (int k = 0; k < WINDOW_ENTRIES; k++) begin
        valid[k] <= 1'b0;
      end
    end else if (cfg_clear) begin
      newest_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      for (int k = 0; k < WINDOW_ENTRIES; k++) begin
        valid[k] <= 1'b0;
      end
    end else begin
      if (newer) begin
        newest_valid <= 1'b1;
      end
      newest <= newest_next;
      if (retire) begin
        valid[head[ENTRY_BITS-1:0]] <= 1'b0;
        head <= next_entry(head);
      end
      if (append) begin
        valid[tail[ENTRY_BITS-1:0]] <= 1'b1;
        tail <= next_entry(tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < WINDOW_ENTRIES; k++) begin
      logic [8:0] start_aged;
      logic [8:0] end_aged;
      start_aged = newer ? saturated({1'b0, entry_start_distance[k]} + {1'b0, step}) : entry_start_distance[k];
      end_aged = newer ? saturated({1'b0, entry_end_distance[k]} + {1'b0, step}) : entry_end_distance[k];
      entry_start_distance[k] <= start_aged;
      entry_end_distance[k] <= end_aged;
      if (!valid[k]) begin
        closed[k] <= 1'b0;
        done[k] <= '0;
      end else begin
        closed[k] <= closed[k] || close_entry[k] || closed_elsewhere[k];
        done[k] <= done[k] | leave_entry[4*k +: 4];
      end
      if (append && tail[ENTRY_BITS-1:0] == k) begin
        mask[k] <= window_mask;
        entry_start_low[k] <= window_start_low;
        entry_end_low[k] <= window_end_low;
        entry_start_distance[k] <= saturated(window_start_distance);
        entry_end_distance[k] <= saturated(window_end_distance);
      end
      if (extend && window_entry == k && window_end_distance < {1'b0, end_aged}) begin
        entry_end_low[k] <= window_end_low;
        entry_end_distance[k] <= saturated(window_end_distance);
      end
    end
  end

  // HISTORY
  // As in the page index: the clear of the slots that enter the history reaches the marks one
  // edge after E moves, and the core reset holds the clear of every slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_all <= 1'b1;
      clear_entered <= '0;
      previous_advance <= '0;
      previous_newest_low <= '0;
    end else begin
      clear_all <= cfg_clear || (age_valid && advance[7]);
      clear_entered <= {128{age_valid}} & (entered_wrap ? (entered_from | entered_to) : (entered_from & entered_to));
      previous_advance <= age_valid ? advance : 8'd0;
      previous_newest_low <= {newest_high, newest};
    end
  end

  assign clear = {128{clear_all}} | clear_entered;
  assign newest_low = newest;

  // GROUP INPUTS
  // A slot d before E has the upper bits of E when d is at most the low bits of E, and those
  // one below for up to 128 more.
  always @(*) begin
    for (int k = 0; k < WINDOW_ENTRIES; k++) begin
      table_valid[k] = valid[k];
      table_mask[4*k +: 4] = mask[k];
      start_low[7*k +: 7] = entry_start_low[k];
      end_low[7*k +: 7] = entry_end_low[k];
      start_same[k] = entry_start_distance[k] <= {2'd0, newest};
      start_previous[k] = entry_start_distance[k] > {2'd0, newest} && entry_start_distance[k] <= {2'd0, newest} + 9'd128;
      end_same[k] = entry_end_distance[k] <= {2'd0, newest};
      end_previous[k] = entry_end_distance[k] > {2'd0, newest} && entry_end_distance[k] <= {2'd0, newest} + 9'd128;
      start_distance[9*k +: 9] = entry_start_distance[k];
      end_distance[9*k +: 9] = entry_end_distance[k];
      entry_done[4*k +: 4] = done[k];
    end
  end

  assign table_head = head;
  assign table_tail = tail;

endmodule
