// Masked cycle sum for one leader

module masked_sum #(
  parameter int LEADER = 0,
  parameter int CUT_ROWS = 4
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         cut_load,
  input  logic [671:0] difference,
  input  logic [1023:0] led_by,
  input  logic [2:0]   threshold,
  output logic         negative
);

  localparam int TERMS = 32 - LEADER;
  localparam int ROWS = TERMS + 2;
  localparam int WIDTH = 26;

  logic [ROWS*WIDTH-1:0]     rows;
  logic [CUT_ROWS*WIDTH-1:0] reduced;
  logic [CUT_ROWS*WIDTH-1:0] reduced_q;
  logic                      cut_clk;
  logic [WIDTH-1:0]          total;

  // Put the threshold positions and the constant -1 into the first adders
  assign rows[0 +: WIDTH] = {{(WIDTH-3){1'b0}}, threshold};
  assign rows[WIDTH +: WIDTH] = {WIDTH{1'b1}};

  // Mask each difference by its cycle's leader
  for (genvar k = 0; k < TERMS; k++) begin : g_term
    localparam int INPUT = LEADER + k;
    logic        member;
    logic [20:0] value;
    assign value = difference[21*INPUT +: 21];
    if (k == 0) begin : g_leader
      // The leader's own term needs no mask, because the sum of an input
      // that leads no cycle is never read.
      assign member = 1'b1;
    end else begin : g_other
      assign member = led_by[32*INPUT+LEADER];
    end
    assign rows[(k+2)*WIDTH +: WIDTH] = {{(WIDTH-21){value[20]}}, value} & {WIDTH{member}};
  end

  // Reduce in the first sum cycle
  carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH),
    .LIMIT(CUT_ROWS)
  ) u_tree (
    .rows_in(rows),
    .rows_out(reduced)
  );

  clock_gate u_cut_gate (
    .clk(clk),
    .enable(cut_load),
    .scan_en(scan_en),
    .gated_clk(cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    reduced_q <= reduced;
  end

  // Add the remaining rows in the second sum cycle
  always_comb begin
    total = '0;
    for (int r = 0; r < CUT_ROWS; r++) begin
      total = total + reduced_q[r*WIDTH +: WIDTH];
    end
  end

  assign negative = total[WIDTH-1];

endmodule
