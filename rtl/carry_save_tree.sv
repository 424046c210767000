// Carry-save row reduction

module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 26,
  parameter int LIMIT = 2
) (
  input  logic [ROWS*WIDTH-1:0]  rows_in,
  output logic [LIMIT*WIDTH-1:0] rows_out
);

  localparam int LEVELS = 10;

  // Count the rows left after some levels of 3:2 adders
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int k = 0; k < levels; k++) begin
      if (count > LIMIT) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  wire [ROWS*WIDTH-1:0] level [LEVELS+1];

  assign level[0] = rows_in;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int COUNT = rows_after(k);
    localparam int GROUPS = (COUNT > LIMIT) ? COUNT / 3 : 0;
    localparam int PASSED = COUNT - 3 * GROUPS;
    localparam int FILLED = 2 * GROUPS + PASSED;

    // Reduce each group of three rows to a sum row and a carry row
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      wire [WIDTH-1:0] first;
      wire [WIDTH-1:0] second;
      wire [WIDTH-1:0] third;
      wire [WIDTH-1:0] carry;
      assign first = level[k][3*g*WIDTH +: WIDTH];
      assign second = level[k][(3*g+1)*WIDTH +: WIDTH];
      assign third = level[k][(3*g+2)*WIDTH +: WIDTH];
      assign carry = (first & second) | (first & third) | (second & third);
      assign level[k+1][2*g*WIDTH +: WIDTH] = first ^ second ^ third;
      assign level[k+1][(2*g+1)*WIDTH +: WIDTH] = {carry[WIDTH-2:0], 1'b0};
    end

    // Pass the rows left over
    for (genvar r = 0; r < PASSED; r++) begin : g_pass
      assign level[k+1][(FILLED-PASSED+r)*WIDTH +: WIDTH] = level[k][(3*GROUPS+r)*WIDTH +: WIDTH];
    end

    // Clear the rows no longer used
    if (FILLED < ROWS) begin : g_clear
      assign level[k+1][ROWS*WIDTH-1:FILLED*WIDTH] = '0;
    end
  end

  if (ROWS >= LIMIT) begin : g_take
    assign rows_out = level[LEVELS][LIMIT*WIDTH-1:0];
  end else begin : g_widen
    assign rows_out = {{((LIMIT-ROWS)*WIDTH){1'b0}}, level[LEVELS]};
  end

endmodule
