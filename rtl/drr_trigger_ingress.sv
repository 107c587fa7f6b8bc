// Trigger ingress: takes commands across from ts_clk and decodes them into slot windows.
module drr_trigger_ingress
  import drr_pkg::*;
(
  // TIMING SYSTEM SIDE
  input  logic                  ts_clk,
  input  logic                  ts_rst_n,
  input  logic [127:0]          trig_data,
  input  logic                  trig_valid,
  output logic                  trig_ready,

  // CORE SIDE
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  cfg_enable,
  input  logic [3:0]            cfg_page_shift,
  output logic                  window_valid,
  input  logic                  window_ready,
  output logic [SLOT_BITS-1:0]  window_start,
  output logic [SLOT_BITS-1:0]  window_before,   // start - 1
  output logic [SLOT_BITS-1:0]  window_end,
  output logic [15:0]           window_mask,
  output logic                  event_clamp,
  output logic                  event_bad_command,
  output logic [11:0]           last_trigger
);

  // COMMAND FIFO
  // The four lowest bits of each timestamp lie below the smallest page, so they are not stored.
  localparam int COMMAND_BITS = 120;

  logic [COMMAND_BITS-1:0] command;
  logic                    command_valid;
  logic                    window_free;
  logic                    decode_ready;

  drr_async_fifo #(
    .WIDTH(COMMAND_BITS)
  ) u_fifo (
    .scan_en    (scan_en),
    .write_clk  (ts_clk),
    .write_rst_n(ts_rst_n),
    .write_data ({trig_data[127:84], trig_data[79:36], trig_data[31:0]}),
    .write_valid(trig_valid),
    .write_ready(trig_ready),
    .read_clk   (core_clk),
    .read_rst_n (core_rst_n),
    .read_enable(cfg_enable),
    .read_data  (command),
    .read_valid (command_valid),
    .read_ready (decode_ready)
  );

  // FIELDS
  logic [SLOT_BITS-1:0] start_time;     // timestamp bits 47:4
  logic [SLOT_BITS-1:0] end_time;
  logic [15:0]          command_mask;
  logic [3:0]           command_type;
  logic [11:0]          trigger_number;

  assign start_time = command[119:76];
  assign end_time = command[75:32];
  assign command_mask = command[31:16];
  assign command_type = command[15:12];
  assign trigger_number = command[11:0];

  // PAGE SHIFT TERMS
  // The shift and its masks are decoded into registers, so the decode and the fanout of
  // cfg_page_shift stay out of this cycle. The terms load the PAGE_SHIFT of the cycle that
  // ends at each edge, and hold while a command waits in decode, so each command is decoded
  // with the PAGE_SHIFT in force when it left the FIFO, even when an AXI reset or a write
  // changes the core copy at that edge or later.
  logic                 terms_hold;
  logic [2:0]           slot_shift;
  logic [13:0]          history_ticks;  // 127 slots
  logic [14:0]          clamp_ticks;    // 128 slots
  logic [7:0]           slot_ticks;     // one slot
  logic [SLOT_BITS-1:0] page_ticks;     // ticks below a slot boundary
  logic [SLOT_BITS-1:0] long_ticks;     // ticks of 128 slots and more

  assign terms_hold = command_valid && !window_free;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_shift <= '0;
      history_ticks <= 14'(HISTORY - 1);
      clamp_ticks <= 15'(HISTORY);
      slot_ticks <= 8'd1;
      page_ticks <= '0;
      long_ticks <= {SLOT_BITS{1'b1}} << 7;
    end else if (!terms_hold) begin
      slot_shift <= 3'(cfg_page_shift - 4'd4);
      history_ticks <= 14'(HISTORY - 1) << 3'(cfg_page_shift - 4'd4);
      clamp_ticks <= 15'(HISTORY) << 3'(cfg_page_shift - 4'd4);
      slot_ticks <= 8'd1 << 3'(cfg_page_shift - 4'd4);
      page_ticks <= ~({SLOT_BITS{1'b1}} << 3'(cfg_page_shift - 4'd4));
      long_ticks <= {SLOT_BITS{1'b1}} << (3'(cfg_page_shift - 4'd4) + 4'd7);
    end
  end

  // SLOTS
  logic [SLOT_BITS-1:0] start_slot;
  logic [SLOT_BITS-1:0] end_slot;
  logic [SLOT_BITS-1:0] newest_start;   // end - 127
  logic [SLOT_BITS-1:0] start_before;   // start - 1
  logic [SLOT_BITS-1:0] newest_before;  // end - 128

  assign start_slot = start_time >> slot_shift;
  assign end_slot = end_time >> slot_shift;
  // The slot counts are taken from the times before the shift, which leaves the same slot
  // bits and keeps the shifter off the subtraction. The start less one is formed beside the
  // start in the same way, not by a decrement after the clamp select.
  assign newest_start = (end_time - {30'b0, history_ticks}) >> slot_shift;
  assign start_before = (start_time - {36'b0, slot_ticks}) >> slot_shift;
  assign newest_before = (end_time - {29'b0, clamp_ticks}) >> slot_shift;

  // CHECKS
  // The slot count is taken before the shift, from the end time less the start slot's first
  // tick, so the shifters stay off the path to the clamp select. Its top bit is the sign of
  // end - start at every PAGE_SHIFT.
  logic [SLOT_BITS-1:0] tick_count;     // (end slot - start slot) << shift, plus end ticks
  logic                 type_known;
  logic                 command_bad;
  logic                 command_long;

  assign tick_count = end_time - (start_time & ~page_ticks);
  assign type_known = command_type == TYPE_TRIGGER || command_type == TYPE_BURST;
  assign command_bad = !type_known || command_mask == '0 || tick_count[SLOT_BITS-1];
  assign command_long = |(tick_count & long_ticks);

  // WINDOW REGISTER
  logic                 command_done;
  logic                 command_taken;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] before_slot;
  logic                 window_clk;

  assign window_free = !window_valid || window_ready;
  assign decode_ready = window_free;
  assign command_done = command_valid && decode_ready;
  assign command_taken = command_done && !command_bad;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_valid <= 1'b0;
    end else if (window_free) begin
      window_valid <= command_done && !command_bad;
    end
  end

  drr_clock_gate u_window_gate (
    .clk      (core_clk),
    .enable   (command_taken),
    .scan_en  (scan_en),
    .gated_clk(window_clk)
  );

  // The select is written as AND-OR, because synthesis otherwise shares one shifter behind a
  // multiplexer and puts the clamp decision in front of it.
  assign first_slot = (newest_start & {SLOT_BITS{command_long}}) | (start_slot & {SLOT_BITS{!command_long}});
  assign before_slot = (newest_before & {SLOT_BITS{command_long}}) | (start_before & {SLOT_BITS{!command_long}});

  always_ff @(posedge window_clk) begin
    window_start <= first_slot;
    window_before <= before_slot;
    window_end <= end_slot;
    window_mask <= command_mask;
  end

  // EVENTS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_clamp <= 1'b0;
      event_bad_command <= 1'b0;
      last_trigger <= '0;
    end else begin
      event_clamp <= command_taken && command_long;
      event_bad_command <= command_done && command_bad;
      if (command_taken) begin
        last_trigger <= trigger_number;
      end
    end
  end

endmodule
