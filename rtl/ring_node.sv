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

  logic word_is_data;
  logic respond_next;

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

  // Split the incoming word
  assign in_header = ring_in_valid & ~word_is_data;
  assign in_data_word = ring_in_valid & word_is_data;
  assign in_op = ring_in_data[31:30];
  assign in_node = ring_in_data[29:24];
  assign in_status = ring_in_data[23:20];
  assign in_address = ring_in_data[15:0];

  assign addressed = in_header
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

  // Pass every word on one cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_word;
    end
  end

  // Count header and data words
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_is_data <= 1'b0;
      respond_next <= 1'b0;
    end else if (ring_in_valid) begin
      word_is_data <= ~word_is_data;
      respond_next <= take_held & (held_status == STATUS_DONE[2:0]);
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
  // the write never returns the value from before it. A core reset clears
  // the status before the node sees the acknowledge fall, so a zero status
  // is not held, and the read is served again.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      held_valid <= 1'b0;
      held_address <= 16'd0;
      held_data <= 32'd0;
      held_status <= 3'd0;
    end else if (!core_ready_sync) begin
      held_valid <= 1'b0;
    end else if ((state == REQUEST) && acknowledge_sync && !transfer_write) begin
      held_valid <= (transfer_status != 3'd0);
      held_address <= transfer_address;
      held_data <= transfer_read_data;
      held_status <= transfer_status;
    end else if (take_held || (start_transfer && ((in_op == OP_READ) || held_match))) begin
      held_valid <= 1'b0;
    end
  end

endmodule
