module merge_end_flag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clear,
  input  logic [3:0]   cfg_page_shift,
  input  logic         window_valid,
  input  logic [43:0]  window_start,
  input  logic [43:0]  window_before,
  input  logic [43:0]  window_end,
  input  logic [15:0]  window_mask,
  input  logic [2:0]   close_entry,
  input  logic [47:0]  leave_entry
);

  localparam int ENTRIES = 3;   // WINDOW_ENTRIES of the check's elaboration

  // BOTH MERGERS
  // The registers that no port shows are exposed by the check, so that the harness can hold
  // them equal.
  logic [ENTRIES-1:0] extend;
  logic [ENTRIES-1:0] extend_compare;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                      window_ready;
    logic [ENTRIES-1:0]        table_valid;
    logic [ENTRIES*44-1:0]     table_start;
    logic [ENTRIES*44-1:0]     table_end;
    logic [ENTRIES*16-1:0]     table_mask;
    logic [ENTRIES-1:0]        table_closed;
    logic [2:0]                table_head;
    logic [2:0]                table_tail;
    logic                      newest_valid;
    logic [43:0]               newest_end;
    logic                      age_valid;
    logic [43:0]               age_end;
    logic [ENTRIES*16-1:0]     done;
    logic [3:0]                page_shift;
    logic [43:0]               top;
    logic [43:0]               below_top;

    if (copy == 0) begin : g_original
      drr_window_merger u_merger (
        .*,
        .\g_entry[0].done            (done[15:0]),
        .\g_entry[1].done            (done[31:16]),
        .\g_entry[2].done            (done[47:32]),
        .\g_entry[0].extend          (extend[0]),
        .\g_entry[1].extend          (extend[1]),
        .\g_entry[2].extend          (extend[2]),
        .\g_entry[0].extend_compare  (extend_compare[0]),
        .\g_entry[1].extend_compare  (extend_compare[1]),
        .\g_entry[2].extend_compare  (extend_compare[2])
      );
    end else begin : g_variant
      drr_window_merger_variant u_merger (
        .*,
        .\g_entry[0].done  (done[15:0]),
        .\g_entry[1].done  (done[31:16]),
        .\g_entry[2].done  (done[47:32])
      );
    end
  end

  // PORTS
  // The original's table_end is its effective end, the shared end while the entry's flag is
  // set and its end registers otherwise, and the variant's is its end registers.
  always_comb begin
    assert (g_copy[0].window_ready == g_copy[1].window_ready);
    assert (g_copy[0].table_valid == g_copy[1].table_valid);
    assert (g_copy[0].table_start == g_copy[1].table_start);
    assert (g_copy[0].table_end == g_copy[1].table_end);
    assert (g_copy[0].table_mask == g_copy[1].table_mask);
    assert (g_copy[0].table_closed == g_copy[1].table_closed);
    assert (g_copy[0].table_head == g_copy[1].table_head);
    assert (g_copy[0].table_tail == g_copy[1].table_tail);
    assert (g_copy[0].newest_valid == g_copy[1].newest_valid);
    assert (g_copy[0].newest_end == g_copy[1].newest_end);
    assert (g_copy[0].age_valid == g_copy[1].age_valid);
    assert (g_copy[0].age_end == g_copy[1].age_end);
  end

  // HIDDEN STATE
  // With the rest of the state equal and both copies of each flag alike, the port assertions
  // are inductive.
  always_comb begin
    assert (g_copy[0].done == g_copy[1].done);
    assert (g_copy[0].page_shift == g_copy[1].page_shift);
    assert (g_copy[0].top == g_copy[1].top);
    assert (g_copy[0].below_top == g_copy[1].below_top);
    assert (extend == extend_compare);
  end

endmodule
