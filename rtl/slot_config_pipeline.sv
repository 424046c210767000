// Slot configuration pipeline

module slot_config_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [28:1] slot_live,
  input  logic [31:0] slot_en_in,
  input  logic [31:0] slot_en_out,
  input  logic [2:0]  slot_iterations,
  output logic        inc_apply,
  output logic [31:0] merge_en_in,
  output logic [31:0] merge_en_out,
  output logic [31:0] fallback_en_in,
  output logic [31:0] fallback_en_out,
  output logic [2:0]  fallback_iterations
);

  logic       merge_clk;
  logic       fallback_clk;
  logic [2:0] merge_iterations;

  // Mark the increment bundle in c3
  // The token is taken from c2 so that an abandon in c2 does not drop the
  // bundle, whose counts are kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_apply <= 1'b0;
    end else begin
      inc_apply <= slot_live[2];
    end
  end

  // Copy the configuration for the partition at the end of c6
  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (slot_live[6] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    if (!rst_n) begin
      merge_en_in <= '0;
      merge_en_out <= '0;
      merge_iterations <= '0;
    end else begin
      merge_en_in <= slot_en_in;
      merge_en_out <= slot_en_out;
      merge_iterations <= slot_iterations;
    end
  end

  // Copy it again for the fallback and grants at the end of c14
  clock_gate u_fallback_gate (
    .clk       (clk),
    .enable    (slot_live[14] | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (fallback_clk)
  );

  always_ff @(posedge fallback_clk) begin
    if (!rst_n) begin
      fallback_en_in <= '0;
      fallback_en_out <= '0;
      fallback_iterations <= '0;
    end else begin
      fallback_en_in <= merge_en_in;
      fallback_en_out <= merge_en_out;
      fallback_iterations <= merge_iterations;
    end
  end

endmodule
