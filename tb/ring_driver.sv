// Register ring driver

interface ring_driver (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic out_valid,
  input logic [31:0] out_data
);

  import sched_tb_pkg::*;

  logic in_valid = 1'b0;
  logic [31:0] in_data = 32'd0;

  int errors = 0;
  int ring_cycle = 0;
  int reset_release_cycle = 0;
  int frames_sent = 0;
  logic [31:0] send_queue [$];
  logic [31:0] received_word [$];
  int received_cycle [$];
  logic reset_seen = 1'b0;
  logic trace = 1'b0;
  int edges_since_release = 0;

  // The last frame's words on the way in, and its answered header, kept also when a ring
  // reset lost the rest of the frame
  int frame_words_driven = 0;
  logic answered = 1'b0;
  logic [31:0] answered_header = 32'd0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ring: %s", $realtime, text);
    end
  endtask

  // Count edges since the ring reset rose: the node leaves reset at the
  // second, so the first header may be sampled at the third
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
  end

  // Send, receive and check pass-through on one edge, so no two
  // processes race on the ring signals
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      reset_release_cycle = ring_cycle + 1;
      reset_seen = 1'b1;
    end

    // Check the one-cycle pass-through
    if (ring_rst_n && ring_cycle - reset_release_cycle > 4) begin
      if (out_valid !== in_valid) begin
        fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", out_valid, in_valid));
      end
    end

    if (trace && (in_valid === 1'b1 || out_valid === 1'b1 || !ring_rst_n)) begin
      $display("ring %0d reset_n %b in %b %08h out %b %08h", ring_cycle, ring_rst_n, in_valid, in_data, out_valid,
               out_data);
    end

    // Collect words
    if (out_valid === 1'b1) begin
      received_word.push_back(out_data);
      received_cycle.push_back(ring_cycle);
    end
    while (received_cycle.size() > 0 && received_cycle[0] < ring_cycle - 64) begin
      void'(received_word.pop_front());
      void'(received_cycle.pop_front());
    end

    // Drive the next word; a reset drops what is queued, so the first
    // word after it is a header, and words wait until the node is out of reset
    if (!ring_rst_n) begin
      send_queue.delete();
    end
    if (send_queue.size() > 0 && ring_rst_n && edges_since_release >= 2) begin
      in_valid <= 1'b1;
      in_data <= send_queue.pop_front();
      frame_words_driven++;
    end else begin
      in_valid <= 1'b0;
      in_data <= 32'd0;
    end
  end

  // Send one frame and take the two words that come back
  task automatic transact(input logic [31:0] header, input logic [31:0] data,
                          output logic [31:0] answer_header, output logic [31:0] answer_data,
                          output logic lost);
    int start;
    int found;
    start = ring_cycle;
    reset_seen = 1'b0;
    frame_words_driven = 0;
    answered = 1'b0;
    send_queue.push_back(header);
    send_queue.push_back(data);
    frames_sent++;
    found = 0;
    answer_header = 32'd0;
    answer_data = 32'd0;
    lost = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 8 && found < 2 && !reset_seen; wait_cycles++) begin
      @(posedge ring_clk);
      while (found < 2 && received_cycle.size() > 0) begin
        if (received_cycle[0] >= start + 2) begin
          if (found == 0) begin
            answer_header = received_word[0];
            answered = 1'b1;
            answered_header = received_word[0];
          end else begin
            answer_data = received_word[0];
          end
          found++;
        end
        void'(received_word.pop_front());
        void'(received_cycle.pop_front());
      end
    end
    if (found == 2 && !reset_seen) begin
      lost = 1'b0;
    end
  endtask

  // Check the fields that a node never changes
  function automatic logic echo_matches(logic [31:0] header, logic [31:0] answer);
    return answer[29:24] == header[29:24] && answer[19:0] == header[19:0];
  endfunction

  // Allow a garbled answer only to a frame that met a ring reset
  task automatic check_echo(logic [31:0] header, logic [31:0] answer);
    if (edges_since_release > 12) begin
      fail($sformatf("frame 0x%08h came back as 0x%08h", header, answer));
    end
  endtask

  // Write one register; busy answers are retried
  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output int status);
    logic [31:0] header;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic lost;
    header = frame_header(OP_WRITE, address);
    status = RING_GIVEN_UP;
    for (int attempt = 0; attempt < 60; attempt++) begin
      transact(header, value, answer_header, answer_data, lost);
      if (lost) begin
        status = RING_LOST;
        return;
      end
      if (!echo_matches(header, answer_header)) begin
        check_echo(header, answer_header);
        status = RING_LOST;
        return;
      end
      if (answer_header[31:30] != OP_WRITE) begin
        fail($sformatf("write 0x%04h answered with op %0d", address, answer_header[31:30]));
      end
      status = int'(answer_header[23:20]);
      if (status != int'(STATUS_BUSY)) begin
        return;
      end
      repeat (2) @(posedge ring_clk);
    end
    status = RING_GIVEN_UP;
  endtask

  // Read one register; pending and busy answers are retried
  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output int status);
    logic [31:0] header;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic lost;
    header = frame_header(OP_READ, address);
    value = 32'd0;
    status = RING_GIVEN_UP;
    for (int attempt = 0; attempt < 60; attempt++) begin
      transact(header, 32'd0, answer_header, answer_data, lost);
      if (lost) begin
        status = RING_LOST;
        return;
      end
      if (!echo_matches(header, answer_header)) begin
        check_echo(header, answer_header);
        status = RING_LOST;
        return;
      end
      status = int'(answer_header[23:20]);
      if (status == int'(STATUS_DONE)) begin
        if (answer_header[31:30] != OP_RESPONSE) begin
          fail($sformatf("read 0x%04h answered done with op %0d", address, answer_header[31:30]));
        end
        value = answer_data;
        return;
      end
      if (status != int'(STATUS_PENDING) && status != int'(STATUS_BUSY)) begin
        return;
      end
      if (answer_header[31:30] != OP_READ) begin
        fail($sformatf("read 0x%04h answered %0d with op %0d", address, status, answer_header[31:30]));
      end
      repeat (2) @(posedge ring_clk);
    end
    status = RING_GIVEN_UP;
  endtask

endinterface
