// Eight-word asynchronous FIFO with Gray-coded pointers and a registered read port.
module drr_async_fifo #(
  parameter int WIDTH = 128
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  output logic             write_ready,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  input  logic             read_ready
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;
  localparam int ADDRESS_BITS = 3;

  // GRAY CODE
  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_next(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary = gray_to_binary(gray) + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // RESETS
  // The pointers and their synchronizers are cleared only while both sides are in reset, so
  // that no pointer jumps while the other side samples it. Either release is harmless, because
  // both pointers hold at zero until the later side leaves reset. Every write-side register
  // that the read side's reset reaches is cleared at a write_clk edge, through the flush's
  // synchronizer, so write_ready changes only just after write_clk edges.
  logic pointer_clear_n;

  assign pointer_clear_n = write_rst_n || read_rst_n;

  // WRITE SIDE
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [ADDRESS_BITS-1:0] write_address;
  logic                    read_busy;      // read side resetting or flushing
  logic                    write_open;
  logic                    write_full;
  logic                    write_empty;
  logic                    push;

  assign write_address = ADDRESS_BITS'(gray_to_binary(write_pointer_gray));
  assign write_full = write_pointer_gray == {~read_pointer_sync[3:2], read_pointer_sync[1:0]};
  assign write_empty = write_pointer_gray == read_pointer_sync;
  assign write_ready = write_open && !write_full;
  assign push = write_valid && write_ready;

  always_ff @(posedge write_clk or negedge pointer_clear_n) begin
    if (!pointer_clear_n) begin
      write_pointer_gray <= '0;
    end else if (push) begin
      write_pointer_gray <= gray_next(write_pointer_gray);
    end
  end

  // Writes stop at the write_clk edge after the read side's flush has crossed (read_busy), so
  // a read-side reset closes the write side at the third or fourth write_clk edge after it is
  // asserted, and the flush discards what was written before. After a reset of either side, writes
  // resume only when the read side has finished its flush and its emptied pointer has come back.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_open <= 1'b0;
    end else begin
      write_open <= !read_busy && (write_open || write_empty);
    end
  end

  // STORAGE
  logic [WIDTH-1:0] entry_word [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] storage;

    drr_clock_gate u_entry_gate (
      .clk      (write_clk),
      .enable   (push && write_address == ADDRESS_BITS'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage <= write_data;
    end

    assign entry_word[entry] = storage;
  end

  // READ SIDE
  logic [POINTER_BITS-1:0] read_pointer_gray;
  logic [POINTER_BITS-1:0] write_pointer_sync;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    write_live;     // write side out of reset
  logic                    read_flush;
  logic                    read_discard;
  logic                    read_empty;
  logic                    read_load;
  logic                    read_advance;
  logic                    read_clk_gated;

  assign read_address = ADDRESS_BITS'(gray_to_binary(read_pointer_gray));
  assign read_empty = read_pointer_gray == write_pointer_sync;
  assign read_discard = read_flush || !write_live;
  assign read_load = read_enable && !read_discard && !read_empty && (!read_valid || read_ready);
  assign read_advance = read_load || (read_discard && !read_empty);

  // The read pointer steps one entry per cycle toward the write pointer while discarding, so
  // that its Gray code still changes one bit at a time.
  always_ff @(posedge read_clk or negedge pointer_clear_n) begin
    if (!pointer_clear_n) begin
      read_pointer_gray <= '0;
    end else if (read_advance) begin
      read_pointer_gray <= gray_next(read_pointer_gray);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_flush <= 1'b1;
    end else begin
      read_flush <= !write_live || (read_flush && !read_empty);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else if (!read_valid || read_ready) begin
      read_valid <= read_load;
    end
  end

  drr_clock_gate u_read_gate (
    .clk      (read_clk),
    .enable   (read_load),
    .scan_en  (scan_en),
    .gated_clk(read_clk_gated)
  );

  always_ff @(posedge read_clk_gated) begin
    read_data <= entry_word[read_address];
  end

  // SYNCHRONIZERS
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    drr_sync u_write_pointer_sync (
      .clk  (read_clk),
      .rst_n(pointer_clear_n),
      .d    (write_pointer_gray[bit_index]),
      .q    (write_pointer_sync[bit_index])
    );

    drr_sync u_read_pointer_sync (
      .clk  (write_clk),
      .rst_n(pointer_clear_n),
      .d    (read_pointer_gray[bit_index]),
      .q    (read_pointer_sync[bit_index])
    );
  end

  drr_sync u_write_reset_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_rst_n),
    .q    (write_live)
  );

  drr_sync #(
    .RESET_VALUE(1'b1)
  ) u_read_flush_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_flush),
    .q    (read_busy)
  );

  // ASSERTIONS
  write_no_push_when_full: assert property (@(posedge write_clk) disable iff (!write_rst_n) !(push && write_full));
  write_pointer_step: assert property (@(posedge write_clk) disable iff (!write_rst_n) !$past(push) || write_pointer_gray == gray_next($past(write_pointer_gray)));
  write_pointer_hold: assert property (@(posedge write_clk) disable iff (!write_rst_n) $past(push) || write_pointer_gray == $past(write_pointer_gray));
  read_no_pop_when_empty: assert property (@(posedge read_clk) disable iff (!read_rst_n) !(read_advance && read_empty));
  read_pointer_step: assert property (@(posedge read_clk) disable iff (!read_rst_n) !$past(read_advance) || read_pointer_gray == gray_next($past(read_pointer_gray)));
  read_pointer_hold: assert property (@(posedge read_clk) disable iff (!read_rst_n) $past(read_advance) || read_pointer_gray == $past(read_pointer_gray));
  read_sync_one_step: assert property (@(posedge read_clk) disable iff (!read_rst_n) $countones(write_pointer_sync ^ $past(write_pointer_sync)) <= 1);

endmodule
