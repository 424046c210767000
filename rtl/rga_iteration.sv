// Request-grant-accept iteration

module rga_iteration (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          grant_load,
  input  logic          active,
  input  logic [1023:0] nonempty_map,
  input  logic [31:0]   input_open,
  input  logic [31:0]   output_open,
  input  logic [1023:0] grant_after,
  input  logic [1023:0] accept_after,
  output logic [31:0]   input_accepted,
  output logic [159:0]  input_choice,
  output logic [31:0]   output_accepted,
  output logic [159:0]  output_choice
);

  logic          grant_clk;
  logic [1023:0] request_by_output;
  logic [31:0]   grant_valid_next;
  logic [159:0]  grant_input_next;
  logic [31:0]   grant_valid;
  logic [159:0]  grant_input;
  logic [1023:0] offer_by_input;

  // Gather the requests of open inputs to each output
  always_comb begin
    for (int o = 0; o < 32; o++) begin
      for (int i = 0; i < 32; i++) begin
        request_by_output[32*o + i] = nonempty_map[32*i + o] & input_open[i];
      end
    end
  end

  // Grant one requesting input per open output
  for (genvar o = 0; o < 32; o++) begin : g_grant
    logic request_any;

    round_robin_arbiter u_grant_arbiter (
      .request     (request_by_output[32*o +: 32]),
      .after_last  (grant_after[32*o +: 32]),
      .grant_valid (request_any),
      .grant_index (grant_input_next[5*o +: 5])
    );

    assign grant_valid_next[o] = active & output_open[o] & request_any;
  end

  // Hold the grants for the accept cycle
  clock_gate u_grant_gate (
    .clk       (clk),
    .enable    (grant_load),
    .scan_en   (scan_en),
    .gated_clk (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_valid <= grant_valid_next;
    grant_input <= grant_input_next;
  end

  // Route each grant to its input
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int o = 0; o < 32; o++) begin
        offer_by_input[32*i + o] = grant_valid[o] & (grant_input[5*o +: 5] == 5'(i));
      end
    end
  end

  // Accept one grant per input
  for (genvar i = 0; i < 32; i++) begin : g_accept
    round_robin_arbiter u_accept_arbiter (
      .request     (offer_by_input[32*i +: 32]),
      .after_last  (accept_after[32*i +: 32]),
      .grant_valid (input_accepted[i]),
      .grant_index (input_choice[5*i +: 5])
    );
  end

  // Mark the outputs whose grant was accepted
  always_comb begin
    output_accepted = '0;
    for (int i = 0; i < 32; i++) begin
      for (int o = 0; o < 32; o++) begin
        output_accepted[o] = output_accepted[o] | (input_accepted[i] & (input_choice[5*i +: 5] == 5'(o)));
      end
    end
  end

  assign output_choice = grant_input;

endmodule
