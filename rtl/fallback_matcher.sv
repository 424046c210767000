// Fallback matcher

module fallback_matcher #(
  parameter int ITERATIONS = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [28:1]   slot_live,
  input  logic          abandon,
  input  logic [31:0]   perm_issued,
  input  logic [31:0]   perm_out_issued,
  input  logic [1023:0] nonempty_map,
  input  logic [31:0]   slot_en_in,
  input  logic [31:0]   slot_en_out,
  input  logic [2:0]    slot_iterations,
  output logic [31:0]   fallback_valid,
  output logic [159:0]  fallback_port,
  output logic [31:0]   fallback_out_valid,
  output logic [159:0]  fallback_input
);

  logic [31:0]   free_input;
  logic [31:0]   free_output;
  logic [31:0]   first_input_accepted;
  logic [159:0]  first_input_choice;
  logic [31:0]   first_output_accepted;
  logic [159:0]  first_output_choice;
  logic          pointer_clk;
  logic          pointer_update;
  logic [159:0]  grant_last;
  logic [159:0]  accept_last;
  logic [1023:0] grant_after;
  logic [1023:0] accept_after;

  // Free the ports without an issued S edge
  assign free_input = ~perm_issued & slot_en_in;
  assign free_output = ~perm_out_issued & slot_en_out;

  // Mask the ports after each pointer once for all iterations
  always_comb begin
    for (int port = 0; port < 32; port++) begin
      for (int j = 0; j < 32; j++) begin
        grant_after[32*port + j] = 5'(j) > grant_last[5*port +: 5];
        accept_after[32*port + j] = 5'(j) > accept_last[5*port +: 5];
      end
    end
  end

  // Unroll the iterations, k in c(13+2k) and c(14+2k)
  // Each iteration hands on the ports still open and the matches so far.
  for (genvar k = 1; k <= ITERATIONS; k++) begin : g_iteration
    logic [31:0]  input_open;
    logic [31:0]  output_open;
    logic [159:0] input_port_before;
    logic [159:0] output_input_before;
    logic [31:0]  input_accepted;
    logic [159:0] input_choice;
    logic [31:0]  output_accepted;
    logic [159:0] output_choice;
    logic [31:0]  input_open_next;
    logic [31:0]  output_open_next;
    logic [159:0] input_port_next;
    logic [159:0] output_input_next;
    logic [31:0]  input_open_after;
    logic [31:0]  output_open_after;
    logic [159:0] input_port_after;
    logic [159:0] output_input_after;

    // Start from the free ports or from the previous iteration
    if (k == 1) begin : g_start
      assign input_open = free_input;
      assign output_open = free_output;
      assign input_port_before = '0;
      assign output_input_before = '0;
    end else begin : g_follow
      assign input_open = g_iteration[k - 1].input_open_after;
      assign output_open = g_iteration[k - 1].output_open_after;
      assign input_port_before = g_iteration[k - 1].input_port_after;
      assign output_input_before = g_iteration[k - 1].output_input_after;
    end

    // Run the first iteration whatever the count
    // A count of 0 would leave a cell that is no arrival, completion or S edge ungranted for good.
    rga_iteration u_iteration (
      .clk             (clk),
      .scan_en         (scan_en),
      .grant_load      (slot_live[13 + 2*k]),
      .active          ((k == 1) || (slot_iterations >= 3'(k))),
      .nonempty_map    (nonempty_map),
      .input_open      (input_open),
      .output_open     (output_open),
      .grant_after     (grant_after),
      .accept_after    (accept_after),
      .input_accepted  (input_accepted),
      .input_choice    (input_choice),
      .output_accepted (output_accepted),
      .output_choice   (output_choice)
    );

    // Add this iteration's accepts to the matching
    // A port that was open takes this iteration's choice whether or not it was
    // accepted. Its field is then read only with its valid bit, and the late
    // accept decides the valid bit alone, which keeps it off the field bits.
    assign input_open_next = input_open & ~input_accepted;
    assign output_open_next = output_open & ~output_accepted;
    always_comb begin
      for (int j = 0; j < 32; j++) begin
        input_port_next[5*j +: 5] = input_open[j] ? input_choice[5*j +: 5] : input_port_before[5*j +: 5];
        output_input_next[5*j +: 5] = output_open[j] ? output_choice[5*j +: 5] : output_input_before[5*j +: 5];
      end
    end

    // Register the matching after each accept before c20
    // The open masks are held rather than the matched ones, so that the next
    // grant cycle starts from a register and not from the late S-edge flags.
    if (k < 3) begin : g_hold
      logic match_clk;

      clock_gate u_match_gate (
        .clk       (clk),
        .enable    (slot_live[14 + 2*k]),
        .scan_en   (scan_en),
        .gated_clk (match_clk)
      );

      always_ff @(posedge match_clk) begin
        input_open_after <= input_open_next;
        output_open_after <= output_open_next;
        input_port_after <= input_port_next;
        output_input_after <= output_input_next;
      end
    end else begin : g_last
      assign input_open_after = input_open_next;
      assign output_open_after = output_open_next;
      assign input_port_after = input_port_next;
      assign output_input_after = output_input_next;
    end
  end

  // Read the matched ports as free ports that are no longer open
  assign fallback_valid = free_input & ~g_iteration[ITERATIONS].input_open_after;
  assign fallback_port = g_iteration[ITERATIONS].input_port_after;
  assign fallback_out_valid = free_output & ~g_iteration[ITERATIONS].output_open_after;
  assign fallback_input = g_iteration[ITERATIONS].output_input_after;

  assign first_input_accepted = g_iteration[1].input_accepted;
  assign first_input_choice = g_iteration[1].input_choice;
  assign first_output_accepted = g_iteration[1].output_accepted;
  assign first_output_choice = g_iteration[1].output_choice;

  // Move the pointers on first-iteration accepts at the end of c16
  // Each pointer register holds g(o) - 1 or a(i) - 1, so that the increment stays
  // off the accept path. The reset value 31 stands for a pointer of 0.
  assign pointer_update = slot_live[16] & ~abandon;

  clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (pointer_update | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      grant_last <= '1;
      accept_last <= '1;
    end else begin
      for (int j = 0; j < 32; j++) begin
        if (first_output_accepted[j]) begin
          grant_last[5*j +: 5] <= first_output_choice[5*j +: 5];
        end
        if (first_input_accepted[j]) begin
          accept_last[5*j +: 5] <= first_input_choice[5*j +: 5];
        end
      end
    end
  end

  // Arm the checks at the first reset
  // The reset input is a register copy that powers up at any value, so the checks wait until a
  // reset has been seen. Only the checks read this flag, and synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that the fallback matching is consistent and legal in c20
  for (genvar j = 0; j < 32; j++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                     slot_live[20] && fallback_valid[j]
                     |-> free_input[j]
                      && fallback_out_valid[fallback_port[5*j +: 5]]
                      && fallback_input[5*fallback_port[5*j +: 5] +: 5] == 5'(j)
                      && nonempty_map[32*j + fallback_port[5*j +: 5]]);
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                     slot_live[20] && fallback_out_valid[j]
                     |-> free_output[j]
                      && fallback_valid[fallback_input[5*j +: 5]]
                      && fallback_port[5*fallback_input[5*j +: 5] +: 5] == 5'(j));
  end

endmodule
