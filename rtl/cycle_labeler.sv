// Cycle labels by pointer jumping

module cycle_labeler (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [4:0]   stage_load,
  input  logic [159:0] successor,
  output logic [1023:0] led_by
);

  logic [4:0] stage_clk;

  logic [4:0] hop1 [32];
  logic [4:0] hop2 [32];
  logic [4:0] hop4 [32];
  logic [4:0] hop8 [32];
  logic [4:0] hop16 [32];
  logic [4:0] lowest2 [32];
  logic [4:0] lowest2_q [32];
  logic [4:0] lowest4 [32];
  logic [4:0] beyond4 [32];
  logic [4:0] lowest8 [32];
  logic [4:0] lowest16 [32];

  logic [4:0] hop4_next [32];
  logic [4:0] hop8_next [32];
  logic [4:0] hop16_next [32];
  logic [4:0] beyond4_next [32];
  logic [4:0] lowest8_next [32];
  logic [4:0] lowest16_next [32];
  logic [4:0] lowest32_next [32];

  function automatic logic [4:0] lower(input logic [4:0] first, input logic [4:0] second);
    return (second < first) ? second : first;
  endfunction

  // Gate each stage to its one cycle of the slot
  for (genvar s = 0; s < 5; s++) begin : g_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[s]),
      .scan_en(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  for (genvar i = 0; i < 32; i++) begin : g_input
    // Take p in c7
    always_ff @(posedge stage_clk[0]) begin
      hop1[i] <= successor[5*i +: 5];
    end

    // Square p twice in c8, the first round needing no label lookup
    // The minimum of the second round waits for c9, because c8 holds two lookups in a row.
    assign hop2[i] = hop1[hop1[i]];
    assign lowest2[i] = lower(5'(i), hop1[i]);
    assign hop4_next[i] = hop2[hop2[i]];
    assign beyond4_next[i] = lowest2[hop2[i]];

    always_ff @(posedge stage_clk[1]) begin
      hop4[i] <= hop4_next[i];
      lowest2_q[i] <= lowest2[i];
      beyond4[i] <= beyond4_next[i];
    end

    // Double the window in c9
    assign lowest4[i] = lower(lowest2_q[i], beyond4[i]);
    assign hop8_next[i] = hop4[hop4[i]];
    assign lowest8_next[i] = lower(lowest4[i], lowest4[hop4[i]]);

    always_ff @(posedge stage_clk[2]) begin
      hop8[i] <= hop8_next[i];
      lowest8[i] <= lowest8_next[i];
    end

    // Double the window in c10
    assign hop16_next[i] = hop8[hop8[i]];
    assign lowest16_next[i] = lower(lowest8[i], lowest8[hop8[i]]);

    always_ff @(posedge stage_clk[3]) begin
      hop16[i] <= hop16_next[i];
      lowest16[i] <= lowest16_next[i];
    end

    // Cover all 32 inputs in c11 and mark the leader, which is never above the input
    assign lowest32_next[i] = lower(lowest16[i], lowest16[hop16[i]]);

    for (genvar l = 0; l < 32; l++) begin : g_leader
      if (l <= i) begin : g_possible
        logic leader;
        always_ff @(posedge stage_clk[4]) begin
          leader <= lowest32_next[i] == 5'(l);
        end
        assign led_by[32*i+l] = leader;
      end else begin : g_impossible
        assign led_by[32*i+l] = 1'b0;
      end
    end
  end

endmodule
