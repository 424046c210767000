// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] release_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Take the port reset in scan test
  assign rst_n_sync = test_mode ? rst_n_async : release_stage[1];

endmodule
