module slot_search_range (
  input  logic         clk,
  input  logic [127:0] fetched,
  input  logic [6:0]   lower,
  input  logic [6:0]   other_lower,
  input  logic [6:0]   lower_far,
  input  logic         use_far,
  input  logic [6:0]   upper
);

  // SEARCHES
  // Both copies see the same marks and ends. After a pick the second starts one slot above the
  // first, as the original group does where the variant starts at the picked slot.
  logic       found;
  logic [6:0] slot;
  logic       other_found;
  logic [6:0] other_slot;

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

  drr_slot_search_variant u_other (
    .clk       (clk),
    .fetched   (fetched),
    .lower     (other_lower),
    .lower_far (lower_far),
    .use_far   (use_far),
    .upper     (upper),
    .found     (other_found),
    .slot      (other_slot)
  );

  // RANGE OF THE LAST CYCLE
  logic       started;
  logic [6:0] range_lower;
  logic [6:0] range_upper;
  logic       same_start;    // far start, equal lower ends, or the slot above a marked one

  always_ff @(posedge clk) begin
    started <= 1'b1;
    range_lower <= use_far ? lower_far : lower;
    range_upper <= upper;
    same_start <= use_far || other_lower == lower || (other_lower == lower + 7'd1 && fetched[lower] && lower != upper);
  end

  // RESULTS
  // A found slot lies in the ring range from the lower end to the upper end, which wraps past
  // 127 when the lower end is above the upper. Both searches give the same result from equal
  // lower ends, and when the second starts above a marked lower slot that is not the upper end.
  always @(*) begin
    if (started && found) begin
      if (range_lower > range_upper)
        assert (slot >= range_lower || slot <= range_upper);
      else
        assert (slot >= range_lower && slot <= range_upper);
    end
    if (started && same_start)
      assert (other_found == found && (!found || other_slot == slot));
  end

endmodule
