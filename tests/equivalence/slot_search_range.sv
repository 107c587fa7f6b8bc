module slot_search_range (
  input  logic         clk,
  input  logic [127:0] fetched,
  input  logic [6:0]   lower,
  input  logic [6:0]   lower_far,
  input  logic         use_far,
  input  logic [6:0]   upper
);

  // SEARCHES
  // Both copies see the same marks and upper end. The second starts one slot above the first,
  // as the original group does after a pick where the variant starts at the picked slot.
  logic       found;
  logic [6:0] slot;
  logic       next_found;
  logic [6:0] next_slot;

  drr_slot_search_variant u_search (
    .clk       (clk),
    .fetched   (fetched),
    .lower     (lower),
    .lower_far (lower_far),
    .use_far   (use_far),
    .upper     (upper),
    .found     (found),
    .slot      (slot)
  );

  drr_slot_search_variant u_next (
    .clk       (clk),
    .fetched   (fetched),
    .lower     (lower + 7'd1),
    .lower_far (lower_far),
    .use_far   (use_far),
    .upper     (upper),
    .found     (next_found),
    .slot      (next_slot)
  );

  // RANGE OF THE LAST CYCLE
  logic       started;
  logic [6:0] range_lower;
  logic [6:0] range_upper;
  logic       same_start;    // far start, or a marked lower slot that is not the upper end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    range_lower <= use_far ? lower_far : lower;
    range_upper <= upper;
    same_start <= use_far || (fetched[lower] && lower != upper);
  end

  // RESULTS
  // A found slot lies in the ring range from the lower end to the upper end, which wraps past
  // 127 when the lower end is above the upper. From a marked lower slot that is not the upper
  // end, both searches give the same result.
  always @(*) begin
    if (started && found) begin
      if (range_lower > range_upper)
        assert (slot >= range_lower || slot <= range_upper);
      else
        assert (slot >= range_lower && slot <= range_upper);
    end
    if (started && same_start)
      assert (next_found == found && (!found || next_slot == slot));
  end

endmodule
