// Register ring node

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        transfer_request,
  output logic        transfer_write,
  output logic [15:0] transfer_address,
  output logic [31:0] transfer_write_data,
  input  logic        transfer_acknowledge,
  input  logic [31:0] transfer_read_data,
  input  logic [2:0]  transfer_status,
  input  logic        core_ready
);

  localparam logic [5:0] NODE_ADDRESS = 6'h15;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;

  localparam logic [3:0] STATUS_NONE = 4'd0;
  localparam logic [3:0] STATUS_DONE = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_PENDING = 4'd3;
  localparam logic [3:0] STATUS_ERROR = 4'd4;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    REQUEST,
    RELEASE
  } transfer_state_t;

  transfer_state_t state;

  logic acknowledge_sync;
  logic core_ready_sync;

  logic [15:0] valid_history;
  logic ring_quiet;
  logic reframe;
  logic word_is_data;
  logic respond_next;
  logic data_expected;

  logic held_valid;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [2:0] held_status;

  logic in_header;
  logic in_data_word;
  logic [1:0] in_op;
  logic [5:0] in_node;
  logic [3:0] in_status;
  logic [15:0] in_address;
  logic addressed;
  logic node_free;
  logic held_match;

  logic [1:0] answer_op;
  logic [3:0] answer_status;
  logic start_transfer;
  logic launch_write;
  logic take_held;
  logic [31:0] out_word;

  // Synchronize the core's signals
  // These two are never reset, so that they give the core's real state
  // from the first cycle after a ring reset.
  sync_cell u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .data_in(transfer_acknowledge),
    .data_out(acknowledge_sync)
  );

  sync_cell u_core_ready_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .data_in(core_ready),
    .data_out(core_ready_sync)
  );

  // Track the ring's idle cycles
  // This history is never reset, so that a reset does not read as idle ring.
  always_ff @(posedge ring_clk) begin
    valid_history <= {valid_history[14:0], ring_in_valid};
  end

  assign ring_quiet = ~|valid_history;

  // Find the frame boundary again only in reset
  // Words are counted through a ring reset, since the ring keeps its framing. After 16 idle
  // cycles in reset no frame can be in flight, which sets the count at power-up.
  assign reframe = ~ring_rst_n & ring_quiet;
  assign data_expected = word_is_data & ~reframe;

  // Split the incoming word
  assign in_header = ring_in_valid & ~data_expected;
  assign in_data_word = ring_in_valid & data_expected;
  assign in_op = ring_in_data[31:30];
  assign in_node = ring_in_data[29:24];
  assign in_status = ring_in_data[23:20];
  assign in_address = ring_in_data[15:0];

  assign addressed = in_header
                   & ring_rst_n
                   & (in_node == NODE_ADDRESS)
                   & (in_status == STATUS_NONE)
                   & ((in_op == OP_WRITE) | (in_op == OP_READ));

  // A finished handshake counts as free once its acknowledge is seen low
  assign node_free = (state == IDLE) | ((state == RELEASE) & ~acknowledge_sync);

  assign held_match = held_valid & (held_address == in_address);

  // Answer the header
  always_comb begin
    answer_op = in_op;
    answer_status = STATUS_NONE;
    start_transfer = 1'b0;
    take_held = 1'b0;
    if (addressed) begin
      if (!core_ready_sync) begin
        answer_status = STATUS_ERROR;
      end else if ((in_op == OP_READ) && held_match) begin
        take_held = 1'b1;
        answer_status = {1'b0, held_status};
        if (held_status == STATUS_DONE[2:0]) begin
          answer_op = OP_RESPONSE;
        end
      end else if (!node_free) begin
        answer_status = STATUS_BUSY;
      end else begin
        start_transfer = 1'b1;
        answer_status = (in_op == OP_WRITE) ? STATUS_DONE : STATUS_PENDING;
      end
    end
  end

  // Build the outgoing word
  always_comb begin
    out_word = ring_in_data;
    if (addressed) begin
      out_word[31:30] = answer_op;
      out_word[23:20] = answer_status;
    end
    if (in_data_word && respond_next) begin
      out_word = held_data;
    end
  end

  // Pass every word on one cycle later, in reset too
  always_ff @(posedge ring_clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_data <= out_word;
  end

  // Count header and data words
  // A read answered done before a reset still gets its data word.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      word_is_data <= ~data_expected;
      respond_next <= take_held & (held_status == STATUS_DONE[2:0]);
    end else if (reframe) begin
      word_is_data <= 1'b0;
      respond_next <= 1'b0;
    end
  end

  // Launch a write with its data word
  // The header has already gone out answered done, so the request rises
  // even when a ring reset takes effect at this edge. The next reset edge
  // drops it after one ring cycle, long enough for the core to take it.
  assign launch_write = (state == HEADER) & in_data_word & transfer_write & core_ready_sync;

  // Run the handshake
  // A ring reset leaves the node in RELEASE, so no transfer starts while
  // the core may still acknowledge one from before the reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= launch_write ? REQUEST : RELEASE;
      transfer_request <= launch_write;
    end else begin
      case (state)
        IDLE: begin
          if (start_transfer) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (!core_ready_sync) begin
            state <= RELEASE;
          end else if (in_data_word) begin
            state <= REQUEST;
            transfer_request <= 1'b1;
          end
        end
        REQUEST: begin
          if (!core_ready_sync || acknowledge_sync) begin
            state <= RELEASE;
            transfer_request <= 1'b0;
          end
        end
        RELEASE: begin
          if (start_transfer) begin
            state <= HEADER;
          end else if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Load address and data for the request
  // These are not reset. A ring reset drops the request, but the core may
  // still be taking the access, and must find it unchanged. The data word
  // is taken at a reset edge too, for a write launched there.
  always_ff @(posedge ring_clk) begin
    if (start_transfer) begin
      transfer_write <= (in_op == OP_WRITE);
      transfer_address <= in_address;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((state == HEADER) && in_data_word) begin
      transfer_write_data <= ring_in_data;
    end
  end

  // Hold the data of a finished read
  // A write to the held address drops the data too, so that a read after
  // the write never returns the value from before it. A ring reset drops
  // the data but keeps the word, which a read answered before it may still
  // be waiting to send.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_ready_sync) begin
      held_valid <= 1'b0;
    end else if ((state == REQUEST) && acknowledge_sync && !transfer_write) begin
      held_valid <= 1'b1;
    end else if (take_held || (start_transfer && ((in_op == OP_READ) || held_match))) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && core_ready_sync && (state == REQUEST) && acknowledge_sync && !transfer_write) begin
      held_address <= transfer_address;
      held_data <= transfer_read_data;
      held_status <= transfer_status;
    end
  end

  // Arm the checks at the first ring reset
  // Only the checks read this flag, and synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the core's answer holds while the synchronized acknowledge is high
  // A zero-delay simulation cannot show the node loading a mix of old and new bits, so this
  // check holds the answer still between any two edges that both see the acknowledge.
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !checks_armed)
                   acknowledge_sync && $past(acknowledge_sync)
                   |-> $stable(transfer_read_data) && $stable(transfer_status));

endmodule
