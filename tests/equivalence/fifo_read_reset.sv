module fifo_read_reset (
  input  logic       core_clk,
  input  logic       ts_clk,
  input  logic       core_rst_n,
  input  logic       ts_rst_n,
  input  logic       write_data,
  input  logic       write_valid,
  input  logic       read_enable,
  input  logic       read_ready
);

  // RESET SYNCHRONIZERS
  logic core_rst_sync_n;
  logic ts_rst_sync_n;

  drr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(core_rst_sync_n)
  );

  drr_reset_sync u_ts_reset (
    .clk       (ts_clk),
    .rst_n     (ts_rst_n),
    .test_mode (1'b0),
    .rst_sync_n(ts_rst_sync_n)
  );

  // BOTH FIFOS
  // The FIFOs are elaborated with one data bit for the 128 of the ingress, because no data bit
  // reaches the pointers. Every register and clock-gate latch is exposed by the check, so that
  // the harness can state how the two copies relate.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic       write_ready;
    logic       read_data;
    logic       read_valid;
    logic [3:0] write_pointer;
    logic [3:0] write_pointer_first;    // read-side synchronizer of the write pointer
    logic [3:0] write_pointer_second;
    logic [3:0] read_pointer;
    logic [3:0] read_pointer_first;     // write-side synchronizer of the read pointer
    logic [3:0] read_pointer_second;
    logic       write_open;
    logic       read_flush;
    logic       read_busy;
    logic       read_busy_first;
    logic       write_live;
    logic       write_live_first;
    logic [7:0] storage;
    logic [7:0] entry_enable;
    logic       read_data_enable;

    if (copy == 0) begin : g_original
      drr_async_fifo u_fifo (
        .scan_en                                              (1'b0),
        .write_clk                                            (ts_clk),
        .write_rst_n                                          (ts_rst_sync_n),
        .write_data                                           (write_data),
        .write_valid                                          (write_valid),
        .write_ready                                          (write_ready),
        .read_clk                                             (core_clk),
        .read_rst_n                                           (core_rst_sync_n),
        .read_enable                                          (read_enable),
        .read_data                                            (read_data),
        .read_valid                                           (read_valid),
        .read_ready                                           (read_ready),
        .write_pointer_gray                                   (write_pointer),
        .write_open                                           (write_open),
        .read_pointer_gray                                    (read_pointer),
        .read_flush                                           (read_flush),
        .write_live                                           (write_live),
        .\u_write_reset_sync.first_stage                      (write_live_first),
        .read_busy                                            (read_busy),
        .\u_read_flush_sync.first_stage                       (read_busy_first),
        .\g_pointer_sync[0].u_write_pointer_sync.first_stage  (write_pointer_first[0]),
        .\g_pointer_sync[1].u_write_pointer_sync.first_stage  (write_pointer_first[1]),
        .\g_pointer_sync[2].u_write_pointer_sync.first_stage  (write_pointer_first[2]),
        .\g_pointer_sync[3].u_write_pointer_sync.first_stage  (write_pointer_first[3]),
        .\g_pointer_sync[0].u_write_pointer_sync.q            (write_pointer_second[0]),
        .\g_pointer_sync[1].u_write_pointer_sync.q            (write_pointer_second[1]),
        .\g_pointer_sync[2].u_write_pointer_sync.q            (write_pointer_second[2]),
        .\g_pointer_sync[3].u_write_pointer_sync.q            (write_pointer_second[3]),
        .\g_pointer_sync[0].u_read_pointer_sync.first_stage   (read_pointer_first[0]),
        .\g_pointer_sync[1].u_read_pointer_sync.first_stage   (read_pointer_first[1]),
        .\g_pointer_sync[2].u_read_pointer_sync.first_stage   (read_pointer_first[2]),
        .\g_pointer_sync[3].u_read_pointer_sync.first_stage   (read_pointer_first[3]),
        .\g_pointer_sync[0].u_read_pointer_sync.q             (read_pointer_second[0]),
        .\g_pointer_sync[1].u_read_pointer_sync.q             (read_pointer_second[1]),
        .\g_pointer_sync[2].u_read_pointer_sync.q             (read_pointer_second[2]),
        .\g_pointer_sync[3].u_read_pointer_sync.q             (read_pointer_second[3]),
        .\g_entry[0].storage                                  (storage[0]),
        .\g_entry[1].storage                                  (storage[1]),
        .\g_entry[2].storage                                  (storage[2]),
        .\g_entry[3].storage                                  (storage[3]),
        .\g_entry[4].storage                                  (storage[4]),
        .\g_entry[5].storage                                  (storage[5]),
        .\g_entry[6].storage                                  (storage[6]),
        .\g_entry[7].storage                                  (storage[7]),
        .\g_entry[0].u_entry_gate.u_gate.enable               (entry_enable[0]),
        .\g_entry[1].u_entry_gate.u_gate.enable               (entry_enable[1]),
        .\g_entry[2].u_entry_gate.u_gate.enable               (entry_enable[2]),
        .\g_entry[3].u_entry_gate.u_gate.enable               (entry_enable[3]),
        .\g_entry[4].u_entry_gate.u_gate.enable               (entry_enable[4]),
        .\g_entry[5].u_entry_gate.u_gate.enable               (entry_enable[5]),
        .\g_entry[6].u_entry_gate.u_gate.enable               (entry_enable[6]),
        .\g_entry[7].u_entry_gate.u_gate.enable               (entry_enable[7]),
        .\u_read_gate.u_gate.enable                           (read_data_enable)
      );
    end else begin : g_variant
      drr_async_fifo_variant u_fifo (
        .scan_en                                              (1'b0),
        .write_clk                                            (ts_clk),
        .write_rst_n                                          (ts_rst_sync_n),
        .write_data                                           (write_data),
        .write_valid                                          (write_valid),
        .write_ready                                          (write_ready),
        .read_clk                                             (core_clk),
        .read_rst_n                                           (core_rst_sync_n),
        .read_enable                                          (read_enable),
        .read_data                                            (read_data),
        .read_valid                                           (read_valid),
        .read_ready                                           (read_ready),
        .write_pointer_gray                                   (write_pointer),
        .write_open                                           (write_open),
        .read_pointer_gray                                    (read_pointer),
        .read_flush                                           (read_flush),
        .write_live                                           (write_live),
        .\u_write_reset_sync.first_stage                      (write_live_first),
        .read_busy                                            (read_busy),
        .\u_read_flush_sync.first_stage                       (read_busy_first),
        .\g_pointer_sync[0].u_write_pointer_sync.first_stage  (write_pointer_first[0]),
        .\g_pointer_sync[1].u_write_pointer_sync.first_stage  (write_pointer_first[1]),
        .\g_pointer_sync[2].u_write_pointer_sync.first_stage  (write_pointer_first[2]),
        .\g_pointer_sync[3].u_write_pointer_sync.first_stage  (write_pointer_first[3]),
        .\g_pointer_sync[0].u_write_pointer_sync.q            (write_pointer_second[0]),
        .\g_pointer_sync[1].u_write_pointer_sync.q            (write_pointer_second[1]),
        .\g_pointer_sync[2].u_write_pointer_sync.q            (write_pointer_second[2]),
        .\g_pointer_sync[3].u_write_pointer_sync.q            (write_pointer_second[3]),
        .\g_pointer_sync[0].u_read_pointer_sync.first_stage   (read_pointer_first[0]),
        .\g_pointer_sync[1].u_read_pointer_sync.first_stage   (read_pointer_first[1]),
        .\g_pointer_sync[2].u_read_pointer_sync.first_stage   (read_pointer_first[2]),
        .\g_pointer_sync[3].u_read_pointer_sync.first_stage   (read_pointer_first[3]),
        .\g_pointer_sync[0].u_read_pointer_sync.q             (read_pointer_second[0]),
        .\g_pointer_sync[1].u_read_pointer_sync.q             (read_pointer_second[1]),
        .\g_pointer_sync[2].u_read_pointer_sync.q             (read_pointer_second[2]),
        .\g_pointer_sync[3].u_read_pointer_sync.q             (read_pointer_second[3]),
        .\g_entry[0].storage                                  (storage[0]),
        .\g_entry[1].storage                                  (storage[1]),
        .\g_entry[2].storage                                  (storage[2]),
        .\g_entry[3].storage                                  (storage[3]),
        .\g_entry[4].storage                                  (storage[4]),
        .\g_entry[5].storage                                  (storage[5]),
        .\g_entry[6].storage                                  (storage[6]),
        .\g_entry[7].storage                                  (storage[7]),
        .\g_entry[0].u_entry_gate.u_gate.enable               (entry_enable[0]),
        .\g_entry[1].u_entry_gate.u_gate.enable               (entry_enable[1]),
        .\g_entry[2].u_entry_gate.u_gate.enable               (entry_enable[2]),
        .\g_entry[3].u_entry_gate.u_gate.enable               (entry_enable[3]),
        .\g_entry[4].u_entry_gate.u_gate.enable               (entry_enable[4]),
        .\g_entry[5].u_entry_gate.u_gate.enable               (entry_enable[5]),
        .\g_entry[6].u_entry_gate.u_gate.enable               (entry_enable[6]),
        .\g_entry[7].u_entry_gate.u_gate.enable               (entry_enable[7]),
        .\u_read_gate.u_gate.enable                           (read_data_enable)
      );
    end
  end

  // JOINT RESET
  // From the first moment both sides are in reset until both are out again. At its end the
  // variant's read pointer and its synchronizer are back at zero, which the check
  // fifo_read_reset_walk proves under the minimum reset length and the clock ratio.
  logic joint;
  logic joint_end;
  logic both_reset;
  logic in_joint;

  always @($global_clock) begin
    if (!core_rst_sync_n && !ts_rst_sync_n) begin
      joint <= 1'b1;
    end else if (core_rst_sync_n && ts_rst_sync_n) begin
      joint <= 1'b0;
    end
  end

  assign joint_end = joint && core_rst_sync_n && ts_rst_sync_n;
  assign both_reset = !core_rst_sync_n && !ts_rst_sync_n;
  assign in_joint = joint || both_reset;

  always @(*) begin
    if (joint_end)
      assume (g_copy[1].read_pointer == 4'd0 && g_copy[1].read_pointer_first == 4'd0 &&
              g_copy[1].read_pointer_second == 4'd0);
  end

  // PORTS
  always @(*) begin
    assert (g_copy[0].write_ready == g_copy[1].write_ready);
    assert (g_copy[0].read_valid == g_copy[1].read_valid);
    assert (g_copy[0].read_data == g_copy[1].read_data);
  end

  // HIDDEN STATE
  // Both copies hold the same registers, except that in a reset of both sides the variant's
  // read pointer walks and its write-side copy follows. The original's pointers are zero then,
  // its write side is closed and its read side flushing, so the walk reaches no port.
  always @(*) begin
    assert (g_copy[0].write_pointer == g_copy[1].write_pointer);
    assert (g_copy[0].write_pointer_first == g_copy[1].write_pointer_first);
    assert (g_copy[0].write_pointer_second == g_copy[1].write_pointer_second);
    assert (g_copy[0].write_open == g_copy[1].write_open);
    assert (g_copy[0].read_flush == g_copy[1].read_flush);
    assert (g_copy[0].read_busy == g_copy[1].read_busy);
    assert (g_copy[0].read_busy_first == g_copy[1].read_busy_first);
    assert (g_copy[0].write_live == g_copy[1].write_live);
    assert (g_copy[0].write_live_first == g_copy[1].write_live_first);
    assert (g_copy[0].storage == g_copy[1].storage);
    assert (g_copy[0].entry_enable == g_copy[1].entry_enable);
    assert (g_copy[0].read_data_enable == g_copy[1].read_data_enable);
    if (!in_joint) begin
      assert (g_copy[0].read_pointer == g_copy[1].read_pointer);
      assert (g_copy[0].read_pointer_first == g_copy[1].read_pointer_first);
      assert (g_copy[0].read_pointer_second == g_copy[1].read_pointer_second);
    end else begin
      assert (g_copy[0].read_pointer == 4'd0);
      assert (g_copy[0].read_pointer_first == 4'd0 && g_copy[0].read_pointer_second == 4'd0);
      assert (g_copy[0].write_pointer == 4'd0);
      assert (g_copy[0].write_pointer_first == 4'd0 && g_copy[0].write_pointer_second == 4'd0);
      assert (!g_copy[0].write_open && !g_copy[0].read_valid);
      assert (g_copy[0].read_flush && g_copy[0].read_busy && g_copy[0].read_busy_first);
      assert (!g_copy[0].write_live && !g_copy[0].write_live_first);
    end
  end

endmodule
