// Request receivers

module req_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  req_valid,
  input  logic [159:0] req_dest,
  input  logic [31:0]  req_parity,
  input  logic [31:0]  input_enable,
  input  logic [31:0]  output_enable,
  input  logic [2:0]   control_iterations,
  input  logic [28:1]  slot_live,
  output logic [31:0]  accept_valid,
  output logic [159:0] accept_dest,
  output logic [159:0] port_dest,
  output logic [31:0]  slot_en_in,
  output logic [31:0]  slot_en_out,
  output logic [2:0]   slot_iterations,
  output logic [5:0]   drop_increment,
  output logic         request_parity_error
);

  logic [31:0] port_valid;
  logic [31:0] port_parity;
  logic        config_clk;
  logic        accept_clk;
  logic [31:0] offered;
  logic [31:0] parity_good;
  logic [31:0] output_on;
  logic [31:0] accept_next;
  logic [31:0] drop_next;
  logic [31:0] dropped;
  logic [3:0]  group_next [4];
  logic [3:0]  group_dropped [4];

  // Sample the request ports every cycle
  always_ff @(posedge clk) begin
    port_valid <= req_valid;
    port_dest <= req_dest;
    port_parity <= req_parity;
  end

  // Capture the configuration in c0
  // The copy follows the live registers until a slot has started and holds
  // from c1 to c8, so the next slot's c0 reloads it.
  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (~|slot_live[7:1]),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    slot_en_in <= input_enable;
    slot_en_out <= output_enable;
    slot_iterations <= control_iterations;
  end

  // Check parity and enables in c1
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      offered[i] = slot_live[1] & port_valid[i];
      parity_good[i] = ^{port_valid[i], port_dest[5*i +: 5], port_parity[i]};
      output_on[i] = slot_en_out[port_dest[5*i +: 5]];
    end
  end

  assign accept_next = offered & parity_good & slot_en_in & output_on;
  assign drop_next = offered & ~(parity_good & slot_en_in & output_on);

  // Register the accepted requests at the end of c1
  clock_gate u_accept_gate (
    .clk       (clk),
    .enable    (slot_live[1] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (!rst_n) begin
      accept_valid <= '0;
    end else begin
      accept_valid <= accept_next;
    end
  end

  always_ff @(posedge accept_clk) begin
    accept_dest <= port_dest;
  end

  // Register the dropped requests at the end of c1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
      request_parity_error <= 1'b0;
    end else begin
      dropped <= drop_next;
      request_parity_error <= |(offered & ~parity_good);
    end
  end

  // Count them by groups of eight ports in c2, then in all in c3
  // The count reaches DROP_COUNT two cycles after the checks. Each group adds
  // only its own stretch of the west edge, so no cycle holds both the adder
  // tree and the wire along the edge.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_next[g] = '0;
      for (int b = 0; b < 8; b++) begin
        group_next[g] = group_next[g] + 4'(dropped[8*g + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        group_dropped[g] <= '0;
      end
      drop_increment <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        group_dropped[g] <= group_next[g];
      end
      drop_increment <= 6'(group_dropped[0]) + 6'(group_dropped[1]) + 6'(group_dropped[2]) + 6'(group_dropped[3]);
    end
  end

endmodule
