// Configuration and status registers

module config_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        transfer_request,
  input  logic        transfer_write,
  input  logic [15:0] transfer_address,
  input  logic [31:0] transfer_write_data,
  output logic        transfer_acknowledge,
  output logic [31:0] transfer_read_data,
  output logic [2:0]  transfer_status,
  output logic [2:0]  control_iterations,
  output logic [31:0] input_enable,
  output logic [31:0] output_enable,
  input  logic        strobe_error,
  input  logic        saturation,
  input  logic        counter_parity_error,
  input  logic        request_parity_error,
  input  logic [5:0]  drop_increment,
  input  logic        ready,
  output logic        readback_request,
  output logic [4:0]  readback_input,
  output logic [4:0]  readback_output,
  input  logic        readback_done,
  input  logic [19:0] readback_count,
  input  logic        readback_parity_error
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_INPUT_ENABLE = 16'h0002;
  localparam logic [15:0] ADDRESS_OUTPUT_ENABLE = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0005;
  localparam logic [5:0] COUNTER_PAGE = 6'b000100;

  localparam logic [31:0] ID_VALUE = 32'h5C4D0001;
  localparam logic [2:0] CONTROL_RESET = 3'd3;
  localparam logic [31:0] ENABLE_RESET = 32'hFFFFFFFF;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_ERROR = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    READBACK,
    DRAIN,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;

  logic request_sync;

  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;

  logic address_is_control;
  logic address_is_input_enable;
  logic address_is_output_enable;
  logic address_is_status;
  logic address_is_drop_count;
  logic address_is_counter;
  logic address_known;
  logic [31:0] register_value;

  logic write_cycle;
  logic control_load;
  logic input_enable_load;
  logic output_enable_load;
  logic control_clock;
  logic input_enable_clock;
  logic output_enable_clock;

  logic [3:0] status_sticky;
  logic [3:0] status_events;
  logic [3:0] status_clear;

  logic [31:0] drop_count;
  logic [32:0] drop_sum;

  // Synchronize the ring node's request
  // Never reset, so that the access machine sees the real request from the
  // first cycle after a core reset.
  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(transfer_request),
    .data_out(request_sync)
  );

  // Capture the access once the request is seen
  // The ring node holds these steady from its request to the acknowledge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_data <= 32'd0;
    end else if ((state == IDLE) && request_sync) begin
      access_write <= transfer_write;
      access_address <= transfer_address;
      access_data <= transfer_write_data;
    end
  end

  // Decode the address
  assign address_is_control = (access_address == ADDRESS_CONTROL);
  assign address_is_input_enable = (access_address == ADDRESS_INPUT_ENABLE);
  assign address_is_output_enable = (access_address == ADDRESS_OUTPUT_ENABLE);
  assign address_is_status = (access_address == ADDRESS_STATUS);
  assign address_is_drop_count = (access_address == ADDRESS_DROP_COUNT);
  assign address_is_counter = (access_address[15:10] == COUNTER_PAGE);
  assign address_known = (access_address <= ADDRESS_DROP_COUNT) | address_is_counter;

  assign readback_input = access_address[9:5];
  assign readback_output = access_address[4:0];

  // Select the register to read
  always_comb begin
    case (access_address)
      ADDRESS_ID: register_value = ID_VALUE;
      ADDRESS_CONTROL: register_value = {29'd0, control_iterations};
      ADDRESS_INPUT_ENABLE: register_value = input_enable;
      ADDRESS_OUTPUT_ENABLE: register_value = output_enable;
      ADDRESS_STATUS: register_value = {23'd0, ready, 4'd0, status_sticky};
      ADDRESS_DROP_COUNT: register_value = drop_count;
      default: register_value = 32'd0;
    endcase
  end

  // Serve the access
  // Reset leaves the machine waiting for the request to fall, as after an
  // acknowledge. A request left over from before a core reset may already
  // have its answer, which the node may still be loading, so it gets no
  // second one. The node drops it when it sees the core not ready. An access
  // while the core is zeroing is acknowledged with an error and changes
  // nothing. A readback whose request falls first, after a ring reset, is
  // finished without an acknowledge, so that it cannot answer the node's
  // next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ACKNOWLEDGE;
      transfer_acknowledge <= 1'b0;
      readback_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (ready && !access_write && address_is_counter) begin
            state <= READBACK;
            readback_request <= 1'b1;
          end else begin
            state <= ACKNOWLEDGE;
            transfer_acknowledge <= 1'b1;
          end
        end
        READBACK: begin
          if (readback_done) begin
            state <= ACKNOWLEDGE;
            readback_request <= 1'b0;
            transfer_acknowledge <= 1'b1;
          end else if (!request_sync) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (readback_done) begin
            state <= IDLE;
            readback_request <= 1'b0;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state <= IDLE;
            transfer_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load the answer with its acknowledge
  // These are left out of the core reset. The ring node may be loading them
  // under its synchronized acknowledge when a reset clears that, and must
  // then find the whole answer.
  always_ff @(posedge clk) begin
    if (rst_n && (state == DECODE) && !(ready && !access_write && address_is_counter)) begin
      transfer_read_data <= (ready && !access_write) ? register_value : 32'd0;
      transfer_status <= (ready && address_known) ? STATUS_DONE : STATUS_ERROR;
    end else if (rst_n && (state == READBACK) && readback_done) begin
      transfer_read_data <= {readback_parity_error, 11'd0, readback_count};
      transfer_status <= STATUS_DONE;
    end
  end

  // Gate the configuration registers
  // Reset loads them through their gates, so the enables include it.
  assign write_cycle = (state == DECODE) & ready & access_write;
  assign control_load = ~rst_n | (write_cycle & address_is_control);
  assign input_enable_load = ~rst_n | (write_cycle & address_is_input_enable);
  assign output_enable_load = ~rst_n | (write_cycle & address_is_output_enable);

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_load),
    .scan_en(scan_en),
    .gated_clk(control_clock)
  );

  clock_gate u_input_enable_gate (
    .clk(clk),
    .enable(input_enable_load),
    .scan_en(scan_en),
    .gated_clk(input_enable_clock)
  );

  clock_gate u_output_enable_gate (
    .clk(clk),
    .enable(output_enable_load),
    .scan_en(scan_en),
    .gated_clk(output_enable_clock)
  );

  // Load the configuration registers
  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      control_iterations <= CONTROL_RESET;
    end else begin
      control_iterations <= access_data[2:0];
    end
  end

  always_ff @(posedge input_enable_clock) begin
    if (!rst_n) begin
      input_enable <= ENABLE_RESET;
    end else begin
      input_enable <= access_data;
    end
  end

  always_ff @(posedge output_enable_clock) begin
    if (!rst_n) begin
      output_enable <= ENABLE_RESET;
    end else begin
      output_enable <= access_data;
    end
  end

  // Collect the sticky status
  assign status_events = {request_parity_error,
                          counter_parity_error | (readback_done & readback_parity_error),
                          saturation,
                          strobe_error};
  assign status_clear = (write_cycle && address_is_status) ? access_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= 4'd0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_events;
    end
  end

  // Count dropped requests, saturating
  // A write clears the count, and drops of the same cycle count after it.
  assign drop_sum = {1'b0, drop_count} + {27'd0, drop_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 32'd0;
    end else if (write_cycle && address_is_drop_count) begin
      drop_count <= {26'd0, drop_increment};
    end else if (drop_sum[32]) begin
      drop_count <= 32'hFFFFFFFF;
    end else begin
      drop_count <= drop_sum[31:0];
    end
  end

endmodule
