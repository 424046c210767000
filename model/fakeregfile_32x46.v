// Counter macro model

module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output [45:0] rdata_out;
  input  [4:0]  raddr_in;
  input         ren_in;
  input  [45:0] wdata_in;
  input  [4:0]  waddr_in;
  input         wen_in;
  input  [45:0] wmask_in;
  input         rclk;
  input         wclk;

  reg [45:0] memory [0:31];
  reg [45:0] rdata_out;
  integer    word;

  // Write the masked bits
  // An unknown enable or address may have written any word, so every word is lost.
  always @(posedge wclk) begin
    if ((wen_in !== 1'b0) && ((wen_in !== 1'b1) || (^waddr_in === 1'bx))) begin
      for (word = 0; word < 32; word = word + 1) begin
        memory[word] <= {46{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Register the read word
  // A read of the word being written in the same cycle returns X, like a read
  // with the enable low.
  always @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= {46{1'bx}};
    end else if ((wen_in !== 1'b0) && (waddr_in === raddr_in || ^waddr_in === 1'bx || wen_in !== 1'b1)) begin
      rdata_out <= {46{1'bx}};
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
