// Open-window table: each new window extends the oldest matching entry or is appended at the tail.
module drr_window_merger
  import drr_pkg::*;
#(
  parameter int WINDOW_ENTRIES = 12,
  localparam int ENTRY_BITS = $clog2(WINDOW_ENTRIES)
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cfg_clear,
  input  logic [3:0]                           cfg_page_shift,

  // WINDOW
  input  logic                                 window_valid,
  output logic                                 window_ready,
  input  logic [SLOT_BITS-1:0]                 window_start,
  input  logic [SLOT_BITS-1:0]                 window_before,   // start - 1
  input  logic [SLOT_BITS-1:0]                 window_end,
  input  logic [15:0]                          window_mask,

  // TABLE
  output logic [WINDOW_ENTRIES-1:0]            table_valid,
  output logic [WINDOW_ENTRIES*SLOT_BITS-1:0]  table_start,
  output logic [WINDOW_ENTRIES*SLOT_BITS-1:0]  table_end,
  output logic [WINDOW_ENTRIES*16-1:0]         table_mask,
  output logic [WINDOW_ENTRIES-1:0]            table_closed,
  output logic [ENTRY_BITS:0]                  table_head,   // lap bit above the place
  output logic [ENTRY_BITS:0]                  table_tail,
  input  logic [WINDOW_ENTRIES-1:0]            close_entry,
  input  logic [WINDOW_ENTRIES*16-1:0]         leave_entry,

  // NEWEST END
  output logic                                 newest_valid,
  output logic [SLOT_BITS-1:0]                 newest_end,
  output logic                                 age_valid,
  output logic [SLOT_BITS-1:0]                 age_end
);

  // The lap bit toggles at the wrap, so the place count need not be a power of two.
  function automatic logic [ENTRY_BITS:0] next_entry(input logic [ENTRY_BITS:0] entry);
    if (entry[ENTRY_BITS-1:0] == ENTRY_BITS'(WINDOW_ENTRIES - 1)) begin
      return {~entry[ENTRY_BITS], ENTRY_BITS'(0)};
    end
    return {entry[ENTRY_BITS], entry[ENTRY_BITS-1:0] + 1'b1};
  endfunction

  // SLOT MASKS
  // The masks of the top significant bit and of the bits below it are decoded into registers,
  // so the compares start at flops rather than behind the decode and the fanout of
  // cfg_page_shift. They follow a change one edge late, and no window is taken in that cycle.
  logic [3:0]           page_shift;
  logic [SLOT_BITS-1:0] top;
  logic [SLOT_BITS-1:0] below_top;
  logic                 shift_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_shift <= 4'd4;
      top <= SLOT_BITS'(1) << (SLOT_BITS - 1);
      below_top <= {SLOT_BITS{1'b1}} >> 1;
    end else begin
      page_shift <= cfg_page_shift;
      top <= slot_mask(cfg_page_shift) & ~(slot_mask(cfg_page_shift) >> 1);
      below_top <= slot_mask(cfg_page_shift) >> 1;
    end
  end

  assign shift_current = page_shift == cfg_page_shift;

  // a is earlier than b. The sign of the difference is the top bits XOR the borrow out of the
  // bits below them. The borrow is written as a tree of (less, equal) pairs, because synthesis
  // mapped the generic compare to a 13-gate chain of or4 and a2111o cells.
  function automatic logic slot_earlier(input logic [SLOT_BITS-1:0] a,
                                        input logic [SLOT_BITS-1:0] b,
                                        input logic [SLOT_BITS-1:0] top_bit,
                                        input logic [SLOT_BITS-1:0] below);
    logic [SLOT_BITS-1:0] less;
    logic [SLOT_BITS-1:0] equal;
    less = ~a & b & below;
    equal = ~(a ^ b) | ~below;
    for (int width = 1; width < SLOT_BITS; width = 2 * width) begin
      for (int i = 0; i + width < SLOT_BITS; i = i + 2 * width) begin
        less[i] = less[i+width] | (equal[i+width] & less[i]);
        equal[i] = equal[i+width] & equal[i];
      end
    end
    return |((a ^ b) & top_bit) ^ less[0];
  endfunction

  // CONTROL
  logic [WINDOW_ENTRIES-1:0] entry_hit;
  logic [WINDOW_ENTRIES-1:0] entry_later;      // window ends after the entry
  logic [WINDOW_ENTRIES-1:0] entry_finished;   // every buffer of the mask has left
  logic [WINDOW_ENTRIES-1:0] oldest_hit;
  logic [WINDOW_ENTRIES-1:0] load_entry;       // tail place, on every take
  logic [WINDOW_ENTRIES-1:0] extend_entry;
  logic [WINDOW_ENTRIES-1:0] retire_entry;
  logic                      window_take;
  logic                      table_full;
  logic                      any_hit;
  logic                      append;
  logic                      retire;

  assign window_take = window_valid && !cfg_clear && shift_current && !table_full;
  // A full table stalls every window, even one that would merge, so that the take and the
  // ageing never wait for the compare.
  assign table_full = table_head == {~table_tail[ENTRY_BITS], table_tail[ENTRY_BITS-1:0]};
  assign any_hit = |entry_hit;
  assign window_ready = !cfg_clear && shift_current && !table_full;
  assign append = window_take && !any_hit;
  assign retire = |retire_entry;

  // AGE ORDER
  // older[i][j] is set when place j holds an older entry than place i. It depends on the head
  // alone, so it is ready long before the hits.
  logic [WINDOW_ENTRIES-1:0] older [WINDOW_ENTRIES];

  always_comb begin
    for (int i = 0; i < WINDOW_ENTRIES; i++) begin
      for (int j = 0; j < WINDOW_ENTRIES; j++) begin
        logic i_from_head;
        logic j_from_head;
        i_from_head = ENTRY_BITS'(i) >= table_head[ENTRY_BITS-1:0];
        j_from_head = ENTRY_BITS'(j) >= table_head[ENTRY_BITS-1:0];
        older[i][j] = i_from_head == j_from_head ? j < i : j_from_head;
      end
    end
  end

  // SHARED END
  // A merging entry's end is written one cycle after its hit, and until then the entry reads it
  // here. The compares against it are made once for the whole table.
  logic [SLOT_BITS-1:0] shared_end;
  logic                 shared_reaches;   // not earlier than s - 1
  logic                 shared_later;     // window ends after it

  always_ff @(posedge clk) begin
    shared_end <= window_end;
  end

  assign shared_reaches = !slot_earlier(shared_end, window_before, top, below_top);
  assign shared_later = slot_earlier(shared_end, window_end, top, below_top);

  // ENTRIES
  for (genvar entry = 0; entry < WINDOW_ENTRIES; entry++) begin : g_entry
    logic                 valid;
    logic                 closed;
    logic [15:0]          done;
    logic [SLOT_BITS-1:0] start_slot;
    logic [SLOT_BITS-1:0] end_slot;
    logic [15:0]          mask;
    logic                 extend;            // end is in shared_end
    logic                 extend_compare;    // copy for the compare selects
    logic                 own_reaches;
    logic                 own_later;

    assign own_reaches = !slot_earlier(end_slot, window_before, top, below_top);
    assign own_later = slot_earlier(end_slot, window_end, top, below_top);
    assign entry_hit[entry] = valid && !closed && mask == window_mask && !slot_earlier(window_start, start_slot, top, below_top) && (extend_compare ? shared_reaches : own_reaches);
    assign entry_later[entry] = extend_compare ? shared_later : own_later;
    assign oldest_hit[entry] = entry_hit[entry] && !(|(entry_hit & older[entry]));
    assign entry_finished[entry] = &(done | ~mask);
    assign load_entry[entry] = window_take && table_tail[ENTRY_BITS-1:0] == ENTRY_BITS'(entry);
    assign extend_entry[entry] = window_take && oldest_hit[entry] && entry_later[entry];
    assign retire_entry[entry] = valid && entry_finished[entry] && table_head[ENTRY_BITS-1:0] == ENTRY_BITS'(entry);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (load_entry[entry] && !any_hit) begin
        valid <= 1'b1;
      end else if (retire_entry[entry] || cfg_clear) begin
        valid <= 1'b0;
      end
    end

    // The flags are cleared while the entry is empty rather than on append, which keeps them
    // off the compare path. A place that retires can be appended at the next edge, and its
    // flags are clear by then.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        closed <= 1'b0;
        done <= '0;
      end else if (!valid) begin
        closed <= 1'b0;
        done <= '0;
      end else begin
        closed <= closed || close_entry[entry];
        done <= done | leave_entry[entry*16 +: 16];
      end
    end

    // Each flag is kept twice, so that the compare selects in the loop carry no fanout tree.
    // Both copies are marked keep, because synthesis merges a kept register with an unmarked
    // twin. The flags have no reset, because a reset in the cycle after a merge must still
    // write the merged end, and the end registers keep their contents through a reset.
    (* keep *)
    always_ff @(posedge clk) begin
      extend <= extend_entry[entry];
      extend_compare <= extend_entry[entry];
    end

    // The tail place is empty whenever a window is taken, so it loads every window, merged or
    // not, and only its valid flag waits for the hits. The enables are plain, not clock gates,
    // because a gate is clocked one branch ahead of the registers that launch its enable.
    always_ff @(posedge clk) begin
      if (load_entry[entry]) begin
        start_slot <= window_start;
        mask <= window_mask;
      end
    end

    always_ff @(posedge clk) begin
      if (load_entry[entry]) begin
        end_slot <= window_end;
      end else if (extend) begin
        end_slot <= shared_end;
      end
    end

    assign table_valid[entry] = valid;
    assign table_closed[entry] = closed;
    assign table_start[entry*SLOT_BITS +: SLOT_BITS] = start_slot;
    assign table_end[entry*SLOT_BITS +: SLOT_BITS] = extend ? shared_end : end_slot;
    assign table_mask[entry*16 +: 16] = mask;
  end

  // HEAD AND TAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_head <= '0;
      table_tail <= '0;
    end else if (cfg_clear) begin
      table_head <= '0;
      table_tail <= '0;
    end else begin
      if (retire) begin
        table_head <= next_entry(table_head);
      end
      if (append) begin
        table_tail <= next_entry(table_tail);
      end
    end
  end

  // NEWEST END
  // age_valid waits for the window to be taken, because clearing fetched marks for a window that
  // then stalls would forget slots that are still in the history.
  logic window_newer;

  assign window_newer = !newest_valid || slot_earlier(newest_end, window_end, top, below_top);
  assign age_valid = window_take && window_newer;
  assign age_end = window_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else if (cfg_clear) begin
      newest_valid <= 1'b0;
    end else if (age_valid) begin
      newest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (age_valid) begin
      newest_end <= window_end;
    end
  end

endmodule
