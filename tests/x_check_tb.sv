// Unknown control outputs after reset

`timescale 1ns/1ps

module x_check_tb;

  localparam real CORE_PERIOD_NS = 0.851;
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [5:0] NODE = 6'h15;

  // Outputs must be known from this many edges of their own clock after their reset's release
  localparam int SETTLE_EDGES = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [31:0] req_valid = '0;
  logic [159:0] req_dest = '0;
  logic [31:0] req_parity = '1;
  logic slot_start = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;

  wire [31:0] gnt_valid;
  wire [159:0] gnt_port;
  wire [31:0] gnt_parity;
  wire gnt_ready;
  wire [31:0] xbar_valid;
  wire [159:0] xbar_input;
  wire [31:0] xbar_parity;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [11:0] scan_out;

  // Test only: leave one input undriven from a given core cycle on, to show the check fails
  string floating = "";
  int float_from = 300;
  logic float_strobe = 1'b0;
  logic float_requests = 1'b0;
  logic float_ring = 1'b0;
  logic floated = 1'b0;
  longint core_cycle = 0;

  always #(CORE_PERIOD_NS / 2) clk = ~clk;

  // Start the ring clock at an unrelated phase
  initial begin
    #3.3;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  xbar_sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(floated && float_requests ? 32'bz : req_valid),
    .req_dest(req_dest),
    .req_parity(req_parity),
    .slot_start(floated && float_strobe ? 1'bz : slot_start),
    .gnt_valid(gnt_valid),
    .gnt_port(gnt_port),
    .gnt_parity(gnt_parity),
    .gnt_ready(gnt_ready),
    .xbar_valid(xbar_valid),
    .xbar_input(xbar_input),
    .xbar_parity(xbar_parity),
    .ring_in_valid(floated && float_ring ? 1'bz : ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Edges since each release; negative while the reset is asserted
  int core_edges = -1;
  int ring_edges = -1;
  longint ring_cycle = 0;

  int unknown = 0;
  longint core_checks = 0;
  longint ring_checks = 0;
  int grant_cycles = 0;
  int ready_cycles = 0;
  int ring_words_out = 0;

  // Report an unknown output, the first few in full
  task automatic report(string what, string value);
    unknown++;
    if (unknown <= 20) begin
      $display("x check: %0.1f ns core cycle %0d: %s is %s", $realtime, core_cycle, what, value);
    end
  endtask

  always @(posedge clk) begin
    core_cycle++;
    core_edges = rst_n ? core_edges + (core_edges >= 0) : -1;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edges = ring_rst_n ? ring_edges + (ring_edges >= 0) : -1;
  end

  // Check the core outputs mid-cycle
  always @(negedge clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      core_checks++;
      if ($isunknown(gnt_ready)) report("gnt_ready", $sformatf("%h", gnt_ready));
      if ($isunknown(gnt_valid)) report("gnt_valid", $sformatf("%h", gnt_valid));
      if ($isunknown(xbar_valid)) report("xbar_valid", $sformatf("%h", xbar_valid));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%h", scan_out));
      for (int port = 0; port < 32; port++) begin
        if (gnt_valid[port] === 1'b1 && $isunknown({gnt_port[5*port +: 5], gnt_parity[port]})) begin
          report($sformatf("grant %0d (gnt_port, gnt_parity)", port),
                 $sformatf("%b", {gnt_port[5*port +: 5], gnt_parity[port]}));
        end
        if (xbar_valid[port] === 1'b1 && $isunknown({xbar_input[5*port +: 5], xbar_parity[port]})) begin
          report($sformatf("crossbar %0d (xbar_input, xbar_parity)", port),
                 $sformatf("%b", {xbar_input[5*port +: 5], xbar_parity[port]}));
        end
      end
      grant_cycles += gnt_valid !== '0 && !$isunknown(gnt_valid);
      ready_cycles += gnt_ready === 1'b1;
    end
  end

  // Check the ring outputs mid-cycle
  always @(negedge ring_clk) begin
    if (ring_edges >= SETTLE_EDGES) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%h", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report("ring_out_data", $sformatf("%h", ring_out_data));
      ring_words_out += ring_out_valid === 1'b1;
    end
  end

  // Run the strobe on every eighth core cycle and offer random requests with good parity
  always @(negedge clk) begin
    floated <= floating != "" && core_cycle >= float_from;
    slot_start <= core_cycle % 8 == 3;
    for (int port = 0; port < 32; port++) begin
      logic valid;
      logic [4:0] dest;
      valid = $urandom_range(99) < 40;
      dest = 5'($urandom);
      req_valid[port] <= valid;
      req_dest[5*port +: 5] <= dest;
      req_parity[port] <= ~^{valid, dest};
    end
  end

  // Send one ring frame on consecutive ring cycles
  task automatic send_frame(logic [1:0] op, logic [5:0] node, logic [15:0] address, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {op, node, 4'd0, 4'd0, address};
    @(negedge ring_clk);
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
  endtask

  // Read ID until answered, write CONTROL, and pass a frame for another node
  task automatic ring_traffic();
    repeat (3) begin
      send_frame(2'd2, NODE, 16'h0000, 32'd0);
      repeat (4) @(negedge ring_clk);
    end
    send_frame(2'd1, NODE, 16'h0001, 32'd3);
    send_frame(2'd2, 6'h02, 16'h0004, 32'd0);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("float=%s", floating));
    void'($value$plusargs("float_from=%d", float_from));
    float_strobe = floating == "slot_start";
    float_requests = floating == "req_valid";
    float_ring = floating == "ring_in_valid";
    if (floating != "" && !(float_strobe || float_requests || float_ring)) $fatal(1, "x check: no input %s to float", floating);
    if (floating != "") $display("x check: %s left undriven from core cycle %0d", floating, float_from);

    // Assert both resets before the first clock edge, hold them over 20 ring edges with the ring
    // idle, which the ring node needs at power-up, then release the core first
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("x check: both resets asserted");
    repeat (20) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_edges = 0;
    $display("x check: core reset released at %0.1f ns", $realtime);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_edges = 0;
    $display("x check: ring reset released at %0.1f ns", $realtime);

    // Traffic on both sides
    fork
      core_cycles(400);
      ring_traffic();
    join

    // Core reset alone in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    $display("x check: core reset alone at %0.1f ns", $realtime);
    core_cycles(12);
    rst_n = 1'b1;
    core_edges = 0;
    core_cycles(300);

    // Ring reset alone, then ring traffic again
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    $display("x check: ring reset alone at %0.1f ns", $realtime);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_edges = 0;
    fork
      core_cycles(200);
      ring_traffic();
    join

    $display("x check: %0d core and %0d ring cycles checked from %0d edges after each release on, %0d unknown",
             core_checks, ring_checks, SETTLE_EDGES, unknown);
    $display("x check: gnt_ready high %0d cycles, grants in %0d cycles, %0d ring words out",
             ready_cycles, grant_cycles, ring_words_out);
    if (unknown != 0) begin
      $display("x check: FAIL, %0d unknown control or qualified data values", unknown);
      $fatal(1, "x check failed");
    end
    if (ready_cycles == 0 || grant_cycles == 0 || ring_words_out == 0) begin
      $display("x check: FAIL, the run never reached grants or ring answers");
      $fatal(1, "x check failed");
    end
    $display("x check: PASS");
    $finish;
  end

endmodule
