// VOQ counters

module voq_counters (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [28:1]   slot_live,
  input  logic [2:0]    slot_phase,
  input  logic [159:0]  port_dest,
  input  logic [31:0]   accept_valid,
  input  logic [159:0]  accept_dest,
  input  logic [159:0]  cand_port,
  input  logic [31:0]   gnt_valid,
  input  logic [159:0]  gnt_port,
  input  logic [31:0]   dec_nonzero,
  input  logic          readback_request,
  input  logic [4:0]    readback_input,
  input  logic [4:0]    readback_output,
  output logic          ready,
  output logic [639:0]  weight,
  output logic [639:0]  cand_count,
  output logic [1023:0] nonempty_map,
  output logic          readback_done,
  output logic [19:0]   readback_count,
  output logic          readback_parity_error,
  output logic          saturation,
  output logic          counter_parity_error
);

  localparam logic [45:0] EVEN_HALF = 46'h0000_001F_FFFF;
  localparam logic [45:0] ODD_HALF = 46'h03FF_FFE0_0000;

  logic        zeroing;
  logic [4:0]  zero_address;
  logic [6:3]  increment_stage;
  logic [30:29] decrement_stage;
  logic        port_busy;
  logic        readback_seen;
  logic        readback_pending;
  logic [4:0]  readback_input_held;
  logic [4:0]  readback_output_held;
  logic        readback_fire;
  logic        readback_data;
  logic        readback_check;
  logic [15:0] readback_macro;
  logic [15:0] parity_flag;
  logic [15:0] saturation_flag;
  logic [19:0] macro_count [16];
  logic [19:0] readback_count_next;
  logic [31:0] result_valid;
  logic [159:0] result_port;
  logic [31:0] result_nonzero;

  // Zero every word after reset
  // The write registers reset to a zeroing write of word 0, and the counter
  // moves them through words 1 to 31, so ready rises 32 cycles after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeroing <= 1'b1;
      zero_address <= 5'd1;
      ready <= 1'b0;
    end else begin
      if (zeroing) begin
        zero_address <= zero_address + 5'd1;
        zeroing <= zero_address != 5'd31;
      end
      ready <= ~zeroing;
    end
  end

  // Carry the increment and decrement tokens past an abandon
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_stage <= '0;
      decrement_stage <= '0;
    end else begin
      increment_stage <= {increment_stage[5:3], slot_live[2]};
      decrement_stage <= {decrement_stage[29], slot_live[28]};
    end
  end

  // Take a readback request on its rising edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_seen <= 1'b0;
      readback_pending <= 1'b0;
    end else begin
      readback_seen <= readback_request;
      if (readback_request & ~readback_seen) begin
        readback_pending <= 1'b1;
      end else if (readback_fire) begin
        readback_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_request & ~readback_seen) begin
      readback_input_held <= readback_input;
      readback_output_held <= readback_output;
    end
  end

  // Read for the ring in phase 3 when no slot read is due
  assign port_busy = slot_live[1] | slot_live[2] | slot_live[7] | slot_live[8] | slot_live[21] | slot_live[22];
  assign readback_fire = readback_pending & ready & (slot_phase == 3'd3) & ~port_busy;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      readback_macro[k] = readback_input_held[4:1] == 4'(k);
    end
  end

  // Serve each pair of inputs from its own macro
  for (genvar k = 0; k < 16; k++) begin : g_macro
    localparam int EVEN = 2*k;
    localparam int ODD = 2*k + 1;

    logic        read_enable;
    logic [4:0]  read_address;
    logic [45:0] read_data;
    logic [4:0]  read_address_held;
    logic        write_valid;
    logic        write_zero;
    logic        write_odd;
    logic [4:0]  write_address;
    logic [45:0] write_word;
    logic [45:0] write_data;
    logic [45:0] write_mask;
    logic        prior_valid;
    logic [4:0]  prior_address;
    logic [45:0] prior_data;
    logic [45:0] view;
    logic        increment_even;
    logic        increment_odd;
    logic        complete_even;
    logic        complete_odd;
    logic        decrement_even;
    logic        decrement_odd;
    logic        readback_here;
    logic        odd_half;
    logic        used;
    logic        decrementing;
    logic [20:0] half;
    logic [19:0] count;
    logic        count_full;
    logic [19:0] count_plus;
    logic [19:0] count_minus;
    logic [19:0] count_next;
    logic        write_next;
    logic [45:0] word_next;
    logic        even_weight_clk;
    logic        odd_weight_clk;
    logic        hold_clk;
    logic        cand_clk;
    logic        even_result_clk;
    logic        odd_result_clk;
    logic [19:0] complete_even_held;
    logic        parity_bad;
    logic        saturated;
    logic [19:0] even_weight;
    logic [19:0] odd_weight;
    logic [19:0] even_cand;
    logic [19:0] odd_cand;
    logic        even_result_valid;
    logic [4:0]  even_result_port;
    logic        even_result_nonzero;
    logic        odd_result_valid;
    logic [4:0]  odd_result_port;
    logic        odd_result_nonzero;

    // Choose this cycle's read
    assign read_enable = slot_live[1] | slot_live[2] | slot_live[7] | slot_live[8]
                       | (slot_live[21] & gnt_valid[EVEN]) | (slot_live[22] & gnt_valid[ODD])
                       | (readback_fire & readback_macro[k]);
    assign read_address = ({5{slot_live[1]}} & port_dest[5*EVEN +: 5])
                        | ({5{slot_live[2]}} & accept_dest[5*ODD +: 5])
                        | ({5{slot_live[7]}} & cand_port[5*EVEN +: 5])
                        | ({5{slot_live[8]}} & cand_port[5*ODD +: 5])
                        | ({5{slot_live[21] & gnt_valid[EVEN]}} & gnt_port[5*EVEN +: 5])
                        | ({5{slot_live[22] & gnt_valid[ODD]}} & gnt_port[5*ODD +: 5])
                        | ({5{readback_fire & readback_macro[k]}} & readback_output_held);

    always_ff @(posedge clk) begin
      read_address_held <= read_address;
    end

    counter_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    // Forward the two writes in flight
    // The newest write to the word wins. A write in the cycle of the read makes
    // the macro return X, and the older of the two registers replaces it.
    always_comb begin
      if (write_valid && write_address == read_address_held) begin
        view = write_data;
      end else if (prior_valid && prior_address == read_address_held) begin
        view = prior_data;
      end else begin
        view = read_data;
      end
    end

    // Name the read whose data is in this cycle
    assign increment_even = slot_live[2];
    assign increment_odd = increment_stage[3];
    assign complete_even = slot_live[8];
    assign complete_odd = slot_live[9];
    assign decrement_even = slot_live[22] & gnt_valid[EVEN];
    assign decrement_odd = slot_live[23] & gnt_valid[ODD];
    assign readback_here = readback_data & readback_macro[k];

    assign odd_half = increment_odd | complete_odd | decrement_odd | (readback_here & readback_input_held[0]);
    assign decrementing = decrement_even | decrement_odd;
    assign used = (increment_even & accept_valid[EVEN]) | (increment_odd & accept_valid[ODD])
                | complete_even | complete_odd | decrementing | readback_here;

    assign half = odd_half ? view[41:21] : view[20:0];
    assign count = half[19:0];
    assign macro_count[k] = count;

    // Add or take one
    assign {count_full, count_plus} = {1'b0, count} + 21'd1;
    assign count_minus = count - 20'd1;
    assign count_next = decrementing ? count_minus : (count_full ? count : count_plus);

    assign write_next = (increment_even & accept_valid[EVEN]) | (increment_odd & accept_valid[ODD]) | decrementing;
    assign word_next = odd_half ? {4'b0, 1'b0, count_next, view[20:0]} : {4'b0, view[41:21], 1'b0, count_next};

    // Register the write two cycles after its read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid <= 1'b1;
        write_zero <= 1'b1;
        write_odd <= 1'b0;
        write_address <= '0;
        write_word <= '0;
      end else if (zeroing) begin
        write_valid <= 1'b1;
        write_zero <= 1'b1;
        write_address <= zero_address;
        write_word <= '0;
      end else begin
        write_valid <= write_next;
        write_zero <= 1'b0;
        if (write_next) begin
          write_odd <= odd_half;
          write_address <= read_address_held;
          write_word <= word_next;
        end
      end
    end

    // Add the parity of the changed half on the way to the macro
    // Doing it here keeps the parity tree off the add path of the data cycle.
    always_comb begin
      write_data = write_word;
      if (write_zero | ~write_odd) begin
        write_data[20] = ^write_word[19:0];
      end
      if (write_zero | write_odd) begin
        write_data[41] = ^write_word[40:21];
      end
    end

    assign write_mask = write_zero ? '1 : (write_odd ? ODD_HALF : EVEN_HALF);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prior_valid <= 1'b0;
      end else begin
        prior_valid <= write_valid;
      end
    end

    always_ff @(posedge clk) begin
      prior_address <= write_address;
      prior_data <= write_data;
    end

    // Check parity and saturation of the reads in use
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parity_bad <= 1'b0;
        saturated <= 1'b0;
      end else begin
        parity_bad <= used & (^half);
        saturated <= count_full & ((increment_even & accept_valid[EVEN]) | (increment_odd & accept_valid[ODD]));
      end
    end

    assign parity_flag[k] = parity_bad;
    assign saturation_flag[k] = saturated;

    // Load the request weights
    clock_gate u_even_weight_gate (
      .clk       (clk),
      .enable    (increment_even),
      .scan_en   (scan_en),
      .gated_clk (even_weight_clk)
    );

    clock_gate u_odd_weight_gate (
      .clk       (clk),
      .enable    (increment_odd),
      .scan_en   (scan_en),
      .gated_clk (odd_weight_clk)
    );

    always_ff @(posedge even_weight_clk) begin
      even_weight <= count_full ? count : count_plus;
    end

    always_ff @(posedge odd_weight_clk) begin
      odd_weight <= count_full ? count : count_plus;
    end

    assign weight[20*EVEN +: 20] = even_weight;
    assign weight[20*ODD +: 20] = odd_weight;

    // Load the completion counts together at the end of c9
    clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (complete_even),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    clock_gate u_cand_gate (
      .clk       (clk),
      .enable    (complete_odd),
      .scan_en   (scan_en),
      .gated_clk (cand_clk)
    );

    always_ff @(posedge hold_clk) begin
      complete_even_held <= count;
    end

    always_ff @(posedge cand_clk) begin
      even_cand <= complete_even_held;
      odd_cand <= count;
    end

    assign cand_count[20*EVEN +: 20] = even_cand;
    assign cand_count[20*ODD +: 20] = odd_cand;

    // Keep each decrement's result for the map
    // A count of 1 before the decrement leaves the VOQ empty.
    clock_gate u_even_result_gate (
      .clk       (clk),
      .enable    (slot_live[22]),
      .scan_en   (scan_en),
      .gated_clk (even_result_clk)
    );

    clock_gate u_odd_result_gate (
      .clk       (clk),
      .enable    (slot_live[23]),
      .scan_en   (scan_en),
      .gated_clk (odd_result_clk)
    );

    always_ff @(posedge even_result_clk) begin
      even_result_valid <= gnt_valid[EVEN];
      even_result_port <= gnt_port[5*EVEN +: 5];
      even_result_nonzero <= count != 20'd1;
    end

    always_ff @(posedge odd_result_clk) begin
      odd_result_valid <= gnt_valid[ODD];
      odd_result_port <= gnt_port[5*ODD +: 5];
      odd_result_nonzero <= count != 20'd1;
    end

    assign result_valid[EVEN] = even_result_valid;
    assign result_port[5*EVEN +: 5] = even_result_port;
    assign result_nonzero[EVEN] = even_result_nonzero;
    assign result_valid[ODD] = odd_result_valid;
    assign result_port[5*ODD +: 5] = odd_result_port;
    assign result_nonzero[ODD] = odd_result_nonzero;

    // Check that a granted VOQ is never empty
    assert property (@(posedge clk) disable iff (!rst_n) decrementing |-> count != '0);
  end

  // Return the readback
  always_comb begin
    readback_count_next = '0;
    for (int k = 0; k < 16; k++) begin
      readback_count_next = readback_count_next | ({20{readback_macro[k]}} & macro_count[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (readback_data) begin
      readback_count <= readback_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_data <= 1'b0;
      readback_check <= 1'b0;
      readback_done <= 1'b0;
      readback_parity_error <= 1'b0;
    end else begin
      readback_data <= readback_fire;
      readback_check <= readback_data;
      readback_done <= readback_check;
      if (readback_check) begin
        readback_parity_error <= |(parity_flag & readback_macro);
      end
    end
  end

  // Collect the error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_parity_error <= 1'b0;
      saturation <= 1'b0;
    end else begin
      counter_parity_error <= |parity_flag;
      saturation <= |saturation_flag;
    end
  end

  // Update the non-empty map
  // Each rule follows its own slot: decrement results two slots on, the
  // partition's flags in c22 and the increments in c6, so that abandoned slots
  // keep every bundle. When they meet, the later rule wins.
  for (genvar i = 0; i < 32; i++) begin : g_map
    logic        row_update;
    logic        row_clk;
    logic [31:0] row;

    assign row_update = (decrement_stage[30] & result_valid[i])
                      | (slot_live[22] & gnt_valid[i])
                      | (increment_stage[6] & accept_valid[i]);

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_update | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        for (int o = 0; o < 32; o++) begin
          if (increment_stage[6] && accept_valid[i] && accept_dest[5*i +: 5] == 5'(o)) begin
            row[o] <= 1'b1;
          end else if (slot_live[22] && gnt_valid[i] && gnt_port[5*i +: 5] == 5'(o)) begin
            row[o] <= dec_nonzero[i];
          end else if (decrement_stage[30] && result_valid[i] && result_port[5*i +: 5] == 5'(o)) begin
            row[o] <= result_nonzero[i];
          end
        end
      end
    end

    assign nonempty_map[32*i +: 32] = row;
  end

endmodule
