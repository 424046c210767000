// Slot timer

module slot_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_start,
  input  logic        ready,
  output logic [28:1] slot_live,
  output logic        abandon,
  output logic [2:0]  slot_phase,
  output logic [4:0]  tie_pointer,
  output logic        strobe_error
);

  logic strobe_taken;
  logic aligned;
  logic slot_begins;
  logic out_of_phase;

  // Ignore the strobe until the counters are zeroed
  assign strobe_taken = slot_start & ready;

  // Start slot 0 at the first strobe, then one slot every 8 cycles
  assign slot_begins = aligned ? (slot_phase == 3'd0) : strobe_taken;
  assign out_of_phase = strobe_taken & aligned & (slot_phase != 3'd0);

  // Count the phase, restarting it at every strobe taken
  // The strobe port feeds this logic straight from the pin, so the phase, the
  // first token and the abandon flag are all registers in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 3'd0;
      aligned <= 1'b0;
    end else begin
      slot_phase <= strobe_taken ? 3'd1 : slot_phase + 3'd1;
      aligned <= aligned | strobe_taken;
    end
  end

  // Shift the slot tokens, clearing stages 1 to 20 at an abandon
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= '0;
      abandon <= 1'b0;
    end else begin
      slot_live[1] <= slot_begins;
      slot_live[21:2] <= slot_live[20:1] & ~{20{abandon}};
      slot_live[28:22] <= slot_live[27:21];
      abandon <= out_of_phase;
    end
  end

  // Number the started slots
  // The pointer resets to 31, so that slot 0 gets pointer 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tie_pointer <= '1;
    end else if (slot_begins) begin
      tie_pointer <= tie_pointer + 5'd1;
    end
  end

  assign strobe_error = abandon;

endmodule
