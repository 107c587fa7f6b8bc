`define HOLDS(held, condition) begin assert (missed || (condition)); held = held && (condition); end

module cursor_ring_mark (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clear,
  input  logic        window_valid,
  input  logic        window_newer,
  input  logic [8:0]  window_step,
  input  logic [8:0]  window_age,
  input  logic [6:0]  window_length,
  input  logic [3:0]  window_mask,
  input  logic        window_extend,
  input  logic        window_entry,
  input  logic        retire_allowed,
  input  logic [1:0]  closed_elsewhere,
  input  logic [6:0]  newest_high,
  input  logic [31:0] port1_read_data,
  input  logic [3:0]  queue_release,
  input  logic        search_found,
  input  logic [6:0]  search_slot
);

  // INDUCTION ONE ASSERTION AT A TIME
  // Every assertion is checked only in cycles after an edge at which all of them held, and the
  // proof takes one induction step per assertion. With the reset state this gives each of them
  // in every cycle, by induction over the cycles. We split the step because one step over all
  // assertions at once leaves the SAT solvers without an answer.
  logic missed;                      // an assertion failed in the last cycle
  logic held_history;
  logic held_clear;
  logic held_table;
  logic held_scan;
  logic held_positions;
  logic held_pipeline;
  logic held_scan_stage;
  logic held_search_stage;
  logic held_buffers;
  logic held_compare;

  always_ff @(posedge clk) begin
    missed <= !(held_history && held_clear && held_table && held_scan && held_positions && held_pipeline && held_scan_stage && held_search_stage && held_buffers && held_compare);
  end

  // TABLE AND HISTORY
  logic [1:0]   table_valid;
  logic [7:0]   table_mask;
  logic [1:0]   table_head;
  logic [1:0]   table_tail;
  logic [13:0]  start_low;
  logic [1:0]   start_same;
  logic [1:0]   start_previous;
  logic [13:0]  end_low;
  logic [1:0]   end_same;
  logic [1:0]   end_previous;
  logic [1:0]   close_entry;
  logic [7:0]   leave_entry;
  logic [6:0]   newest_low;
  logic [13:0]  previous_newest_low;
  logic         age_valid;
  logic [7:0]   advance;
  logic [7:0]   previous_advance;
  logic [127:0] clear;
  logic [17:0]  start_distance;
  logic [17:0]  end_distance;
  logic [7:0]   entry_done;
  logic         clear_all;
  logic [127:0] clear_entered;

  issue_group_environment #(.WINDOW_ENTRIES(2)) u_environment (.*);

  // The low slot bits of a valid entry agree with its distance from E, an entry starts no later
  // than it ends, and E has moved by the last advance.
  always @(*) begin
    held_history = 1'b1;
    for (int k = 0; k < 2; k++) begin
      if (table_valid[k] && end_distance[9*k +: 9] < 9'd256)
        `HOLDS(held_history, end_low[7*k +: 7] + end_distance[9*k +: 7] == newest_low)
      if (table_valid[k] && start_distance[9*k +: 9] < 9'd256)
        `HOLDS(held_history, start_low[7*k +: 7] + start_distance[9*k +: 7] == newest_low)
      if (table_valid[k])
        `HOLDS(held_history, end_distance[9*k +: 9] <= start_distance[9*k +: 9])
      `HOLDS(held_history, start_distance[9*k +: 9] <= 9'd256 && end_distance[9*k +: 9] <= 9'd256)
    end
    `HOLDS(held_history, previous_advance <= 8'd128)
    if (!previous_advance[7])
      `HOLDS(held_history, newest_low == previous_newest_low[6:0] + previous_advance[6:0])
  end

  // The clear of the last cycle's move covers every slot after a move of 128 or more, and
  // otherwise exactly the slots that entered the history. The second part is asserted only at
  // the cursor rings and the picked slots, because at all 128 slots it stalls the solvers. A
  // clear of every slot without such a move follows cfg_clear or the reset, which leave every
  // buffer fresh and the pipeline empty.
  always @(*) begin
    held_clear = 1'b1;
    if (previous_advance[7])
      `HOLDS(held_clear, clear_all)
    else if (clear_all)
      `HOLDS(held_clear, from_pick == 4'd0 && phase == 8'd0 && !fetch_valid && !scan_valid && !search_valid && !read_pick)
    if (!previous_advance[7])
      for (int j = 0; j < 4; j++) begin
        logic [6:0] ring;
        ring = cursor_ring[7*(3-j) +: 7];
        `HOLDS(held_clear, clear_entered[ring] == (ring - previous_newest_low[6:0] - 7'd1 < previous_advance[6:0]))
      end
    if (!previous_advance[7] && read_pick)
      `HOLDS(held_clear, clear_entered[read_slot] == (read_slot - previous_newest_low[6:0] - 7'd1 < previous_advance[6:0]))
    if (!previous_advance[7] && search_valid && search_enable && search_found)
      `HOLDS(held_clear, clear_entered[search_slot] == (search_slot - previous_newest_low[6:0] - 7'd1 < previous_advance[6:0]))
  end

  // The valid entries run from the head to the tail.
  function automatic [1:0] lap_distance(input [1:0] from, input [1:0] to);
    lap_distance = to - from;
  endfunction

  logic [1:0] occupied;

  assign occupied = lap_distance(table_head, table_tail);

  always @(*) begin
    held_table = 1'b1;
    `HOLDS(held_table, occupied <= 2'd2)
    for (int k = 0; k < 2; k++) begin
      `HOLDS(held_table, table_valid[k] == ((k[0] ^ table_head[0]) < occupied))
    end
  end

  // VARIANT GROUP
  // The slot search is cut. Its result is free, but a found slot lies in the ring range that
  // the scan gave it, which the check slot_search_range proves on the search itself.
  logic          port1_select;
  logic [8:0]    port1_address;
  logic          search_valid;
  logic [1:0]    search_buffer;
  logic          queue_write;
  logic [1:0]    queue_write_buffer;
  logic [31:0]   queue_write_word;
  logic          event_drop;
  logic          event_invalid;
  logic          scan_valid;
  logic [1:0]    scan_buffer;
  logic          scan_fresh;
  logic [127:0]  scan_row;
  logic [6:0]    cursor_ring_now;
  logic [6:0]    history_first;
  logic          cursor_far;
  logic [6:0]    scan_end_ring;
  logic          scan_empty;
  logic          search_enable;
  logic          finish;
  logic          read_pick;
  logic [1:0]    read_buffer;
  logic [31:0]   cursor;
  logic [27:0]   cursor_ring;
  logic [3:0]    remaining;
  logic [7:0]    position;
  logic [7:0]    phase;
  logic [511:0]  fetched;
  logic          fetch_valid;
  logic [1:0]    fetch_buffer;
  logic          fetch_fresh;
  logic [7:0]    scan_end_distance;
  logic [7:0]    scan_start_cursor;
  logic [6:0]    scan_start_ring;
  logic [6:0]    read_slot;
  logic [7:0]    search_end_distance;
  logic [6:0]    search_end_ring;
  logic [7:0]    read_distance;
  logic [1:0]    fetch_entry;
  logic [1:0]    scan_entry;
  logic [1:0]    search_entry;
  logic [3:0]    dropped;
  logic [27:0]   outstanding;
  logic [1:0]    last_buffer;
  logic          search_remaining;
  logic          search_gone;
  logic          read_count;
  logic [13:0]   read_scan_newest;
  logic [7:0]    read_search_advance;
  logic [31:0]   descriptor;
  logic          check_pick;
  logic          check_count;
  logic [1:0]    check_buffer;
  logic [6:0]    check_slot_high;
  logic [7:0]    check_distance;
  logic          queue_return;
  logic          finish_pulse;
  logic          finish_left;
  logic          finish_entry;
  logic [1:0]    finish_buffer;

  drr_issue_group_variant u_group (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clear          (cfg_clear),
    .table_valid        (table_valid),
    .table_mask         (table_mask),
    .table_head         (table_head),
    .table_tail         (table_tail),
    .start_low          (start_low),
    .start_same         (start_same),
    .start_previous     (start_previous),
    .end_low            (end_low),
    .end_same           (end_same),
    .end_previous       (end_previous),
    .close_entry        (close_entry),
    .leave_entry        (leave_entry),
    .newest_low         (newest_low),
    .previous_newest_low(previous_newest_low),
    .age_valid          (age_valid),
    .advance            (advance),
    .previous_advance   (previous_advance),
    .clear              (clear),
    .port1_select       (port1_select),
    .port1_address      (port1_address),
    .port1_read_data    (port1_read_data),
    .search_valid       (search_valid),
    .search_buffer      (search_buffer),
    .queue_write        (queue_write),
    .queue_write_buffer (queue_write_buffer),
    .queue_write_word   (queue_write_word),
    .queue_release      (queue_release),
    .event_drop         (event_drop),
    .event_invalid      (event_invalid),
    .scan_valid         (scan_valid),
    .scan_buffer        (scan_buffer),
    .scan_fresh         (scan_fresh),
    .scan_row           (scan_row),
    .cursor_ring_now    (cursor_ring_now),
    .history_first      (history_first),
    .cursor_far         (cursor_far),
    .scan_end_ring      (scan_end_ring),
    .scan_empty         (scan_empty),
    .search_enable      (search_enable),
    .finish             (finish),
    .read_pick          (read_pick),
    .read_buffer        (read_buffer),
    .fetch_valid        (fetch_valid),
    .fetch_buffer       (fetch_buffer),
    .fetch_fresh        (fetch_fresh),
    .scan_end_distance  (scan_end_distance),
    .scan_start_cursor  (scan_start_cursor),
    .scan_start_ring    (scan_start_ring),
    .read_slot          (read_slot),
    .search_end_distance(search_end_distance),
    .search_end_ring    (search_end_ring),
    .read_distance      (read_distance),
    .fetch_entry        (fetch_entry),
    .scan_entry         (scan_entry),
    .search_entry       (search_entry),
    .cursor             (cursor),
    .cursor_ring        (cursor_ring),
    .remaining          (remaining),
    .position           (position),
    .phase              (phase),
    .dropped            (dropped),
    .outstanding        (outstanding),
    .last_buffer        (last_buffer),
    .search_remaining   (search_remaining),
    .search_gone        (search_gone),
    .read_count         (read_count),
    .read_scan_newest   (read_scan_newest),
    .read_search_advance(read_search_advance),
    .descriptor         (descriptor),
    .check_pick         (check_pick),
    .check_count        (check_count),
    .check_buffer       (check_buffer),
    .check_slot_high    (check_slot_high),
    .check_distance     (check_distance),
    .queue_return       (queue_return),
    .finish_pulse       (finish_pulse),
    .finish_left        (finish_left),
    .finish_entry       (finish_entry),
    .finish_buffer      (finish_buffer),
    .\fetched[0]        (fetched[128*0 +: 128]),
    .\fetched[1]        (fetched[128*1 +: 128]),
    .\fetched[2]        (fetched[128*2 +: 128]),
    .\fetched[3]        (fetched[128*3 +: 128]),
    .in_range           (search_found),
    .found_slot         (search_slot)
  );

  logic [6:0] range_lower;
  logic [6:0] range_upper;

  always_ff @(posedge clk) begin
    range_lower <= cursor_far ? history_first : cursor_ring_now;
    range_upper <= scan_end_ring;
  end

  always @(*) begin
    if (search_found) begin
      if (range_lower > range_upper)
        assume (search_slot >= range_lower || search_slot <= range_upper);
      else
        assume (search_slot >= range_lower && search_slot <= range_upper);
    end
  end

  // ORIGINAL GROUP
  // The original group runs beside the variant on the same inputs, and its search is cut too.
  // It gives the variant's result when both searches started from ends that slot_search_range
  // proves to give the same result: equal inputs, or the original one slot above a marked
  // lower slot of the variant that is not the upper end.
  logic          original_port1_select;
  logic [8:0]    original_port1_address;
  logic          original_search_valid;
  logic [1:0]    original_search_buffer;
  logic          original_queue_write;
  logic [1:0]    original_queue_write_buffer;
  logic [31:0]   original_queue_write_word;
  logic          original_event_drop;
  logic          original_event_invalid;
  logic          original_scan_valid;
  logic [1:0]    original_scan_buffer;
  logic          original_scan_fresh;
  logic [127:0]  original_scan_row;
  logic [6:0]    original_cursor_ring_now;
  logic [6:0]    original_history_first;
  logic          original_cursor_far;
  logic [6:0]    original_scan_end_ring;
  logic          original_scan_empty;
  logic          original_search_enable;
  logic          original_finish;
  logic          original_read_pick;
  logic [1:0]    original_read_buffer;
  logic [31:0]   original_cursor;
  logic [27:0]   original_cursor_ring;
  logic [3:0]    original_remaining;
  logic [7:0]    original_position;
  logic [7:0]    original_phase;
  logic [511:0]  original_fetched;
  logic          original_fetch_valid;
  logic [1:0]    original_fetch_buffer;
  logic          original_fetch_fresh;
  logic [7:0]    original_scan_end_distance;
  logic [7:0]    original_scan_start_cursor;
  logic [6:0]    original_scan_start_ring;
  logic [6:0]    original_read_slot;
  logic [7:0]    original_search_end_distance;
  logic [6:0]    original_search_end_ring;
  logic [7:0]    original_read_distance;
  logic [1:0]    original_fetch_entry;
  logic [1:0]    original_scan_entry;
  logic [1:0]    original_search_entry;
  logic [3:0]    original_dropped;
  logic [27:0]   original_outstanding;
  logic [1:0]    original_last_buffer;
  logic          original_search_remaining;
  logic          original_search_gone;
  logic          original_read_count;
  logic [13:0]   original_read_scan_newest;
  logic [7:0]    original_read_search_advance;
  logic [31:0]   original_descriptor;
  logic          original_check_pick;
  logic          original_check_count;
  logic [1:0]    original_check_buffer;
  logic [6:0]    original_check_slot_high;
  logic [7:0]    original_check_distance;
  logic          original_queue_return;
  logic          original_finish_pulse;
  logic          original_finish_left;
  logic          original_finish_entry;
  logic [1:0]    original_finish_buffer;
  logic [1:0]    original_close_entry;
  logic [7:0]    original_leave_entry;
  logic          original_found;
  logic [6:0]    original_slot;

  drr_issue_group u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_clear          (cfg_clear),
    .table_valid        (table_valid),
    .table_mask         (table_mask),
    .table_head         (table_head),
    .table_tail         (table_tail),
    .start_low          (start_low),
    .start_same         (start_same),
    .start_previous     (start_previous),
    .end_low            (end_low),
    .end_same           (end_same),
    .end_previous       (end_previous),
    .close_entry        (original_close_entry),
    .leave_entry        (original_leave_entry),
    .newest_low         (newest_low),
    .previous_newest_low(previous_newest_low),
    .age_valid          (age_valid),
    .advance            (advance),
    .previous_advance   (previous_advance),
    .clear              (clear),
    .port1_select       (original_port1_select),
    .port1_address      (original_port1_address),
    .port1_read_data    (port1_read_data),
    .search_valid       (original_search_valid),
    .search_buffer      (original_search_buffer),
    .queue_write        (original_queue_write),
    .queue_write_buffer (original_queue_write_buffer),
    .queue_write_word   (original_queue_write_word),
    .queue_release      (queue_release),
    .event_drop         (original_event_drop),
    .event_invalid      (original_event_invalid),
    .scan_valid         (original_scan_valid),
    .scan_buffer        (original_scan_buffer),
    .scan_fresh         (original_scan_fresh),
    .scan_row           (original_scan_row),
    .cursor_ring_now    (original_cursor_ring_now),
    .history_first      (original_history_first),
    .cursor_far         (original_cursor_far),
    .scan_end_ring      (original_scan_end_ring),
    .scan_empty         (original_scan_empty),
    .search_enable      (original_search_enable),
    .finish             (original_finish),
    .read_pick          (original_read_pick),
    .read_buffer        (original_read_buffer),
    .fetch_valid        (original_fetch_valid),
    .fetch_buffer       (original_fetch_buffer),
    .fetch_fresh        (original_fetch_fresh),
    .scan_end_distance  (original_scan_end_distance),
    .scan_start_cursor  (original_scan_start_cursor),
    .scan_start_ring    (original_scan_start_ring),
    .read_slot          (original_read_slot),
    .search_end_distance(original_search_end_distance),
    .search_end_ring    (original_search_end_ring),
    .read_distance      (original_read_distance),
    .fetch_entry        (original_fetch_entry),
    .scan_entry         (original_scan_entry),
    .search_entry       (original_search_entry),
    .cursor             (original_cursor),
    .cursor_ring        (original_cursor_ring),
    .remaining          (original_remaining),
    .position           (original_position),
    .phase              (original_phase),
    .dropped            (original_dropped),
    .outstanding        (original_outstanding),
    .last_buffer        (original_last_buffer),
    .search_remaining   (original_search_remaining),
    .search_gone        (original_search_gone),
    .read_count         (original_read_count),
    .read_scan_newest   (original_read_scan_newest),
    .read_search_advance(original_read_search_advance),
    .descriptor         (original_descriptor),
    .check_pick         (original_check_pick),
    .check_count        (original_check_count),
    .check_buffer       (original_check_buffer),
    .check_slot_high    (original_check_slot_high),
    .check_distance     (original_check_distance),
    .queue_return       (original_queue_return),
    .finish_pulse       (original_finish_pulse),
    .finish_left        (original_finish_left),
    .finish_entry       (original_finish_entry),
    .finish_buffer      (original_finish_buffer),
    .\fetched[0]        (original_fetched[128*0 +: 128]),
    .\fetched[1]        (original_fetched[128*1 +: 128]),
    .\fetched[2]        (original_fetched[128*2 +: 128]),
    .\fetched[3]        (original_fetched[128*3 +: 128]),
    .in_range           (original_found),
    .found_slot         (original_slot)
  );

  logic same_search;

  always_ff @(posedge clk) begin
    same_search <= original_scan_row == scan_row && original_scan_end_ring == scan_end_ring && original_history_first == history_first && original_cursor_far == cursor_far
                   && (cursor_far || original_cursor_ring_now == cursor_ring_now || (original_cursor_ring_now == cursor_ring_now + 7'd1 && scan_row[cursor_ring_now] && cursor_ring_now != scan_end_ring));
  end

  always @(*) begin
    if (same_search)
      assume (original_found == search_found && (!search_found || original_slot == search_slot));
  end

  // RING OFFSET
  // The original's cursor ring stands one slot above the variant's from a pick until a finish
  // that stays in the entry writes both rings again. Unlike from_pick, a leave and cfg_clear
  // keep it, because they leave the rings as they are.
  logic [3:0] ring_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_offset <= '0;
    end else if (!cfg_clear) begin
      for (int j = 0; j < 4; j++) begin
        if (read_pick && read_buffer == 2'(j)) begin
          ring_offset[j] <= 1'b1;
        end else if (finish && search_buffer == 2'(j) && phase[2*(3-j) +: 2] != 2'd3) begin
          ring_offset[j] <= 1'b0;
        end
      end
    end
  end

  // PICKED CURSORS
  // A cursor ring set by a pick is one slot lower in the variant than in the original. A finish,
  // a leave, cfg_clear and the reset end that.
  logic [3:0] from_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      from_pick <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (cfg_clear || (finish && search_buffer == 2'(j))) begin
          from_pick[j] <= 1'b0;
        end else if (read_pick && read_buffer == 2'(j)) begin
          from_pick[j] <= 1'b1;
        end
      end
    end
  end

  // SCAN
  // A scan that starts at a picked slot within the history finds that slot marked, and its
  // entry does not end there unless the scan is empty. A search from the next slot then finds
  // the same slot as the variant's.
  always @(*) begin
    held_scan = 1'b1;
    if (scan_valid && !scan_fresh && from_pick[scan_buffer] && !cursor_far) begin
      `HOLDS(held_scan, scan_row[cursor_ring_now])
      `HOLDS(held_scan, scan_empty || scan_end_ring != cursor_ring_now)
    end
  end

  // POSITIONS
  // Every position lies from the head to the tail, and a buffer at the tail is fresh. A buffer
  // in the fetch, scan, search or read stage works on the valid entry at its position and in
  // its phase, and no buffer has left, or is leaving, the entry at its position or any after it.
  always @(*) begin
    held_positions = 1'b1;
    for (int j = 0; j < 4; j++) begin
      logic [1:0] place;
      place = position[2*(3-j) +: 2];
      `HOLDS(held_positions, lap_distance(table_head, place) <= occupied)
      if (lap_distance(table_head, place) == occupied)
        `HOLDS(held_positions, phase[2*(3-j) +: 2] == 2'd0)
      for (int k = 0; k < 2; k++) begin
        if ((k[0] ^ table_head[0]) < occupied && (k[0] ^ table_head[0]) >= lap_distance(table_head, place))
          `HOLDS(held_positions, !entry_done[4*k + j] && !leave_entry[4*k + j])
      end
      if ((fetch_valid && fetch_buffer == 2'(j)) || (scan_valid && scan_buffer == 2'(j)) || (search_valid && search_buffer == 2'(j)))
        `HOLDS(held_positions, lap_distance(table_head, place) < occupied && table_mask[4*place[0] + j])
      if (fetch_valid && fetch_buffer == 2'(j))
        `HOLDS(held_positions, fetch_entry == place && fetch_fresh == (phase[2*(3-j) +: 2] == 2'd0))
      if (scan_valid && scan_buffer == 2'(j))
        `HOLDS(held_positions, scan_entry == place && scan_fresh == (phase[2*(3-j) +: 2] == 2'd0))
      if (search_valid && search_buffer == 2'(j))
        `HOLDS(held_positions, search_entry == place)
      if (read_pick && read_buffer == 2'(j))
        `HOLDS(held_positions, phase[2*(3-j) +: 2] == 2'd1 && lap_distance(table_head, place) < occupied && table_mask[4*place[0] + j])
    end
  end

  // PIPELINE
  // A buffer is in at most one of the fetch, scan, search and read stages.
  always @(*) begin
    held_pipeline = 1'b1;
    if (fetch_valid && scan_valid)
      `HOLDS(held_pipeline, fetch_buffer != scan_buffer)
    if (fetch_valid && search_valid)
      `HOLDS(held_pipeline, fetch_buffer != search_buffer)
    if (scan_valid && search_valid)
      `HOLDS(held_pipeline, scan_buffer != search_buffer)
    if (read_pick && fetch_valid)
      `HOLDS(held_pipeline, read_buffer != fetch_buffer)
    if (read_pick && scan_valid)
      `HOLDS(held_pipeline, read_buffer != scan_buffer)
    if (read_pick && search_valid)
      `HOLDS(held_pipeline, read_buffer != search_buffer)
  end

  // SCAN, SEARCH AND READ STAGES
  // Distances taken at the fetch and the scan agree with the ring slots they came with, the
  // entry's end has only grown since, a scan from a cursor does not start past the end unless
  // the cursor has passed it, a search range runs forward from its lower end to the entry's
  // end, and a picked slot lies at or before that end.
  logic [6:0] last_newest;

  assign last_newest = previous_newest_low[6:0];

  always @(*) begin
    held_scan_stage = 1'b1;
    if (scan_valid) begin
      logic [7:0] distance;
      logic [1:0] place;
      logic       ring_from_pick;
      distance = cursor[8*(3-scan_buffer) +: 8];
      place = position[2*(3-scan_buffer) +: 2];
      ring_from_pick = from_pick[scan_buffer];
      if (!scan_end_distance[7]) begin
        `HOLDS(held_scan_stage, scan_end_ring + scan_end_distance[6:0] == last_newest)
        if (!previous_advance[7])
          `HOLDS(held_scan_stage, end_distance[9*place[0] +: 9] <= {1'b0, scan_end_distance} + {1'b0, previous_advance})
      end
      if (scan_fresh && !scan_start_cursor[7]) begin
        `HOLDS(held_scan_stage, scan_start_ring + scan_start_cursor[6:0] == last_newest + 7'd1)
        `HOLDS(held_scan_stage, scan_end_distance < scan_start_cursor)
      end
      if (!scan_fresh && !distance[7]) begin
        `HOLDS(held_scan_stage, scan_end_distance <= distance)
        `HOLDS(held_scan_stage, !remaining[3-scan_buffer] || scan_end_distance < distance)
      end
    end
  end

  always @(*) begin
    held_search_stage = 1'b1;
    if (search_valid)
      `HOLDS(held_search_stage, search_end_ring == range_upper)
    if (search_valid && !search_end_distance[7]) begin
      logic [1:0] place;
      place = position[2*(3-search_buffer) +: 2];
      `HOLDS(held_search_stage, search_end_ring + search_end_distance[6:0] == last_newest)
      if (!previous_advance[7])
        `HOLDS(held_search_stage, end_distance[9*place[0] +: 9] <= {1'b0, search_end_distance} + {1'b0, previous_advance})
    end
    if (search_valid && search_enable) begin
      logic [6:0] lower_distance;
      logic [6:0] upper_distance;
      logic [1:0] place;
      lower_distance = last_newest - range_lower;
      upper_distance = last_newest - range_upper;
      place = position[2*(3-search_buffer) +: 2];
      `HOLDS(held_search_stage, lower_distance >= upper_distance)
      if (!previous_advance[7])
        `HOLDS(held_search_stage, end_distance[9*place[0] +: 9] <= {2'd0, upper_distance} + {1'b0, previous_advance})
    end
    if (read_pick && !read_distance[7]) begin
      logic [1:0] place;
      place = position[2*(3-read_buffer) +: 2];
      `HOLDS(held_search_stage, read_slot + read_distance[6:0] == newest_low)
      `HOLDS(held_search_stage, fetched[128*read_buffer + read_slot])
      `HOLDS(held_search_stage, end_distance[9*place[0] +: 9] <= {1'b0, read_distance})
      `HOLDS(held_search_stage, !remaining[3-read_buffer] || end_distance[9*place[0] +: 9] < {1'b0, read_distance})
    end
  end

  // BUFFER STATE
  // The group's per-buffer arrays reach the harness with buffer 0 in their top bits. A buffer
  // that has entered an entry, and is not taking a pick's cursor in this cycle, stands on a
  // valid entry that it has not left. Its cursor and ring agree with E of the last cycle, one
  // slot lower after a pick in the variant, and the entry ends at or after the cursor's slot,
  // or after it while slots remain. A cursor resting on a picked slot within the history finds
  // that slot marked.
  always @(*) begin
    held_buffers = 1'b1;
    for (int j = 0; j < 4; j++) begin
      logic [7:0] distance;
      logic [6:0] ring;
      logic [1:0] place;
      logic [8:0] distance_now;
      logic [8:0] end_now;
      logic       active;
      distance = cursor[8*(3-j) +: 8];
      ring = cursor_ring[7*(3-j) +: 7];
      place = position[2*(3-j) +: 2];
      distance_now = {1'b0, distance} + {1'b0, previous_advance};
      end_now = end_distance[9*place[0] +: 9];
      active = phase[2*(3-j) +: 2] != 2'd0 && !(read_pick && read_buffer == 2'(j));
      if (from_pick[j])
        `HOLDS(held_buffers, phase[2*(3-j) +: 2] == 2'd1)
      if (active) begin
        `HOLDS(held_buffers, table_valid[place[0]] && table_mask[4*place[0] + j] && !entry_done[4*place[0] + j])
        if (!distance[7])
          `HOLDS(held_buffers, ring + distance[6:0] + 7'(from_pick[j]) == previous_newest_low[6:0] + 7'd1)
        if (distance_now < 9'd128) begin
          `HOLDS(held_buffers, end_now <= distance_now)
          `HOLDS(held_buffers, !remaining[3-j] || end_now < distance_now)
        end
      end
      if (from_pick[j] && !distance[7])
        `HOLDS(held_buffers, fetched[128*j + ring])
    end
  end

  // COMPARISON
  // The two groups hold the same state, except that the original's cursor ring is one slot
  // above after a pick, and that slots and distances taken from a search that picked nothing
  // may differ. A search that was enabled started from ends that give the same result, so the
  // ports agree.
  always @(*) begin
    held_compare = 1'b1;
    `HOLDS(held_compare, original_position == position)
    `HOLDS(held_compare, original_phase == phase)
    `HOLDS(held_compare, original_cursor == cursor)
    `HOLDS(held_compare, original_remaining == remaining)
    `HOLDS(held_compare, original_dropped == dropped)
    `HOLDS(held_compare, original_outstanding == outstanding)
    `HOLDS(held_compare, original_fetched == fetched)
    `HOLDS(held_compare, original_fetch_valid == fetch_valid)
    `HOLDS(held_compare, original_fetch_buffer == fetch_buffer)
    `HOLDS(held_compare, original_fetch_entry == fetch_entry)
    `HOLDS(held_compare, original_fetch_fresh == fetch_fresh)
    `HOLDS(held_compare, original_last_buffer == last_buffer)
    `HOLDS(held_compare, original_scan_valid == scan_valid)
    `HOLDS(held_compare, original_scan_buffer == scan_buffer)
    `HOLDS(held_compare, original_scan_entry == scan_entry)
    `HOLDS(held_compare, original_scan_fresh == scan_fresh)
    `HOLDS(held_compare, original_scan_start_cursor == scan_start_cursor)
    `HOLDS(held_compare, original_scan_start_ring == scan_start_ring)
    `HOLDS(held_compare, original_scan_end_ring == scan_end_ring)
    `HOLDS(held_compare, original_scan_end_distance == scan_end_distance)
    `HOLDS(held_compare, original_scan_row == scan_row)
    `HOLDS(held_compare, original_search_valid == search_valid)
    `HOLDS(held_compare, original_search_buffer == search_buffer)
    `HOLDS(held_compare, original_search_entry == search_entry)
    `HOLDS(held_compare, original_search_enable == search_enable)
    `HOLDS(held_compare, original_search_remaining == search_remaining)
    `HOLDS(held_compare, original_search_gone == search_gone)
    `HOLDS(held_compare, original_search_end_distance == search_end_distance)
    `HOLDS(held_compare, original_search_end_ring == search_end_ring)
    `HOLDS(held_compare, original_read_pick == read_pick)
    `HOLDS(held_compare, original_read_count == read_count)
    `HOLDS(held_compare, original_read_buffer == read_buffer)
    `HOLDS(held_compare, original_read_scan_newest == read_scan_newest)
    `HOLDS(held_compare, original_read_search_advance == read_search_advance)
    `HOLDS(held_compare, original_descriptor == descriptor)
    `HOLDS(held_compare, original_check_pick == check_pick)
    `HOLDS(held_compare, original_check_count == check_count)
    `HOLDS(held_compare, original_check_buffer == check_buffer)
    `HOLDS(held_compare, original_queue_write == queue_write)
    `HOLDS(held_compare, original_queue_return == queue_return)
    `HOLDS(held_compare, original_queue_write_buffer == queue_write_buffer)
    `HOLDS(held_compare, original_event_drop == event_drop)
    `HOLDS(held_compare, original_event_invalid == event_invalid)
    `HOLDS(held_compare, original_finish_pulse == finish_pulse)
    `HOLDS(held_compare, original_finish_left == finish_left)
    `HOLDS(held_compare, original_finish_entry == finish_entry)
    `HOLDS(held_compare, original_finish_buffer == finish_buffer)
    `HOLDS(held_compare, original_close_entry == close_entry)
    `HOLDS(held_compare, original_leave_entry == leave_entry)
    for (int j = 0; j < 4; j++) begin
      `HOLDS(held_compare, original_cursor_ring[7*(3-j) +: 7] == cursor_ring[7*(3-j) +: 7] + 7'(ring_offset[j]))
      if (phase[2*(3-j) +: 2] != 2'd0 && !(read_pick && read_buffer == 2'(j)))
        `HOLDS(held_compare, ring_offset[j] == from_pick[j])
    end
    if (read_pick)
      `HOLDS(held_compare, original_read_slot == read_slot)
    if (check_pick)
      `HOLDS(held_compare, original_check_slot_high == check_slot_high && original_check_distance == check_distance)
    if (queue_write)
      `HOLDS(held_compare, original_queue_write_word == queue_write_word)
    if (search_valid && search_enable)
      `HOLDS(held_compare, same_search)
    `HOLDS(held_compare, original_port1_select == port1_select)
    if (port1_select)
      `HOLDS(held_compare, original_port1_address == port1_address)
  end

endmodule

`undef HOLDS
