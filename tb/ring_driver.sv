// Register ring driver

interface ring_driver (
  input logic ring_clk,
  input logic ring_rst_n,
  input logic test_mode,
  input logic out_valid,
  input logic [31:0] out_data
);

  import sched_tb_pkg::*;

  logic in_valid = 1'b0;
  logic [31:0] in_data = 32'd0;

  int errors = 0;
  int ring_cycle = 0;
  int frames_sent = 0;
  logic trace = 1'b0;
  int edges_since_release = 0;

  // Node reset as seen at the last edge, the edges it has been held in reset so far, and the
  // headers it answered at the first edge after a reset
  logic live_at_edge = 1'b0;
  int reset_edges = 0;
  int first_cycle_answers = 0;

  // Words waiting to go on the ring, each with the idle cycles before it and its frame
  logic [31:0] send_word [$];
  int send_gap [$];
  int send_frame [$];
  logic send_header [$];

  // The word on ring_in now
  int driven_frame = -1;
  logic driven_header = 1'b0;

  // Frames by number, from their words on the way in and out
  int next_frame = 0;
  int last_frame = -1;
  logic [31:0] header_of [int];
  logic [31:0] data_of [int];
  logic [31:0] answer_header_of [int];
  logic [31:0] answer_data_of [int];
  logic live_of [int];
  logic lost_of [int];
  logic done_of [int];
  logic lands_of [int];
  int reset_edges_of [int];

  // Frames in the order their headers went in, for the framing check downstream
  logic [31:0] downstream_header [$];
  logic [31:0] downstream_data [$];
  logic downstream_odd = 1'b0;
  logic [31:0] downstream_first = 32'd0;
  int downstream_pairs = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ring: %s", $realtime, text);
    end
  endfunction

  function automatic logic for_this_node(logic [31:0] header);
    return header[29:24] == NODE_ADDRESS && header[23:20] == STATUS_NONE &&
           (header[31:30] == OP_WRITE || header[31:30] == OP_READ);
  endfunction

  // Follow the node's reset: it leaves reset at the second edge after the release, or at once
  // in scan test mode, so the first header it answers is sampled at the third edge
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      edges_since_release = 0;
    end else if (edges_since_release < 1000) begin
      edges_since_release++;
    end
    live_at_edge = ring_rst_n === 1'b1 && edges_since_release >= (test_mode === 1'b1 ? 1 : 3);
    if (!live_at_edge) begin
      reset_edges++;
    end
  end

  // Check the header that went in at the last edge
  // A header for this node sampled out of reset is answered; every other header passes unchanged.
  task automatic check_header(int id);
    logic [31:0] answer;
    logic [3:0] status;
    answer = out_data;
    live_of[id] = live_at_edge;
    reset_edges_of[id] = reset_edges;
    answer_header_of[id] = answer;
    if (!for_this_node(in_data) || !live_at_edge) begin
      if (answer !== in_data) begin
        fail($sformatf("header 0x%08h of frame %0d came out as 0x%08h, not unchanged%s", in_data, id, answer,
                       live_at_edge ? string'("") : string'(" (sampled in reset)")));
      end
      return;
    end
    if (edges_since_release == 3) begin
      first_cycle_answers++;
    end
    status = answer[23:20];
    if (answer[29:24] !== in_data[29:24] || answer[19:0] !== in_data[19:0] || status == STATUS_NONE ||
        status > STATUS_ERROR || $isunknown(answer) ||
        answer[31:30] != ((in_data[31:30] == OP_READ && status == STATUS_DONE) ? OP_RESPONSE : in_data[31:30])) begin
      fail($sformatf("header 0x%08h of frame %0d came out as 0x%08h, not answered", in_data, id, answer));
    end
  endtask

  // Check the data word that went in at the last edge
  // Only a read answered done carries other data, which the register checks compare.
  task automatic check_data(int id);
    logic answered;
    logic [31:0] header;
    logic [31:0] answer_header;
    header = header_of[id];
    answer_header = answer_header_of[id];
    answered = for_this_node(header) && live_of[id];
    answer_data_of[id] = out_data;
    if (!(answered && answer_header[31:30] == OP_RESPONSE && answer_header[23:20] == STATUS_DONE) &&
        out_data !== in_data) begin
      fail($sformatf("data word 0x%08h of frame %0d (header 0x%08h) came out as 0x%08h", in_data, id, header,
                     out_data));
    end

    // A write answered done lands when no reset edge came between its words, or when the
    // reset takes effect at the edge that samples its data word
    lands_of[id] = answered && header[31:30] == OP_WRITE && answer_header[23:20] == STATUS_DONE &&
                   (reset_edges == reset_edges_of[id] || (reset_edges == reset_edges_of[id] + 1 && !live_at_edge));
    done_of[id] = 1'b1;
  endtask

  // Pair the words that leave the node as a node downstream does, and hold each pair to the
  // next frame sent
  task automatic check_downstream();
    logic [31:0] header;
    logic [31:0] data;
    if (out_valid !== 1'b1) begin
      return;
    end
    if (!downstream_odd) begin
      downstream_first = out_data;
      downstream_odd = 1'b1;
      return;
    end
    downstream_odd = 1'b0;
    downstream_pairs++;
    if (downstream_header.size() == 0) begin
      fail($sformatf("downstream: pair 0x%08h 0x%08h left the node with no frame sent", downstream_first,
                     out_data));
      return;
    end
    header = downstream_header[0];
    data = downstream_data[0];
    downstream_header.delete(0);
    downstream_data.delete(0);
    if (downstream_first[29:24] !== header[29:24] || downstream_first[19:0] !== header[19:0] ||
        (!for_this_node(header) && downstream_first !== header) ||
        (out_data !== data && !(for_this_node(header) && downstream_first[31:30] == OP_RESPONSE))) begin
      fail($sformatf("downstream: pair %0d is 0x%08h 0x%08h, frame sent 0x%08h 0x%08h", downstream_pairs,
                     downstream_first, out_data, header, data));
    end
  endtask

  // Check, then drive, on the falling edge, so that no two processes race on the ring signals
  // The node passes every word on one edge later, in reset too.
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle > 1) begin
      if (out_valid !== in_valid) begin
        fail($sformatf("ring_out_valid %b one cycle after ring_in_valid %b", out_valid, in_valid));
      end
      if (in_valid === 1'b1 && driven_frame >= 0) begin
        if (driven_header) begin
          lost_of[driven_frame] = out_valid !== 1'b1;
          check_header(driven_frame);
        end else begin
          lost_of[driven_frame] = lost_of[driven_frame] || out_valid !== 1'b1;
          check_data(driven_frame);
        end
      end
      check_downstream();
    end

    if (trace && (in_valid === 1'b1 || out_valid === 1'b1 || !ring_rst_n)) begin
      $display("ring %0d reset_n %b in %b %08h out %b %08h", ring_cycle, ring_rst_n, in_valid, in_data, out_valid,
               out_data);
    end

    // Drive the next word, whatever the node's reset, as the ring upstream does
    if (send_word.size() > 0 && send_gap[0] == 0) begin
      in_valid <= 1'b1;
      in_data <= send_word[0];
      driven_frame = send_frame[0];
      driven_header = send_header[0];
      if (driven_header) begin
        downstream_header.push_back(header_of[driven_frame]);
        downstream_data.push_back(data_of[driven_frame]);
      end
      send_word.delete(0);
      send_gap.delete(0);
      send_frame.delete(0);
      send_header.delete(0);
    end else begin
      if (send_word.size() > 0) begin
        send_gap[0]--;
      end
      in_valid <= 1'b0;
      in_data <= 32'd0;
      driven_frame = -1;
    end
  end

  // Queue one frame, with idle cycles before its header and between its words
  // A chip's ring leaves at most 15 idle cycles between a header and its data word.
  function automatic int queue_frame(logic [31:0] header, logic [31:0] data, int gap, int lead);
    int id;
    id = next_frame++;
    if (gap > 15) begin
      fail($sformatf("frame 0x%08h queued with %0d idle cycles inside it", header, gap));
    end
    header_of[id] = header;
    data_of[id] = data;
    done_of[id] = 1'b0;
    lost_of[id] = 1'b0;
    live_of[id] = 1'b0;
    lands_of[id] = 1'b0;
    send_word.push_back(header);
    send_gap.push_back(lead);
    send_frame.push_back(id);
    send_header.push_back(1'b1);
    send_word.push_back(data);
    send_gap.push_back(gap);
    send_frame.push_back(id);
    send_header.push_back(1'b0);
    frames_sent++;

    // Forget old frames
    if (header_of.exists(id - 256)) begin
      header_of.delete(id - 256);
      data_of.delete(id - 256);
      answer_header_of.delete(id - 256);
      answer_data_of.delete(id - 256);
      live_of.delete(id - 256);
      lost_of.delete(id - 256);
      done_of.delete(id - 256);
      lands_of.delete(id - 256);
      reset_edges_of.delete(id - 256);
    end
    return id;
  endfunction

  task automatic wait_frame(input int id, output logic [31:0] answer_header, output logic [31:0] answer_data,
                            output logic lost);
    while (!done_of[id]) begin
      @(posedge ring_clk);
    end
    answer_header = answer_header_of[id];
    answer_data = answer_data_of[id];
    lost = lost_of[id];
  endtask

  // Send one frame and take the two words that come back
  task automatic transact(input logic [31:0] header, input logic [31:0] data,
                          output logic [31:0] answer_header, output logic [31:0] answer_data,
                          output logic lost);
    last_frame = queue_frame(header, data, 0, 0);
    wait_frame(last_frame, answer_header, answer_data, lost);
  endtask

  // Check the fields that a node never changes
  function automatic logic echo_matches(logic [31:0] header, logic [31:0] answer);
    return answer[29:24] == header[29:24] && answer[19:0] == header[19:0];
  endfunction

  // Write one register; busy answers, and frames that met the node in reset, are sent again
  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output int status);
    logic [31:0] header;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic lost;
    header = frame_header(OP_WRITE, address);
    status = RING_GIVEN_UP;
    for (int attempt = 0; attempt < 60; attempt++) begin
      transact(header, value, answer_header, answer_data, lost);
      if (lost || !echo_matches(header, answer_header)) begin
        status = RING_LOST;
        return;
      end
      if (live_of[last_frame]) begin
        if (answer_header[31:30] != OP_WRITE) begin
          fail($sformatf("write 0x%04h answered with op %0d", address, answer_header[31:30]));
        end
        status = int'(answer_header[23:20]);
        if (status != int'(STATUS_BUSY)) begin
          return;
        end
      end
      repeat (2) @(posedge ring_clk);
    end
    status = RING_GIVEN_UP;
  endtask

  // Read one register; pending and busy answers, and frames that met the node in reset, are sent
  // again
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
      if (lost || !echo_matches(header, answer_header)) begin
        status = RING_LOST;
        return;
      end
      if (live_of[last_frame]) begin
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
      end
      repeat (2) @(posedge ring_clk);
    end
    status = RING_GIVEN_UP;
  endtask

endinterface
