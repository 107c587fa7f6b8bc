module queue_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   queue_write,
  input  logic [7:0]   queue_write_buffer,
  input  logic [3:0]   queue_write_bit,
  input  logic [15:0]  head_take,
  input  logic [3:0]   untracked_bit
);

  // CLOCK
  logic clk_last;

  always @($global_clock) begin
    clk_last <= clk;
  end

  always @(*) begin
    assume (clk != clk_last);
  end

  // DATA
  // One data bit per group stands for the 32, because no data bit reaches a pointer, a select
  // or an address of the queue.
  logic [127:0] write_words;

  always @(*) begin
    write_words = '0;
    for (int g = 0; g < 4; g++) begin
      write_words[32*g] = queue_write_bit[g];
    end
  end

  // TRACKED WORDS
  // Each group's SRAM keeps only the word at one free but fixed address, the same in both
  // copies. A read of any other word returns the same free value in both copies. A port
  // difference needs a first read that differs, and with the tracked address set to that word
  // this model shows it.
  (* anyconst *) logic [31:0] tracked_address;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [15:0]      head_valid;
    logic [511:0]     head_word;
    logic [15:0]      queue_release;
    logic [3:0]       csb0;
    logic [3:0]       web0;
    logic [15:0]      wmask0;
    logic [31:0]      addr0;
    logic [127:0]     din0;
    logic [3:0]       csb1;
    logic [31:0]      addr1;
    logic [127:0]     dout1;
    logic [127:0]     word;
    logic [111:0]     write_pointer;   // the variant's
    logic [111:0]     read_pointer;

    if (copy == 0) begin : g_original
      drr_request_queue u_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .queue_write       (queue_write),
        .queue_write_buffer(queue_write_buffer),
        .queue_write_word  (write_words),
        .head_valid        (head_valid),
        .head_word         (head_word),
        .head_take         (head_take),
        .queue_release     (queue_release),
        .\g_group[0].u_memory.u_macro.csb0 (csb0[0]),
        .\g_group[0].u_memory.u_macro.web0 (web0[0]),
        .\g_group[0].u_memory.u_macro.wmask0 (wmask0[4*0 +: 4]),
        .\g_group[0].u_memory.u_macro.addr0 (addr0[8*0 +: 8]),
        .\g_group[0].u_memory.u_macro.din0 (din0[32*0 +: 32]),
        .\g_group[0].u_memory.u_macro.csb1 (csb1[0]),
        .\g_group[0].u_memory.u_macro.addr1 (addr1[8*0 +: 8]),
        .\g_group[0].u_memory.u_macro.dout1 (dout1[32*0 +: 32]),
        .\g_group[1].u_memory.u_macro.csb0 (csb0[1]),
        .\g_group[1].u_memory.u_macro.web0 (web0[1]),
        .\g_group[1].u_memory.u_macro.wmask0 (wmask0[4*1 +: 4]),
        .\g_group[1].u_memory.u_macro.addr0 (addr0[8*1 +: 8]),
        .\g_group[1].u_memory.u_macro.din0 (din0[32*1 +: 32]),
        .\g_group[1].u_memory.u_macro.csb1 (csb1[1]),
        .\g_group[1].u_memory.u_macro.addr1 (addr1[8*1 +: 8]),
        .\g_group[1].u_memory.u_macro.dout1 (dout1[32*1 +: 32]),
        .\g_group[2].u_memory.u_macro.csb0 (csb0[2]),
        .\g_group[2].u_memory.u_macro.web0 (web0[2]),
        .\g_group[2].u_memory.u_macro.wmask0 (wmask0[4*2 +: 4]),
        .\g_group[2].u_memory.u_macro.addr0 (addr0[8*2 +: 8]),
        .\g_group[2].u_memory.u_macro.din0 (din0[32*2 +: 32]),
        .\g_group[2].u_memory.u_macro.csb1 (csb1[2]),
        .\g_group[2].u_memory.u_macro.addr1 (addr1[8*2 +: 8]),
        .\g_group[2].u_memory.u_macro.dout1 (dout1[32*2 +: 32]),
        .\g_group[3].u_memory.u_macro.csb0 (csb0[3]),
        .\g_group[3].u_memory.u_macro.web0 (web0[3]),
        .\g_group[3].u_memory.u_macro.wmask0 (wmask0[4*3 +: 4]),
        .\g_group[3].u_memory.u_macro.addr0 (addr0[8*3 +: 8]),
        .\g_group[3].u_memory.u_macro.din0 (din0[32*3 +: 32]),
        .\g_group[3].u_memory.u_macro.csb1 (csb1[3]),
        .\g_group[3].u_memory.u_macro.addr1 (addr1[8*3 +: 8]),
        .\g_group[3].u_memory.u_macro.dout1 (dout1[32*3 +: 32])
      );
    end else begin : g_variant
      drr_request_queue_variant u_queue (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .queue_write       (queue_write),
        .queue_write_buffer(queue_write_buffer),
        .queue_write_word  (write_words),
        .head_valid        (head_valid),
        .head_word         (head_word),
        .head_take         (head_take),
        .queue_release     (queue_release),
        .\g_group[0].u_memory.u_macro.csb0 (csb0[0]),
        .\g_group[0].u_memory.u_macro.web0 (web0[0]),
        .\g_group[0].u_memory.u_macro.wmask0 (wmask0[4*0 +: 4]),
        .\g_group[0].u_memory.u_macro.addr0 (addr0[8*0 +: 8]),
        .\g_group[0].u_memory.u_macro.din0 (din0[32*0 +: 32]),
        .\g_group[0].u_memory.u_macro.csb1 (csb1[0]),
        .\g_group[0].u_memory.u_macro.addr1 (addr1[8*0 +: 8]),
        .\g_group[0].u_memory.u_macro.dout1 (dout1[32*0 +: 32]),
        .\g_group[1].u_memory.u_macro.csb0 (csb0[1]),
        .\g_group[1].u_memory.u_macro.web0 (web0[1]),
        .\g_group[1].u_memory.u_macro.wmask0 (wmask0[4*1 +: 4]),
        .\g_group[1].u_memory.u_macro.addr0 (addr0[8*1 +: 8]),
        .\g_group[1].u_memory.u_macro.din0 (din0[32*1 +: 32]),
        .\g_group[1].u_memory.u_macro.csb1 (csb1[1]),
        .\g_group[1].u_memory.u_macro.addr1 (addr1[8*1 +: 8]),
        .\g_group[1].u_memory.u_macro.dout1 (dout1[32*1 +: 32]),
        .\g_group[2].u_memory.u_macro.csb0 (csb0[2]),
        .\g_group[2].u_memory.u_macro.web0 (web0[2]),
        .\g_group[2].u_memory.u_macro.wmask0 (wmask0[4*2 +: 4]),
        .\g_group[2].u_memory.u_macro.addr0 (addr0[8*2 +: 8]),
        .\g_group[2].u_memory.u_macro.din0 (din0[32*2 +: 32]),
        .\g_group[2].u_memory.u_macro.csb1 (csb1[2]),
        .\g_group[2].u_memory.u_macro.addr1 (addr1[8*2 +: 8]),
        .\g_group[2].u_memory.u_macro.dout1 (dout1[32*2 +: 32]),
        .\g_group[3].u_memory.u_macro.csb0 (csb0[3]),
        .\g_group[3].u_memory.u_macro.web0 (web0[3]),
        .\g_group[3].u_memory.u_macro.wmask0 (wmask0[4*3 +: 4]),
        .\g_group[3].u_memory.u_macro.addr0 (addr0[8*3 +: 8]),
        .\g_group[3].u_memory.u_macro.din0 (din0[32*3 +: 32]),
        .\g_group[3].u_memory.u_macro.csb1 (csb1[3]),
        .\g_group[3].u_memory.u_macro.addr1 (addr1[8*3 +: 8]),
        .\g_group[3].u_memory.u_macro.dout1 (dout1[32*3 +: 32]),
        .\g_group[0].write_pointer (write_pointer[28*0 +: 28]),
        .\g_group[1].write_pointer (write_pointer[28*1 +: 28]),
        .\g_group[2].write_pointer (write_pointer[28*2 +: 28]),
        .\g_group[3].write_pointer (write_pointer[28*3 +: 28]),
        .\g_group[0].read_pointer (read_pointer[28*0 +: 28]),
        .\g_group[1].read_pointer (read_pointer[28*1 +: 28]),
        .\g_group[2].read_pointer (read_pointer[28*2 +: 28]),
        .\g_group[3].read_pointer (read_pointer[28*3 +: 28])
      );
    end

    for (genvar g = 0; g < 4; g++) begin : g_memory
      logic [31:0] read_word;
      logic [7:0]  write_address;
      logic [7:0]  read_address;

      assign write_address = addr0[8*g +: 8];
      assign read_address = addr1[8*g +: 8];

      always_ff @(posedge clk) begin
        if (!csb1[g]) begin
          read_word <= read_address == tracked_address[8*g +: 8] ? word[32*g +: 32] : {31'd0, untracked_bit[g]};
        end
        if (!csb0[g] && !web0[g] && write_address == tracked_address[8*g +: 8]) begin
          for (int k = 0; k < 4; k++) begin
            if (wmask0[4*g+k]) begin
              word[32*g+8*k +: 8] <= din0[32*g+8*k +: 8];
            end
          end
        end
      end

      assign dout1[32*g +: 32] = read_word;

      // The macro cannot write and read one word in one cycle.
      always @(*) begin
        if (!clk)
          assert (!(!csb0[g] && !web0[g] && !csb1[g] && write_address == read_address));
      end
    end
  end

  // BOUND
  // The SRAM holds at most 63 words of any buffer, which the check queue_memory_bound proves
  // under the credit and pacer rules of the queue.
  logic [6:0] stored [16];
  logic [5:0] oldest [16];

  always @(*) begin
    for (int b = 0; b < 16; b++) begin
      stored[b] = g_copy[1].write_pointer[7*b +: 7] - g_copy[1].read_pointer[7*b +: 7];
      oldest[b] = g_copy[1].read_pointer[7*b +: 6];
      assume (stored[b] < 7'd64);
    end
  end

  // MEMORY
  // The variant's extra writes land only on words that hold no queued request, and a word
  // joins its queue only through a write of both copies. With the read data this makes the
  // ports provable by induction.
  always @(*) begin
    for (int g = 0; g < 4; g++) begin
      logic [7:0] address;
      logic [5:0] place;
      address = tracked_address[8*g +: 8];
      place = address[5:0] - oldest[4*g + address[7:6]];
      assert (g_copy[0].g_memory[g].read_word == g_copy[1].g_memory[g].read_word);
      assert (g_copy[0].word[32*g +: 32] == g_copy[1].word[32*g +: 32] || 7'(place) >= stored[4*g + address[7:6]]);
    end
  end

  // PORTS
  always @(*) begin
    assert (g_copy[0].head_valid == g_copy[1].head_valid);
    assert (g_copy[0].head_word == g_copy[1].head_word);
    assert (g_copy[0].queue_release == g_copy[1].queue_release);
  end

endmodule
