// Scheduler testbench package

package sched_tb_pkg;

  import sched_model_pkg::sched_model;

  localparam int PORTS = 32;
  localparam int SLOT_CYCLES = 8;
  localparam int GRANT_CYCLE = 21;
  localparam int LATENCY_LIMIT = 22;

  // Must equal the design's default FALLBACK_ITERATIONS; any other value
  // shows as a trace mismatch against the model.
  localparam int FALLBACK_ITERATIONS = 1;

  // Ring frame fields
  localparam logic [5:0] NODE_ADDRESS = 6'h15;
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_RESPONSE = 2'd3;
  localparam logic [3:0] STATUS_NONE = 4'd0;
  localparam logic [3:0] STATUS_DONE = 4'd1;
  localparam logic [3:0] STATUS_BUSY = 4'd2;
  localparam logic [3:0] STATUS_PENDING = 4'd3;
  localparam logic [3:0] STATUS_ERROR = 4'd4;

  // Status codes of the driver itself, outside the node's 4-bit range
  localparam int RING_LOST = 16;
  localparam int RING_GIVEN_UP = 17;

  // Registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_INPUT_ENABLE = 16'h0002;
  localparam logic [15:0] REG_OUTPUT_ENABLE = 16'h0003;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_DROP_COUNT = 16'h0005;
  localparam logic [15:0] REG_COUNTER = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h5C4D0001;

  localparam int STATUS_STROBE_ERROR = 0;
  localparam int STATUS_SATURATION = 1;
  localparam int STATUS_COUNTER_PARITY = 2;
  localparam int STATUS_REQUEST_PARITY = 3;
  localparam int STATUS_READY = 8;

  typedef struct packed {
    logic [2:0] control;
    logic [31:0] input_enable;
    logic [31:0] output_enable;
  } slot_config;

  localparam slot_config RESET_CONFIG = '{control: 3'd3, input_enable: '1, output_enable: '1};

  typedef struct packed {
    logic [31:0] valid;
    logic [159:0] port;
  } grant_set;

  typedef struct packed {
    logic [31:0] valid;
    logic [159:0] dest;
    logic [31:0] parity_ok;
  } request_set;

  function automatic logic [31:0] frame_header(logic [1:0] op, logic [15:0] address);
    return {op, NODE_ADDRESS, 4'd0, 4'd0, address};
  endfunction

  function automatic logic [15:0] counter_address(int input_port, int output_port);
    return REG_COUNTER + 16'(32 * input_port + output_port);
  endfunction

  // A count of 0 runs one iteration, as 1 does
  function automatic int iterations_run(slot_config cfg);
    if (cfg.control == 3'd0) begin
      return 1;
    end
    return (int'(cfg.control) < FALLBACK_ITERATIONS) ? int'(cfg.control) : FALLBACK_ITERATIONS;
  endfunction

  function automatic logic request_accepted(request_set requests, slot_config cfg, int i);
    logic [4:0] dest;
    dest = requests.dest[5*i +: 5];
    return requests.valid[i] && requests.parity_ok[i] && cfg.input_enable[i] && cfg.output_enable[dest];
  endfunction

  function automatic string grant_text(grant_set grants);
    string text;
    text = "";
    for (int i = 0; i < PORTS; i++) begin
      if (grants.valid[i]) begin
        text = {text, $sformatf(" %0d>%0d", i, grants.port[5*i +: 5])};
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  // Seeded generator, so a run repeats from its +seed alone
  class bench_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function logic [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function logic chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  // One reading of the slot history: a model stepped under one assumption
  // about when a configuration write took effect
  class model_branch;
    sched_model model;
    int switch_slot;
    logic switched;
    int switch_at [int];
    grant_set expected[$];
    int first_expected;

    function new(sched_model source);
      model = source;
      switch_slot = -1;
      switched = 0;
      first_expected = 0;
    endfunction

    function model_branch copy();
      model_branch other;
      other = new(model.clone());
      other.switch_slot = switch_slot;
      other.switched = switched;
      other.switch_at = switch_at;
      other.expected = expected;
      other.first_expected = first_expected;
      return other;
    endfunction

    function void step(request_set requests, slot_config cfg);
      bit [4:0] req_dest [32];
      bit [31:0] gnt_valid;
      bit [4:0] gnt_port [32];
      grant_set grants;
      for (int i = 0; i < PORTS; i++) begin
        req_dest[i] = requests.dest[5*i +: 5];
      end
      model.start_slot(requests.valid, req_dest, requests.parity_ok, cfg.input_enable, cfg.output_enable,
                       iterations_run(cfg));

      // Slot t-1 is issued by the call for slot t
      if (model.issued_ready()) begin
        model.get_issued(gnt_valid, gnt_port);
        for (int i = 0; i < PORTS; i++) begin
          grants.valid[i] = gnt_valid[i];
          grants.port[5*i +: 5] = gnt_valid[i] ? gnt_port[i] : 5'd0;
        end
        expected.push_back(grants);
      end else if (model.started() > 1) begin
        expected.push_back('0);
      end
    endfunction

    // Step a slot that a strobe in its c1 abandons; the slot before it presents no grants
    function void step_abandoned(request_set requests, slot_config cfg);
      bit [4:0] req_dest [32];
      for (int i = 0; i < PORTS; i++) begin
        req_dest[i] = requests.dest[5*i +: 5];
      end
      model.start_abandoned_slot(requests.valid, req_dest, requests.parity_ok, cfg.input_enable,
                                 cfg.output_enable);
      if (model.started() > 1) begin
        expected.push_back('0);
      end
    endfunction

    // Two readings whose models hold the same state behave alike from here on
    function logic same_state(model_branch other);
      sched_model a;
      sched_model b;
      a = model;
      b = other.model;
      if (expected.size() != other.expected.size() || first_expected != other.first_expected) begin
        return 1'b0;
      end
      foreach (expected[k]) begin
        if (expected[k] != other.expected[k]) begin
          return 1'b0;
        end
      end
      // Compare the counts a row at a time
      // One comparison of the whole array compiles to a single function of thousands of lines,
      // which took the bench's build over 18 minutes.
      foreach (a.counts[row]) begin
        if (a.counts[row] != b.counts[row]) begin
          return 1'b0;
        end
      end
      return a.map_rows == b.map_rows && a.permutation == b.permutation &&
             a.permutation_before == b.permutation_before &&
             a.grant_pointer == b.grant_pointer && a.accept_pointer == b.accept_pointer &&
             a.slots_started == b.slots_started && a.decided_valid == b.decided_valid &&
             a.decided_permutation == b.decided_permutation && a.decided_enable_in == b.decided_enable_in &&
             a.decided_enable_out == b.decided_enable_out && a.decided_iterations == b.decided_iterations &&
             a.issued_valid == b.issued_valid && a.issued_grant == b.issued_grant &&
             a.issued_port == b.issued_port && a.issued_permutation == b.issued_permutation &&
             a.landed_grant == b.landed_grant && a.landed_port == b.landed_port &&
             a.landed_nonzero == b.landed_nonzero && a.decrement_grant == b.decrement_grant &&
             a.decrement_port == b.decrement_port && a.decrement_nonzero == b.decrement_nonzero &&
             a.dec_nonzero == b.dec_nonzero;
    endfunction

    function logic has_expected(int slot);
      return slot >= first_expected && slot < first_expected + expected.size();
    endfunction

    function grant_set expected_for(int slot);
      return expected[slot - first_expected];
    endfunction

    // Keep a short tail for the latency search
    function void retire_before(int slot);
      while (expected.size() > 0 && first_expected < slot) begin
        expected.delete(0);
        first_expected++;
      end
    endfunction
  endclass

endpackage
