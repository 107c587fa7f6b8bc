module queue_memory_bound (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   queue_write,
  input  logic [7:0]   queue_write_buffer,
  input  logic [127:0] queue_write_word,
  input  logic [15:0]  head_take
);

  localparam int CREDIT_DELAY = 2;   // cycles from queue_release to the earliest write on its credit, at least 2

  // VARIANT QUEUE
  // The bound reads no register behind a clock gate, so the check runs on one clock, with the
  // gates cut and their registers clocked on every edge.
  logic [15:0]      head_valid;
  logic [511:0]     head_word;
  logic [15:0]      queue_release;
  logic [3:0][27:0] write_pointer;
  logic [3:0][27:0] read_pointer;
  logic [3:0][3:0]  in_flight;
  logic [3:0]       read_pending;
  logic [3:0][1:0]  read_buffer;
  logic [3:0]       capture_valid;
  logic [3:0][1:0]  capture_buffer;

  drr_request_queue_variant u_queue (
    .clk                        (clk),
    .rst_n                      (rst_n),
    .scan_en                    (1'b0),
    .queue_write                (queue_write),
    .queue_write_buffer         (queue_write_buffer),
    .queue_write_word           (queue_write_word),
    .head_valid                 (head_valid),
    .head_word                  (head_word),
    .head_take                  (head_take),
    .queue_release              (queue_release),
    .\g_group[0].write_pointer  (write_pointer[0]),
    .\g_group[1].write_pointer  (write_pointer[1]),
    .\g_group[2].write_pointer  (write_pointer[2]),
    .\g_group[3].write_pointer  (write_pointer[3]),
    .\g_group[0].read_pointer   (read_pointer[0]),
    .\g_group[1].read_pointer   (read_pointer[1]),
    .\g_group[2].read_pointer   (read_pointer[2]),
    .\g_group[3].read_pointer   (read_pointer[3]),
    .\g_group[0].in_flight      (in_flight[0]),
    .\g_group[1].in_flight      (in_flight[1]),
    .\g_group[2].in_flight      (in_flight[2]),
    .\g_group[3].in_flight      (in_flight[3]),
    .\g_group[0].read_pending   (read_pending[0]),
    .\g_group[1].read_pending   (read_pending[1]),
    .\g_group[2].read_pending   (read_pending[2]),
    .\g_group[3].read_pending   (read_pending[3]),
    .\g_group[0].read_buffer    (read_buffer[0]),
    .\g_group[1].read_buffer    (read_buffer[1]),
    .\g_group[2].read_buffer    (read_buffer[2]),
    .\g_group[3].read_buffer    (read_buffer[3]),
    .\g_group[0].capture_valid  (capture_valid[0]),
    .\g_group[1].capture_valid  (capture_valid[1]),
    .\g_group[2].capture_valid  (capture_valid[2]),
    .\g_group[3].capture_valid  (capture_valid[3]),
    .\g_group[0].capture_clk    (clk),
    .\g_group[1].capture_clk    (clk),
    .\g_group[2].capture_clk    (clk),
    .\g_group[3].capture_clk    (clk),
    .\g_group[0].g_buffer[0].head_clk (clk),
    .\g_group[0].g_buffer[1].head_clk (clk),
    .\g_group[0].g_buffer[2].head_clk (clk),
    .\g_group[0].g_buffer[3].head_clk (clk),
    .\g_group[1].g_buffer[0].head_clk (clk),
    .\g_group[1].g_buffer[1].head_clk (clk),
    .\g_group[1].g_buffer[2].head_clk (clk),
    .\g_group[1].g_buffer[3].head_clk (clk),
    .\g_group[2].g_buffer[0].head_clk (clk),
    .\g_group[2].g_buffer[1].head_clk (clk),
    .\g_group[2].g_buffer[2].head_clk (clk),
    .\g_group[2].g_buffer[3].head_clk (clk),
    .\g_group[3].g_buffer[0].head_clk (clk),
    .\g_group[3].g_buffer[1].head_clk (clk),
    .\g_group[3].g_buffer[2].head_clk (clk),
    .\g_group[3].g_buffer[3].head_clk (clk),
    .\g_group[0].capture_buffer (capture_buffer[0]),
    .\g_group[1].capture_buffer (capture_buffer[1]),
    .\g_group[2].capture_buffer (capture_buffer[2]),
    .\g_group[3].capture_buffer (capture_buffer[3])
  );

  // PACER RULE
  // A head is taken only while it is valid.
  always @(*) begin
    assume ((head_take & ~head_valid) == 16'd0);
  end

  // CREDIT RULE
  // The page index keeps at most 64 words of a buffer between its pick and the release of the
  // word from the head, and a released credit reaches a new queue write CREDIT_DELAY or more
  // cycles after queue_release.
  logic [15:0] written;
  logic [15:0] returned;
  logic [15:0] release_line [CREDIT_DELAY-1];
  logic [6:0]  outstanding [16];

  always @(*) begin
    for (int b = 0; b < 16; b++) begin
      written[b] = queue_write[b / 4] && queue_write_buffer[2 * (b / 4) +: 2] == 2'(b % 4);
    end
  end

  assign returned = release_line[CREDIT_DELAY-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CREDIT_DELAY - 1; k++) begin
        release_line[k] <= '0;
      end
      for (int b = 0; b < 16; b++) begin
        outstanding[b] <= '0;
      end
    end else begin
      release_line[0] <= queue_release;
      for (int k = 1; k < CREDIT_DELAY - 1; k++) begin
        release_line[k] <= release_line[k-1];
      end
      for (int b = 0; b < 16; b++) begin
        outstanding[b] <= outstanding[b] + 7'(written[b]) - 7'(returned[b]);
      end
    end
  end

  always @(*) begin
    for (int b = 0; b < 16; b++) begin
      if (written[b])
        assume (outstanding[b] < 7'd64);
    end
  end

  // BOUND
  // Every word of a buffer is counted once, in the SRAM, the read pipeline, the head register,
  // or as a credit on its way back. At most one read of a buffer is in flight, and never
  // toward a valid head. These make the bound provable by induction.
  logic [7:0] returning [16];

  always @(*) begin
    for (int b = 0; b < 16; b++) begin
      returning[b] = 8'(queue_release[b]);
      for (int k = 0; k < CREDIT_DELAY - 1; k++) begin
        returning[b] = returning[b] + 8'(release_line[k][b]);
      end
    end
  end

  always @(*) begin
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        logic [6:0] stored;
        stored = write_pointer[g][7*i +: 7] - read_pointer[g][7*i +: 7];
        assert (stored < 7'd64);
        assert ({1'b0, outstanding[4*g+i]} == 8'(stored) + 8'(head_valid[4*g+i]) + 8'(in_flight[g][i]) + returning[4*g+i]);
        assert (outstanding[4*g+i] <= 7'd64);
        assert (!(in_flight[g][i] && head_valid[4*g+i]));
        assert (!(read_pending[g] && capture_valid[g] && read_buffer[g] == capture_buffer[g]));
      end
    end
  end

endmodule
