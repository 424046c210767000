// Scheduler top-level testbench

module xbar_sched_tb;

  import sched_tb_pkg::*;
  import sched_model_pkg::sched_model;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_UNIFORM = 1;
  localparam int TRAFFIC_HOTSPOT = 2;
  localparam int TRAFFIC_PERMUTATION = 3;

  typedef struct {
    longint c0;
    int index;
    logic abandoned;
    logic planned_abandon;
    request_set requests;
    slot_config cfg_old;
    slot_config cfg_new;
    logic ambiguous;
    int window;
  } slot_record;

  typedef struct {
    longint c0;
    int index;
    grant_set grants;
  } latency_watch;

  // Clocks, resets and ports
  real period_ns = 0.851;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic [31:0] req_valid = '0;
  logic [159:0] req_dest = '0;
  logic [31:0] req_parity = '1;
  logic slot_start = 1'b0;
  logic [31:0] gnt_valid;
  logic [159:0] gnt_port;
  logic [31:0] gnt_parity;
  logic gnt_ready;
  logic [31:0] xbar_valid;
  logic [159:0] xbar_input;
  logic [31:0] xbar_parity;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  ring_driver ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data)
  );

  xbar_sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_dest(req_dest),
    .req_parity(req_parity),
    .slot_start(slot_start),
    .gnt_valid(gnt_valid),
    .gnt_port(gnt_port),
    .gnt_parity(gnt_parity),
    .gnt_ready(gnt_ready),
    .xbar_valid(xbar_valid),
    .xbar_input(xbar_input),
    .xbar_parity(xbar_parity),
    .ring_in_valid(ring.in_valid),
    .ring_in_data(ring.in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection
  string test_name = "workload";
  int seed = 1;
  bench_random random = null;
  int errors = 0;
  int checks = 0;
  logic finished = 1'b0;

  // Core-side state, kept by the negative-edge process
  longint cycle = 0;
  logic in_reset = 1'b1;
  longint reset_cycle = 0;
  longint release_cycle = 0;
  logic waiting_ready = 1'b0;

  // Bench slot timer
  logic aligned = 1'b0;
  longint next_c0 = 0;
  int slot_index = 0;
  int slots_started = 0;
  slot_record slots [$];

  // Strobe driver
  logic strobe_enabled = 1'b1;
  longint strobe_next = 5;
  longint extra_strobes [$];
  int skip_strobe_permille = 0;
  logic strobe_on_ready = 1'b0;
  int out_of_phase_strobes = 0;
  int missing_strobes = 0;
  longint last_strobe_error_cycle = -1;

  // Traffic
  int traffic = TRAFFIC_IDLE;
  int load_permille = 0;
  int hot_port = 0;
  int hot_permille = 0;
  int spread = PORTS;
  int spread_offset = 0;
  logic [31:0] sending_inputs = '1;
  int bad_parity_permille = 0;
  int noise_permille = 0;
  request_set directed [$];
  request_set first_ready_requests = '0;
  request_set repeated = '0;
  int repeat_slots = 0;

  // Abandon train: a strobe in c1 of every slot started while it is set
  logic abandon_train = 1'b0;
  longint planned_strobe = -1;

  // Configuration as the slots see it
  slot_config cfg_now = RESET_CONFIG;
  slot_config cfg_next = RESET_CONFIG;
  logic cfg_pending = 1'b0;
  longint cfg_settle_cycle = -1;
  int cfg_window = 0;

  // Slots whose configuration waits for the trace comparison
  slot_record unresolved [$];

  // Model branches
  model_branch branches [$];
  logic model_checking = 1'b1;
  string model_stop_reason = "";
  int slots_compared = 0;
  int branch_peak = 1;

  // Ledger per VOQ, v = 32*i + o
  int accepted_low [1024] = '{default: 0};
  int accepted_high [1024] = '{default: 0};
  int granted [1024] = '{default: 0};
  longint total_accepted_low = 0;
  longint total_accepted_high = 0;
  longint total_granted = 0;
  longint drops_low = 0;
  longint drops_high = 0;
  longint drop_clear_low = 0;
  longint drop_clear_high = 0;
  longint last_parity_error_cycle = -1;
  longint status_clear_cycle = 0;
  longint status_clear_settle = 0;

  // Grant windows
  grant_set window_grants = '0;
  int window_slot = -1;
  grant_set previous_window = '0;
  int output_served [PORTS] = '{default: 0};
  int windows_live = 0;

  // Figures
  logic measuring = 1'b0;
  int matchings_issued = 0;
  longint first_issue_cycle = -1;
  longint last_issue_cycle = -1;
  latency_watch watches [$];
  int latency_next_slot = 0;
  int latency_largest = -1;
  int latency_smallest = 1000;
  int latency_samples = 0;
  int matchings_changed = 0;
  int permutation_changes = 0;
  int permutation_slots = 0;

  // Model counts of recent slots, for readback against the model; a ring
  // read can take 20 slots from its first frame to its answer
  localparam int COUNT_HISTORY = 64;
  int unsigned model_counts [COUNT_HISTORY][PORTS][PORTS];
  int model_counts_slot [COUNT_HISTORY] = '{default: -100};

  // Drain-run cases found in the model
  logic inspect_cases = 1'b0;
  logic react_fallback = 1'b0;
  int fallback_grants_seen = 0;
  int fallback_increments = 0;
  int fallback_increments_at_two = 0;
  int fallback_then_arrival = 0;
  int fallback_then_arrival_taken = 0;
  int fallback_from_next_request = 0;
  request_set pending_reaction = '0;

  // Single-cell latency probe, read from the ports alone
  logic probe_armed = 1'b0;
  int probe_input = 0;
  longint probe_c0 = -1;
  int probe_latency = -1;

  // Permutation changes in the model
  logic track_permutation = 1'b0;
  logic [159:0] previous_permutation = '0;

  // Reporting
  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    end
    if (errors == 31) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void note(string text);
    $display("[%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  function automatic void finish_run();
    int total;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    total = errors + ring.errors;
    $display("[%s] %0d slots, %0d compared with the model, %0d checks, %0d ring frames, %0d errors",
             test_name, slots_started, slots_compared, checks, ring.frames_sent, total);
    if (!model_checking && model_stop_reason != "") begin
      $display("[%s] trace comparison ended early: %s", test_name, model_stop_reason);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Clocks
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  // Ring clock is asynchronous to clk: 10 ns, started at an odd offset
  initial begin
    #3.3ns;
    forever begin
      #5ns ring_clk = ~ring_clk;
    end
  end

  // Watchdog
  initial begin
    int limit_us;
    string name;
    limit_us = 100;
    if ($value$plusargs("test=%s", name) && name == "weights") begin
      limit_us = 300;
    end
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  //--------------------------------------------------------------------
  // Request generation

  function automatic logic request_parity_bit(logic valid, logic [4:0] dest, logic good);
    logic odd;
    odd = ~(valid ^ (^dest));
    return good ? odd : ~odd;
  endfunction

  function automatic request_set random_requests();
    request_set requests;
    int order [PORTS];
    requests = '0;
    requests.parity_ok = '1;
    if (traffic == TRAFFIC_PERMUTATION) begin
      for (int i = 0; i < PORTS; i++) begin
        order[i] = i;
      end
      for (int i = PORTS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random.below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      int dest;
      if (traffic == TRAFFIC_IDLE || !sending_inputs[i] || !random.chance(load_permille)) begin
        continue;
      end
      case (traffic)
        TRAFFIC_HOTSPOT: dest = random.chance(hot_permille) ? hot_port : random.below(PORTS);
        TRAFFIC_PERMUTATION: dest = order[i];
        default: dest = (i + spread_offset + random.below(spread)) % PORTS;
      endcase
      requests.valid[i] = 1'b1;
      requests.dest[5*i +: 5] = 5'(dest);
      requests.parity_ok[i] = !random.chance(bad_parity_permille);
    end
    return requests;
  endfunction

  function automatic request_set noise_requests();
    request_set requests;
    requests.valid = random.next();
    requests.dest = {random.next(), random.next(), random.next(), random.next(), random.next()};
    requests.parity_ok = random.next();
    return requests;
  endfunction

  function automatic void drive_requests(request_set requests);
    for (int i = 0; i < PORTS; i++) begin
      logic [4:0] dest;
      dest = requests.valid[i] ? requests.dest[5*i +: 5] : 5'd0;
      req_valid[i] = requests.valid[i];
      req_dest[5*i +: 5] = dest;
      req_parity[i] = request_parity_bit(requests.valid[i], dest, requests.parity_ok[i]);
    end
  endfunction

  //--------------------------------------------------------------------
  // Model branches and configuration

  function automatic logic config_equivalent(slot_config a, slot_config b);
    return iterations_run(a) == iterations_run(b) && a.input_enable == b.input_enable &&
           a.output_enable == b.output_enable;
  endfunction

  function automatic void restart_model();
    model_branch branch;
    sched_model model;
    model = new(FALLBACK_ITERATIONS);
    branch = new(model);
    branches.delete();
    branches.push_back(branch);
    latency_next_slot = 0;
    watches.delete();
  endfunction

  function automatic void stop_model(string reason);
    if (model_checking) begin
      model_checking = 1'b0;
      model_stop_reason = reason;
      note($sformatf("trace comparison stops: %s", reason));
    end
    watches.delete();
  endfunction

  // Once every reading agrees on the first slot with the new configuration,
  // count the window's requests exactly
  function automatic void resolve_ledger();
    int window;
    int first_new;
    slot_record waiting [$];
    if (unresolved.size() == 0 || !model_checking || branches.size() == 0) begin
      return;
    end
    window = unresolved[0].window;
    if (cfg_pending && window == cfg_window) begin
      return;
    end
    if (!branches[0].switch_at.exists(window)) begin
      return;
    end
    first_new = branches[0].switch_at[window];
    foreach (branches[b]) begin
      if (!branches[b].switch_at.exists(window) || branches[b].switch_at[window] != first_new) begin
        return;
      end
    end
    note($sformatf("new configuration from slot %0d; slots %0d to %0d placed", first_new, unresolved[0].index,
                   unresolved[$].index));
    foreach (unresolved[k]) begin
      if (unresolved[k].window != window) begin
        waiting.push_back(unresolved[k]);
        continue;
      end
      for (int i = 0; i < PORTS; i++) begin
        logic old_accepts;
        logic new_accepts;
        logic accepts;
        int v;
        if (!unresolved[k].requests.valid[i]) begin
          continue;
        end
        old_accepts = request_accepted(unresolved[k].requests, unresolved[k].cfg_old, i);
        new_accepts = request_accepted(unresolved[k].requests, unresolved[k].cfg_new, i);
        if (old_accepts == new_accepts) begin
          continue;
        end
        accepts = unresolved[k].index >= first_new ? new_accepts : old_accepts;
        v = 32 * i + int'(unresolved[k].requests.dest[5*i +: 5]);
        if (accepts) begin
          accepted_low[v]++;
          total_accepted_low++;
          drops_high--;
        end else begin
          accepted_high[v]--;
          total_accepted_high--;
          drops_low++;
          if (granted[v] > accepted_high[v]) begin
            fail($sformatf("grants of %0d>%0d exceed its accepted requests once slot %0d is placed", i,
                           v % 32, first_new));
          end
        end
      end
    end
    unresolved = waiting;
  endfunction

  // Readings that kept the old configuration through the window take the
  // new one from the next slot, which the window's margin makes certain
  function automatic void finalize_config();
    cfg_now = cfg_next;
    cfg_pending = 1'b0;
    foreach (branches[b]) begin
      if (!branches[b].switched) begin
        branches[b].switched = 1'b1;
        branches[b].switch_slot = slot_index;
        branches[b].switch_at[cfg_window] = slot_index;
      end
    end
  endfunction

  function automatic void step_branch(model_branch branch, slot_record slot, slot_config cfg);
    if (slot.planned_abandon) begin
      branch.step_abandoned(slot.requests, cfg);
    end else begin
      branch.step(slot.requests, cfg);
    end
  endfunction

  function automatic void step_branches(slot_record slot);
    model_branch stepped [$];
    if (!model_checking) begin
      return;
    end
    foreach (branches[b]) begin
      if (slot.ambiguous && !branches[b].switched) begin
        model_branch switched_copy;
        switched_copy = branches[b].copy();
        switched_copy.switched = 1'b1;
        switched_copy.switch_slot = slot.index;
        switched_copy.switch_at[slot.window] = slot.index;
        step_branch(switched_copy, slot, slot.cfg_new);
        step_branch(branches[b], slot, slot.cfg_old);
        stepped.push_back(branches[b]);
        stepped.push_back(switched_copy);
      end else begin
        step_branch(branches[b], slot, slot.cfg_new);
        stepped.push_back(branches[b]);
      end
    end

    // Merge readings that have come to the same state
    branches.delete();
    foreach (stepped[b]) begin
      logic duplicate;
      duplicate = 1'b0;
      foreach (branches[k]) begin
        if (!duplicate && branches[k].switched == stepped[b].switched && branches[k].same_state(stepped[b])) begin
          duplicate = 1'b1;
        end
      end
      if (!duplicate) begin
        branches.push_back(stepped[b]);
      end
    end
    if (branches.size() > branch_peak) begin
      branch_peak = branches.size();
    end
    if (branches.size() > 64) begin
      fail("more than 64 model readings alive");
      stop_model("too many readings");
    end
  endfunction

  //--------------------------------------------------------------------
  // Slot start

  function automatic request_set next_requests();
    request_set requests;
    // Copy and delete: this Verilator returns a stale word when pop_front
    // yields a wide packed struct
    if (directed.size() > 0) begin
      requests = directed[0];
      directed.delete(0);
    end else if (repeat_slots > 0) begin
      requests = repeated;
      repeat_slots--;
    end else begin
      requests = random_requests();
    end
    if (react_fallback && pending_reaction.valid != 0) begin
      for (int i = 0; i < PORTS; i++) begin
        if (pending_reaction.valid[i]) begin
          requests.valid[i] = 1'b1;
          requests.dest[5*i +: 5] = pending_reaction.dest[5*i +: 5];
          requests.parity_ok[i] = 1'b1;
        end
      end
      pending_reaction = '0;
    end
    return requests;
  endfunction

  function automatic void begin_slot(logic ready_rise);
    request_set requests;
    if (ready_rise && first_ready_requests.valid != 0) begin
      requests = first_ready_requests;
      first_ready_requests = '0;
    end else begin
      requests = next_requests();
    end
    drive_requests(requests);
    start_slot(requests);
  endfunction

  function automatic void start_slot(request_set requests);
    slot_record slot;
    slot.c0 = cycle;
    slot.index = slot_index;
    slot.abandoned = 1'b0;
    slot.planned_abandon = abandon_train;
    if (abandon_train) begin
      planned_strobe = cycle + 1;
      extra_strobes.push_back(planned_strobe);
    end
    slot.requests = requests;
    slot.cfg_old = cfg_now;
    slot.cfg_new = cfg_pending ? cfg_next : cfg_now;
    slot.ambiguous = cfg_pending && !config_equivalent(cfg_now, cfg_next);
    slot.window = cfg_window;
    slot_index++;
    slots_started++;

    // Count accepted and dropped requests under both readings
    for (int i = 0; i < PORTS; i++) begin
      logic old_accepts;
      logic new_accepts;
      int v;
      if (!requests.valid[i]) begin
        continue;
      end
      old_accepts = request_accepted(requests, slot.cfg_old, i);
      new_accepts = request_accepted(requests, slot.cfg_new, i);
      v = 32 * i + int'(requests.dest[5*i +: 5]);
      if (old_accepts || new_accepts) begin
        accepted_high[v]++;
        total_accepted_high++;
      end
      if (old_accepts && new_accepts) begin
        accepted_low[v]++;
        total_accepted_low++;
      end
      if (!old_accepts || !new_accepts) begin
        drops_high++;
      end
      if (!old_accepts && !new_accepts) begin
        drops_low++;
      end
      if (!requests.parity_ok[i]) begin
        last_parity_error_cycle = cycle;
      end
    end

    if (probe_armed && requests.valid[probe_input]) begin
      probe_armed = 1'b0;
      probe_c0 = cycle;
      probe_latency = -1;
    end

    step_branches(slot);
    slots.push_back(slot);
    if (slot.ambiguous) begin
      unresolved.push_back(slot);
    end
    if (track_permutation && model_checking && branches.size() == 1) begin
      logic [159:0] permutation;
      for (int i = 0; i < PORTS; i++) begin
        permutation[5*i +: 5] = branches[0].model.permutation[i];
      end
      permutation_slots++;
      if (permutation != previous_permutation) begin
        permutation_changes++;
      end
      previous_permutation = permutation;
    end
    if (model_checking && branches.size() == 1) begin
      record_model_counts(slot.index);
      if (inspect_cases) begin
        inspect_fallback();
      end
    end
  endfunction

  function automatic void record_model_counts(int index);
    int row;
    row = index % COUNT_HISTORY;
    model_counts[row] = branches[0].model.counts;
    model_counts_slot[row] = index;
  endfunction

  // Find the drain run's cases in the model: the call for slot u issues slot u-1
  function automatic void inspect_fallback();
    sched_model model;
    model = branches[0].model;
    for (int i = 0; i < PORTS; i++) begin
      int o;
      int unsigned count_before;
      if (!model.fallback_valid[i]) begin
        continue;
      end
      o = int'(model.fallback_port[i]);
      fallback_grants_seen++;
      count_before = model.counts[i][o];
      if (model.accepted[i] && int'(model.accepted_dest[i]) == o && model.request_weight[i] == 1) begin
        fallback_from_next_request++;
      end
      if (model.arrival[i] == 5'(o)) begin
        fallback_then_arrival++;
        if (model.take_arrival[i]) begin
          fallback_then_arrival_taken++;
        end
      end

      // Ask for an increment of the same VOQ two slots after its grant
      if (react_fallback && count_before >= 2 && pending_reaction.valid[i] == 1'b0) begin
        pending_reaction.valid[i] = 1'b1;
        pending_reaction.dest[5*i +: 5] = 5'(o);
        fallback_increments++;
        if (count_before == 2) begin
          fallback_increments_at_two++;
        end
      end
    end
  endfunction

  function automatic void strobe_out_of_phase();
    out_of_phase_strobes++;
    last_strobe_error_cycle = cycle;
    foreach (slots[k]) begin
      if (slots[k].c0 + GRANT_CYCLE > cycle + 1) begin
        slots[k].abandoned = 1'b1;
      end
    end
    next_c0 = cycle + SLOT_CYCLES;
    strobe_next = cycle + SLOT_CYCLES;

    // The model follows only a train's own strobes, each in c1 of a slot it stepped as abandoned
    if (cycle != planned_strobe) begin
      stop_model("the model has no abandoned slots");
    end
  endfunction

  //--------------------------------------------------------------------
  // Output checks

  function automatic logic owner_slot(output slot_record owner);
    foreach (slots[k]) begin
      if (slots[k].c0 + GRANT_CYCLE <= cycle && cycle <= slots[k].c0 + GRANT_CYCLE + SLOT_CYCLES - 1) begin
        owner = slots[k];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_port_fields();
    logic [31:0] outputs_used;
    if ($isunknown({gnt_valid, gnt_port, gnt_parity, xbar_valid, xbar_input, xbar_parity, gnt_ready})) begin
      fail("unknown value on a grant, crossbar or gnt_ready port");
      return;
    end
    outputs_used = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (^{gnt_valid[i], gnt_port[5*i +: 5], gnt_parity[i]} !== 1'b1) begin
        fail($sformatf("gnt_parity[%0d] wrong", i));
      end
      if (^{xbar_valid[i], xbar_input[5*i +: 5], xbar_parity[i]} !== 1'b1) begin
        fail($sformatf("xbar_parity[%0d] wrong", i));
      end
      if (gnt_valid[i]) begin
        int o;
        o = int'(gnt_port[5*i +: 5]);
        if (outputs_used[o]) begin
          fail($sformatf("output %0d granted twice in one matching", o));
        end
        outputs_used[o] = 1'b1;
        if (!xbar_valid[o] || int'(xbar_input[5*o +: 5]) != i) begin
          fail($sformatf("gnt %0d>%0d has no matching xbar entry", i, o));
        end
      end
      if (xbar_valid[i]) begin
        int source;
        source = int'(xbar_input[5*i +: 5]);
        if (!gnt_valid[source] || int'(gnt_port[5*source +: 5]) != i) begin
          fail($sformatf("xbar %0d<%0d has no matching gnt entry", i, source));
        end
      end
    end
    checks++;
  endfunction

  function automatic void compare_with_model(slot_record owner, grant_set seen);
    model_branch kept [$];
    if (!model_checking) begin
      return;
    end
    foreach (branches[b]) begin
      if (!branches[b].has_expected(owner.index)) begin
        fail($sformatf("model gave no matching for slot %0d", owner.index));
        stop_model("model out of step");
        return;
      end
      if (branches[b].expected_for(owner.index) == seen) begin
        kept.push_back(branches[b]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("slot %0d (c0 at cycle %0d) issued%s, model%s", owner.index, owner.c0,
                     grant_text(seen), grant_text(branches[0].expected_for(owner.index))));
      stop_model($sformatf("mismatch in slot %0d", owner.index));
      return;
    end
    branches = kept;
    slots_compared++;
    foreach (branches[b]) begin
      branches[b].retire_before(owner.index - 4);
    end
  endfunction

  function automatic void open_window(slot_record owner, grant_set seen);
    logic [31:0] enabled_in;
    logic [31:0] enabled_out;
    enabled_in = owner.cfg_old.input_enable | (owner.ambiguous ? owner.cfg_new.input_enable : '0);
    enabled_out = owner.cfg_old.output_enable | (owner.ambiguous ? owner.cfg_new.output_enable : '0);
    for (int i = 0; i < PORTS; i++) begin
      int o;
      int v;
      if (!seen.valid[i]) begin
        continue;
      end
      o = int'(seen.port[5*i +: 5]);
      v = 32 * i + o;
      granted[v]++;
      total_granted++;
      output_served[o]++;
      if (granted[v] > accepted_high[v]) begin
        fail($sformatf("slot %0d grants %0d>%0d beyond its %0d accepted requests", owner.index, i, o,
                       accepted_high[v]));
      end
      if (!enabled_in[i] || !enabled_out[o]) begin
        fail($sformatf("slot %0d grants %0d>%0d to a disabled port", owner.index, i, o));
      end
    end
    windows_live++;
    if (seen != previous_window) begin
      matchings_changed++;
    end
    previous_window = seen;
    if (measuring && seen.valid != 0) begin
      matchings_issued++;
      if (first_issue_cycle < 0) begin
        first_issue_cycle = cycle;
      end
      last_issue_cycle = cycle;
    end
    compare_with_model(owner, seen);
  endfunction

  function automatic void check_windows();
    slot_record owner;
    grant_set seen;
    seen.valid = gnt_valid;
    seen.port = gnt_port;
    if (owner_slot(owner) && !owner.abandoned) begin
      if (cycle == owner.c0 + GRANT_CYCLE) begin
        window_grants = seen;
        window_slot = owner.index;
        open_window(owner, seen);
      end else if (window_slot != owner.index) begin
        fail($sformatf("grant window of slot %0d not opened at its c21", owner.index));
        window_slot = owner.index;
        window_grants = seen;
      end else if (seen != window_grants) begin
        fail($sformatf("grants of slot %0d changed inside their window (c%0d)", owner.index,
                       cycle - owner.c0));
      end
    end else begin
      if (gnt_valid != 0 || xbar_valid != 0 || gnt_port != 0 || xbar_input != 0 ||
          gnt_parity != '1 || xbar_parity != '1) begin
        fail($sformatf("grant ports not idle outside a live window:%s", grant_text(seen)));
      end
    end
    while (slots.size() > 0 && slots[0].c0 + GRANT_CYCLE + SLOT_CYCLES <= cycle) begin
      slots.delete(0);
    end
  endfunction

  // Largest c0-to-first-grant-cycle latency, from the port values
  function automatic void track_latency();
    grant_set seen;
    latency_watch kept [$];
    if (!model_checking || branches.size() != 1) begin
      watches.delete();
      return;
    end
    if (latency_next_slot < branches[0].first_expected) begin
      latency_next_slot = branches[0].first_expected;
    end
    while (branches[0].has_expected(latency_next_slot)) begin
      grant_set expected;
      logic distinct;
      longint c0;
      expected = branches[0].expected_for(latency_next_slot);
      distinct = expected.valid != 0;
      for (int back = 1; back <= 3; back++) begin
        if (branches[0].has_expected(latency_next_slot - back) &&
            branches[0].expected_for(latency_next_slot - back) == expected) begin
          distinct = 1'b0;
        end
      end
      c0 = -1;
      foreach (slots[k]) begin
        if (slots[k].index == latency_next_slot && !slots[k].abandoned) begin
          c0 = slots[k].c0;
        end
      end
      if (distinct && c0 >= 0) begin
        latency_watch watch;
        watch.c0 = c0;
        watch.index = latency_next_slot;
        watch.grants = expected;
        watches.push_back(watch);
      end
      latency_next_slot++;
    end
    seen.valid = gnt_valid;
    seen.port = gnt_port;
    foreach (watches[w]) begin
      if (seen == watches[w].grants) begin
        int latency;
        latency = int'(cycle - watches[w].c0);
        if (latency > latency_largest) begin
          latency_largest = latency;
        end
        if (latency < latency_smallest) begin
          latency_smallest = latency;
        end
        latency_samples++;
      end else if (cycle < watches[w].c0 + 40) begin
        kept.push_back(watches[w]);
      end
    end
    watches = kept;
  endfunction

  //--------------------------------------------------------------------
  // Core reset

  function automatic void clear_ledger();
    for (int v = 0; v < 1024; v++) begin
      accepted_low[v] = 0;
      accepted_high[v] = 0;
      granted[v] = 0;
    end
    total_accepted_low = 0;
    total_accepted_high = 0;
    total_granted = 0;
  endfunction

  function automatic void core_reset_seen();
    in_reset = 1'b1;
    reset_cycle = cycle;
    aligned = 1'b0;
    slots.delete();
    unresolved.delete();
    model_counts_slot = '{default: -100};
    window_slot = -1;
    clear_ledger();
    drops_low = 0;
    drops_high = 0;
    drop_clear_low = 0;
    drop_clear_high = 0;
    last_parity_error_cycle = -1;
    last_strobe_error_cycle = -1;
    status_clear_cycle = cycle;
    status_clear_settle = cycle;
    cfg_now = RESET_CONFIG;
    cfg_next = RESET_CONFIG;
    cfg_pending = 1'b0;
    slot_index = 0;
    if (model_checking || model_stop_reason == "the model has no abandoned slots") begin
      model_checking = 1'b1;
      model_stop_reason = "";
      restart_model();
    end
  endfunction

  //--------------------------------------------------------------------
  // Negative-edge process: check the cycle's outputs, then drive its inputs

  always @(negedge clk) begin
    logic do_strobe;
    logic starts;
    logic ready_rise;
    if (random != null && !finished) begin
      cycle++;

      // Follow the core reset and gnt_ready
      if (rst_n !== 1'b1) begin
        if (!in_reset || cycle == 1) begin
          core_reset_seen();
        end
      end else if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
        waiting_ready = 1'b1;
      end
      ready_rise = 1'b0;
      if (cycle > reset_cycle + 2) begin
        if (in_reset) begin
          if (gnt_ready !== 1'b0) begin
            fail("gnt_ready high during core reset");
          end
        end else if (waiting_ready) begin
          if (gnt_ready === 1'b1) begin
            waiting_ready = 1'b0;
            ready_rise = 1'b1;
            if (cycle - release_cycle < 32 || cycle - release_cycle > 64) begin
              fail($sformatf("gnt_ready rose %0d cycles after reset release", cycle - release_cycle));
            end
          end else if (cycle - release_cycle > 64) begin
            fail("gnt_ready still low 64 cycles after reset release");
            waiting_ready = 1'b0;
          end
        end else if (gnt_ready !== 1'b1) begin
          fail("gnt_ready fell without a core reset");
        end

        // Check the cycle's outputs
        check_port_fields();
        if (!in_reset && cycle > reset_cycle + 1) begin
          check_windows();
          track_latency();
          if (probe_c0 >= 0 && probe_latency < 0 && gnt_valid[probe_input]) begin
            probe_latency = int'(cycle - probe_c0);
          end
        end
      end

      if (cfg_pending && cfg_settle_cycle >= 0 && cycle > cfg_settle_cycle) begin
        finalize_config();
      end
      resolve_ledger();

      // Decide the strobe
      do_strobe = 1'b0;
      if (strobe_on_ready && ready_rise) begin
        strobe_next = cycle;
        strobe_on_ready = 1'b0;
      end
      if (cycle == strobe_next) begin
        strobe_next = strobe_next + SLOT_CYCLES;
        if (random.chance(skip_strobe_permille)) begin
          missing_strobes++;
        end else begin
          do_strobe = 1'b1;
        end
      end
      if (extra_strobes.size() > 0 && cycle == extra_strobes[0]) begin
        void'(extra_strobes.pop_front());
        do_strobe = 1'b1;
      end
      if (!strobe_enabled) begin
        do_strobe = 1'b0;
      end

      // Follow the slot timer
      starts = 1'b0;
      if (!aligned) begin
        if (!in_reset && do_strobe && gnt_ready === 1'b1) begin
          aligned = 1'b1;
          starts = 1'b1;
          next_c0 = cycle + SLOT_CYCLES;
        end
      end else if (cycle == next_c0) begin
        starts = 1'b1;
        next_c0 = next_c0 + SLOT_CYCLES;
      end else if (do_strobe) begin
        strobe_out_of_phase();
      end

      // Drive requests
      slot_start = do_strobe;
      if (starts) begin
        begin_slot(ready_rise);
      end else if (do_strobe) begin
        drive_requests(random_requests());
      end else if (random.chance(noise_permille)) begin
        drive_requests(noise_requests());
      end else begin
        drive_requests('0);
      end

      if (errors > 200) begin
        finish_run();
      end
    end
  end

  //--------------------------------------------------------------------
  // Sequence helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slots(int count);
    wait_cycles(SLOT_CYCLES * count);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_ready(int limit_cycles);
    for (int k = 0; k < limit_cycles; k++) begin
      if (!in_reset && gnt_ready === 1'b1) begin
        return;
      end
      @(posedge clk);
    end
    fail("gnt_ready did not rise");
  endtask

  // Hold the ring reset for 20 ring cycles with the ring idle, which the node needs at power-up
  // to find the first header
  task automatic bring_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(20);
    #1.7ns ring_rst_n = 1'b1;
    wait_cycles(4);
    #0.2ns rst_n = 1'b1;
    wait_ready(100);
    wait_ring(4);
  endtask

  // The phase of the cycle that follows the current clock edge
  function automatic int next_phase();
    return int'((cycle + 1 - next_c0) % SLOT_CYCLES + SLOT_CYCLES) % SLOT_CYCLES;
  endfunction

  task automatic wait_phase(int phase);
    while (next_phase() != phase) begin
      @(posedge clk);
    end
  endtask

  // Every accepted cell has been granted; while a configuration window is
  // still open, every cell surely accepted, and no grant for six slots
  function automatic logic drained(int quiet_slots);
    if (total_accepted_low == total_accepted_high) begin
      return total_granted == total_accepted_low;
    end
    for (int v = 0; v < 1024; v++) begin
      if (granted[v] < accepted_low[v]) begin
        return 1'b0;
      end
    end
    return quiet_slots >= 6;
  endfunction

  task automatic wait_drained(int limit_slots, string label);
    int waited;
    longint granted_before;
    int quiet_slots;
    waited = 0;
    quiet_slots = 0;
    while (!drained(quiet_slots) && waited < limit_slots) begin
      granted_before = total_granted;
      wait_slots(1);
      waited++;
      quiet_slots = (total_granted == granted_before) ? quiet_slots + 1 : 0;
    end
    if (!drained(quiet_slots)) begin
      int listed;
      fail($sformatf("%s: %0d cells still queued after %0d slots", label,
                     total_accepted_high - total_granted, limit_slots));
      listed = 0;
      for (int v = 0; v < 1024 && listed < 8; v++) begin
        if (accepted_low[v] != granted[v]) begin
          string model_text;
          model_text = "";
          if (model_checking && branches.size() > 0) begin
            model_text = $sformatf(", model count %0d, map %0d, S(%0d) = %0d",
                                   branches[0].model.count(v / 32, v % 32),
                                   branches[0].model.map_bit(v / 32, v % 32), v / 32,
                                   branches[0].model.permutation[v / 32]);
          end
          note($sformatf("queued %0d>%0d: %0d accepted, %0d granted%s", v / 32, v % 32, accepted_low[v],
                         granted[v], model_text));
          listed++;
        end
      end
      return;
    end

    // Check that no grant follows the last cell
    granted_before = total_granted;
    wait_slots(4);
    if (total_granted != granted_before) begin
      fail($sformatf("%s: grants after the queues were empty", label));
    end
  endtask

  //--------------------------------------------------------------------
  // Ring accesses

  task automatic ring_read(logic [15:0] address, output logic [31:0] value, output int status);
    ring.read_register(address, value, status);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string label);
    logic [31:0] value;
    int status;
    ring_read(address, value, status);
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("%s: read of 0x%04h answered %0d", label, address, status));
    end else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register 0x%04h is 0x%08h, expected 0x%08h", label, address, value & mask,
                     expected & mask));
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, string label);
    int status;
    ring.write_register(address, value, status);
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("%s: write of 0x%04h answered %0d", label, address, status));
    end
  endtask

  // Write a configuration register; slots in the landing window get two readings
  task automatic write_config(logic [15:0] address, logic [31:0] value, output int status);
    slot_config target;
    while (cfg_pending) begin
      @(posedge clk);
    end
    target = cfg_now;
    foreach (branches[b]) begin
      branches[b].switched = 1'b0;
      branches[b].switch_slot = -1;
    end
    case (address)
      REG_CONTROL: target.control = value[2:0];
      REG_INPUT_ENABLE: target.input_enable = value;
      REG_OUTPUT_ENABLE: target.output_enable = value;
      default: ;
    endcase
    cfg_next = target;
    cfg_settle_cycle = -1;
    cfg_window++;
    cfg_pending = 1'b1;
    ring.write_register(address, value, status);
    if (status == int'(STATUS_DONE) || status == RING_LOST) begin
      // Lands within 40 cycles of the answer
      cfg_settle_cycle = cycle + 48;
    end else begin
      cfg_next = cfg_now;
      cfg_pending = 1'b0;
    end
    while (cfg_pending) begin
      @(posedge clk);
    end
  endtask

  task automatic configure(logic [15:0] address, logic [31:0] value, string label);
    int status;
    write_config(address, value, status);
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("%s: write of 0x%04h answered %0d", label, address, status));
    end
  endtask

  // Read one count and hold it to the ledger, and to the model when asked
  task automatic check_count(int input_port, int output_port, logic against_model, string label);
    logic [31:0] value;
    int status;
    int v;
    int accepted_before;
    int granted_before;
    int lowest;
    int highest;
    int start_slot_index;
    v = 32 * input_port + output_port;
    accepted_before = accepted_low[v];
    granted_before = granted[v];
    start_slot_index = slot_index;
    ring_read(counter_address(input_port, output_port), value, status);
    lowest = accepted_before - granted[v];
    highest = accepted_high[v] - granted_before;
    if (lowest < 0) begin
      lowest = 0;
    end
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("%s: count %0d>%0d read answered %0d", label, input_port, output_port, status));
      return;
    end
    if (value[31]) begin
      fail($sformatf("%s: count %0d>%0d read with a parity error", label, input_port, output_port));
    end
    if (int'(value[19:0]) < lowest || int'(value[19:0]) > highest || value[30:20] != 0) begin
      fail($sformatf("%s: count %0d>%0d read 0x%08h, ledger allows %0d to %0d", label, input_port,
                     output_port, value, lowest, highest));
    end
    if (against_model && model_checking && branches.size() == 1) begin
      int unsigned model_lowest;
      int unsigned model_highest;
      logic found;

      // The model applies each slot's decrements one slot ahead of the counters
      wait_slots(2);
      model_lowest = 32'hFFFF_FFFF;
      model_highest = 0;
      found = 1'b0;
      for (int row = 0; row < COUNT_HISTORY; row++) begin
        if (model_counts_slot[row] >= start_slot_index - 3 && model_counts_slot[row] <= slot_index) begin
          found = 1'b1;
          if (model_counts[row][input_port][output_port] < model_lowest) begin
            model_lowest = model_counts[row][input_port][output_port];
          end
          if (model_counts[row][input_port][output_port] > model_highest) begin
            model_highest = model_counts[row][input_port][output_port];
          end
        end
      end
      checks++;
      if (found && (int'(value[19:0]) < int'(model_lowest) || int'(value[19:0]) > int'(model_highest) + 1)) begin
        fail($sformatf("%s: count %0d>%0d read %0d, model had %0d to %0d", label, input_port, output_port,
                       value[19:0], model_lowest, model_highest));
      end
    end
  endtask

  task automatic check_drop_count(string label);
    logic [31:0] value;
    int status;
    longint lowest;
    longint highest;
    lowest = drops_low - drop_clear_high;
    ring_read(REG_DROP_COUNT, value, status);
    highest = drops_high - drop_clear_low;
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("%s: DROP_COUNT read answered %0d", label, status));
    end else if (longint'(value) < lowest || longint'(value) > highest) begin
      fail($sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", label, value, lowest, highest));
    end else begin
      note($sformatf("%s: DROP_COUNT %0d", label, value));
    end
  endtask

  task automatic clear_drop_count();
    drop_clear_low = drops_low;
    write_register(REG_DROP_COUNT, 32'd0, "DROP_COUNT clear");
    wait_cycles(48);
    drop_clear_high = drops_high;
  endtask

  // Sticky bits: set when their event came before the read, clear when none came since the last clear
  task automatic check_status(string label);
    logic [31:0] value;
    int status;
    longint start;
    logic [31:0] must;
    logic [31:0] may;
    start = cycle;
    ring_read(REG_STATUS, value, status);
    must = '0;
    may = '0;
    must[STATUS_READY] = 1'b1;
    may[STATUS_READY] = 1'b1;
    if (last_strobe_error_cycle > status_clear_settle && last_strobe_error_cycle < start) begin
      must[STATUS_STROBE_ERROR] = 1'b1;
    end
    if (last_strobe_error_cycle >= status_clear_cycle) begin
      may[STATUS_STROBE_ERROR] = 1'b1;
    end
    if (last_parity_error_cycle > status_clear_settle && last_parity_error_cycle < start) begin
      must[STATUS_REQUEST_PARITY] = 1'b1;
    end
    if (last_parity_error_cycle >= status_clear_cycle) begin
      may[STATUS_REQUEST_PARITY] = 1'b1;
    end
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("%s: STATUS read answered %0d", label, status));
    end else if ((value & must) != must || (value & ~may) != 0) begin
      fail($sformatf("%s: STATUS 0x%03h, must have 0x%03h, may have 0x%03h", label, value, must, may));
    end else begin
      note($sformatf("%s: STATUS 0x%03h", label, value));
    end
  endtask

  task automatic clear_status();
    status_clear_cycle = cycle;
    write_register(REG_STATUS, 32'h0000_000F, "STATUS clear");
    wait_cycles(48);
    status_clear_settle = cycle;
  endtask

  task automatic print_figures();
    real slot_cycles;
    slot_cycles = 0.0;
    if (matchings_issued > 1) begin
      slot_cycles = real'(last_issue_cycle - first_issue_cycle) / real'(matchings_issued - 1);
    end
    $display("FIGURE slot_cycles %0.3f", slot_cycles);
    $display("FIGURE request_grant_cycles %0d", latency_largest);
    note($sformatf("%0d issued matchings measured, latency %0d to %0d over %0d slots", matchings_issued,
                   latency_smallest, latency_largest, latency_samples));
    if (matchings_issued < 100 || slot_cycles != 8.0) begin
      fail($sformatf("slot_cycles %0.3f over %0d matchings, must be 8", slot_cycles, matchings_issued));
    end
    if (latency_samples < 100 || latency_largest > LATENCY_LIMIT || latency_largest != GRANT_CYCLE) begin
      fail($sformatf("request_grant_cycles %0d over %0d slots, must be %0d", latency_largest,
                     latency_samples, GRANT_CYCLE));
    end
  endtask

  task automatic check_model_health();
    if (model_checking && branches.size() > 0 && branches[0].model.underflow_count() != 0) begin
      fail("the model decremented a zero count");
    end
  endtask

  //--------------------------------------------------------------------
  // Directed requests

  function automatic request_set no_requests();
    request_set requests;
    requests = '0;
    requests.parity_ok = '1;
    return requests;
  endfunction

  function automatic request_set add_request(request_set requests, int input_port, int output_port);
    requests.valid[input_port] = 1'b1;
    requests.dest[5*input_port +: 5] = 5'(output_port);
    requests.parity_ok[input_port] = 1'b1;
    return requests;
  endfunction

  task automatic wait_directed();
    while (directed.size() > 0) begin
      @(posedge clk);
    end
    wait_slots(1);
  endtask

  // Send one request set in each of the next slots, ahead of random traffic
  task automatic repeat_requests(request_set requests, int count);
    repeated = requests;
    repeat_slots = count;
  endtask

  task automatic wait_repeated(int left);
    while (repeat_slots > left) begin
      @(posedge clk);
    end
  endtask

  // Wait until the next slot to start has an index of the given remainder
  task automatic wait_slot_index(int remainder, int modulus);
    while (slot_index % modulus != remainder) begin
      @(posedge clk);
    end
  endtask

  // Abandon every slot from the next one on by a strobe in its c1, so that its requests are
  // counted and nothing is granted or decided, starting from drained queues and S the identity
  task automatic start_train(string label);
    traffic = TRAFFIC_IDLE;
    wait_drained(400, label);
    wait_slots(3);
    abandon_train = 1'b1;
  endtask

  // Queue count cells on each VOQ of one request set through a train, and let slots run
  // again once they are counted
  task automatic queue_by_train(request_set requests, int count, string label);
    start_train(label);
    repeat_requests(requests, count);
    wait_repeated(0);
    abandon_train = 1'b0;
  endtask

  task automatic core_reset_pulse(int hold_cycles);
    @(posedge clk);
    #0.3ns rst_n = 1'b0;
    wait_cycles(hold_cycles);
    #0.3ns rst_n = 1'b1;
    wait_ready(100);
  endtask

  // Send a frame and cut it with a ring reset: the reset falls offset_ns after the edge that comes
  // fall_edges after the one that samples the header, and is held for hold_cycles ring cycles
  // The task returns at the second edge after the release, so that a frame queued then goes in at
  // the first edge that the node answers, unless the cut frame's data word is still to come.
  task automatic cut_frame(logic [31:0] header, logic [31:0] data, int gap, int fall_edges, int offset_ns,
                           int hold_cycles, output int id);
    while (ring.send_word.size() > 0) begin
      @(posedge ring_clk);
    end
    id = ring.queue_frame(header, data, gap, 0);
    do begin
      @(posedge ring_clk);
    end while (ring.in_valid !== 1'b1 || ring.driven_frame != id || !ring.driven_header);
    repeat (fall_edges) @(posedge ring_clk);
    #(offset_ns * 1ns);
    ring_rst_n = 1'b0;
    wait_ring(hold_cycles);
    #1ns ring_rst_n = 1'b1;
    wait_ring(2);
  endtask

  // Read one count right after a reset; the core's ready reaches the node
  // through a synchronizer, so only the first frame may be answered error
  task automatic read_count_after_reset(int input_port, int output_port, string label);
    logic [31:0] value;
    int status;
    int v;
    int accepted_before;
    int granted_before;
    int lowest;
    int highest;
    int first_status;
    v = 32 * input_port + output_port;
    accepted_before = accepted_low[v];
    granted_before = granted[v];
    first_status = -1;
    status = RING_LOST;
    ring_read(counter_address(input_port, output_port), value, status);
    first_status = status;
    if (status == int'(STATUS_ERROR)) begin
      ring_read(counter_address(input_port, output_port), value, status);
    end
    lowest = accepted_before - granted[v];
    highest = accepted_high[v] - granted_before;
    if (lowest < 0) begin
      lowest = 0;
    end
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("%s: count %0d>%0d read answered %0d", label, input_port, output_port, status));
    end else if (int'(value[19:0]) < lowest || int'(value[19:0]) > highest || value[31:20] != 0) begin
      fail($sformatf("%s: count %0d>%0d read 0x%08h, ledger allows %0d to %0d", label, input_port,
                     output_port, value, lowest, highest));
    end else begin
      note($sformatf("%s: count %0d>%0d = %0d (first answer %0d)", label, input_port, output_port,
                     value[19:0], first_status));
    end
  endtask

  //--------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int measured_slots;
    measured_slots = 1200;
    void'($value$plusargs("slots=%d", measured_slots));
    bring_up();
    note($sformatf("uniform traffic at 95%% load for %0d slots", measured_slots));
    traffic = TRAFFIC_UNIFORM;
    load_permille = 950;
    wait_slots(30);
    measuring = 1'b1;
    wait_slots(measured_slots);
    measuring = 1'b0;
    traffic = TRAFFIC_IDLE;
    note("traffic stopped");
    wait_drained(1000, "workload");
    print_figures();
    note("reading back counts");
    for (int i = 0; i < PORTS; i++) begin
      check_count(i, random.below(PORTS), 1'b1, "drained");
      check_count(i, random.below(PORTS), 1'b0, "drained");
    end
    check_status("after workload");
  endtask

  task automatic run_hotspot();
    bring_up();
    load_permille = 600;
    hot_permille = 250;
    for (int round = 0; round < 4; round++) begin
      hot_port = (7 + 11 * round) % PORTS;
      note($sformatf("hotspot on output %0d", hot_port));
      traffic = TRAFFIC_HOTSPOT;
      wait_slots(100);
      traffic = TRAFFIC_IDLE;
      wait_slots(4);
      note("quiet period: counts against the ledger and the model");
      for (int k = 0; k < 4; k++) begin
        check_count(random.below(PORTS), hot_port, 1'b1, "hot, quiet");
        check_count(random.below(PORTS), random.below(PORTS), 1'b1, "cold, quiet");
      end
    end
    note("readback under load");
    traffic = TRAFFIC_HOTSPOT;
    for (int k = 0; k < 4; k++) begin
      check_count(random.below(PORTS), hot_port, 1'b0, "hot, loaded");
    end
    traffic = TRAFFIC_IDLE;
    check_status("after hotspot");
  endtask

  // Send single cells, bursts and colliding traffic, and check that every cell is granted
  task automatic drain_cases();
    fallback_grants_seen = 0;
    fallback_increments = 0;
    fallback_increments_at_two = 0;
    fallback_then_arrival = 0;
    fallback_then_arrival_taken = 0;
    fallback_from_next_request = 0;

    // Send single cells and short bursts to an idle switch
    for (int n = 0; n < 12; n++) begin
      int i;
      int o;
      int burst;
      int gap;
      request_set single;
      i = random.below(PORTS);
      o = random.below(PORTS);
      burst = n % 3 + 1;
      gap = (n / 3) % 2;
      probe_input = i;
      probe_armed = 1'b1;
      single = add_request(no_requests(), i, o);
      for (int b = 0; b < burst; b++) begin
        directed.push_back(single);
        if (gap != 0) begin
          directed.push_back(no_requests());
        end
      end
      wait_directed();
      wait_drained(20, "burst");
      // The previous slot's fallback may take the cell at c13, through the map
      checks++;
      if (probe_latency < 0 || probe_latency > GRANT_CYCLE) begin
        fail($sformatf("first grant of %0d>%0d came %0d cycles after its c0", i, o, probe_latency));
      end
      note($sformatf("%0d cells to %0d>%0d, first granted %0d cycles after c0", burst, i, o, probe_latency));
      check_count(i, o, 1'b1, $sformatf("after %0d cells to %0d>%0d", burst, i, o));
    end

    // Land a request in an earlier slot's fallback, as the next slot's A' edge
    for (int n = 0; n < 6; n++) begin
      int x;
      int y;
      int z;
      int w;
      int v;
      request_set requests;
      x = random.below(PORTS);
      y = (x + 1 + random.below(PORTS - 1)) % PORTS;
      z = random.below(PORTS);
      w = (y + 1 + random.below(PORTS - 2)) % PORTS;
      if (w == x) begin
        w = (w + 1) % PORTS;
      end
      v = (z + 1 + random.below(PORTS - 1)) % PORTS;
      requests = add_request(no_requests(), x, z);
      requests = add_request(requests, y, z);
      directed.push_back(requests);
      directed.push_back(no_requests());
      directed.push_back(add_request(no_requests(), w, v));
      wait_directed();
      wait_drained(20, "fallback case");
      check_count(x, z, 1'b1, "fallback case");
      check_count(y, z, 1'b1, "fallback case");
      check_count(w, v, 1'b1, "fallback case");
    end

    // Increment a VOQ two slots after its fallback grant
    react_fallback = 1'b1;
    traffic = TRAFFIC_UNIFORM;
    load_permille = 200;
    spread = 3;
    wait_slots(300);
    traffic = TRAFFIC_IDLE;
    react_fallback = 1'b0;
    wait_drained(200, "colliding traffic");
    note($sformatf("fallback grants %0d, then A' edge %0d (taken %0d), from the next slot's request %0d",
                   fallback_grants_seen, fallback_then_arrival, fallback_then_arrival_taken,
                   fallback_from_next_request));
    note($sformatf("increments two slots after a fallback grant %0d, %0d of them at a count of 2",
                   fallback_increments, fallback_increments_at_two));
    checks++;
    if (fallback_then_arrival_taken == 0 || fallback_from_next_request == 0 || fallback_increments_at_two == 0) begin
      fail("a fallback case was not reached");
    end
    for (int i = 0; i < PORTS; i++) begin
      check_count(i, (i + random.below(3)) % PORTS, 1'b1, "drained");
    end
  endtask

  task automatic run_drain();
    bring_up();
    inspect_cases = 1'b1;
    note("fallback count 3");
    drain_cases();

    // Repeat with a count of 0, which runs one iteration
    configure(REG_CONTROL, 32'd0, "CONTROL");
    note("fallback count 0");
    drain_cases();
    check_status("after drain");
    stranded_cases();
  endtask

  // Queue cells that no arrival, completion or S edge reaches, with a fallback count of 0, and
  // check that later slots grant them
  task automatic stranded_cases();
    int a;
    int b;
    int queued;
    int voqs [$];

    // Abandon the slot of a lone cell
    note("1A: CONTROL 0x00, 24>21 in a slot abandoned by a strobe in its c1");
    configure(REG_CONTROL, 32'h00, "CONTROL");
    wait_slots(1);
    queue_by_train(add_request(no_requests(), 24, 21), 1, "1A");
    wait_drained(1000, "1A");
    expect_register(counter_address(24, 21), 32'd0, '1, "1A: count of 24>21");

    // Send one cell with no strobe error under threshold codes 2 and 3, each case from a core
    // reset so that no cell of an earlier case is left
    for (int code = 2; code <= 3; code++) begin
      a = random.below(PORTS);
      b = (a + 1 + random.below(PORTS - 1)) % PORTS;
      note($sformatf("1B: CONTROL 0x%02h, one cell %0d>%0d", code << 4, a, b));
      core_reset_pulse(10);
      wait_ring(3);
      configure(REG_CONTROL, 32'(code << 4), "CONTROL");
      wait_slots(4);
      directed.push_back(add_request(no_requests(), a, b));
      wait_directed();
      wait_drained(1000, "1B");
      expect_register(counter_address(a, b), 32'd0, '1, "1B: count");
    end

    // Stop a random backlog under threshold code 1
    core_reset_pulse(10);
    wait_ring(3);
    configure(REG_CONTROL, 32'h10, "CONTROL");
    traffic = TRAFFIC_UNIFORM;
    spread = PORTS;
    load_permille = 300 + random.below(401);
    note($sformatf("1C: CONTROL 0x10, uniform requests at load %0.1f%% for 200 slots", load_permille / 10.0));
    wait_slots(200);
    traffic = TRAFFIC_IDLE;
    wait_slots(3);
    queued = 0;
    for (int v = 0; v < 1024; v++) begin
      if (accepted_high[v] > granted[v]) begin
        queued += accepted_high[v] - granted[v];
        voqs.push_back(v);
      end
    end
    note($sformatf("1C: %0d cells queued on %0d VOQs when the requests stopped", queued, voqs.size()));
    wait_drained(2000, "1C");

    // Read back the counts that held cells, and hold the model's counts to zero
    for (int k = 0; k < 16 && voqs.size() > 0; k++) begin
      int pick;
      pick = random.below(voqs.size());
      expect_register(counter_address(voqs[pick] / 32, voqs[pick] % 32), 32'd0, '1, "1C: count");
      voqs.delete(pick);
    end
    checks++;
    if (model_checking && branches.size() > 0) begin
      for (int v = 0; v < 1024; v++) begin
        if (branches[0].model.count(v / 32, v % 32) != 0) begin
          fail($sformatf("1C: model count of %0d>%0d is %0d after the drain", v / 32, v % 32,
                         branches[0].model.count(v / 32, v % 32)));
          break;
        end
      end
    end else begin
      fail("1C: trace comparison did not run through the drain");
    end
    check_status("after stranded cells");
  endtask

  task automatic run_perm_change();
    int slots_run;
    int leaders [3];
    leaders = '{0, 14, 28};
    slots_run = 600;
    void'($value$plusargs("slots=%d", slots_run));
    bring_up();
    track_permutation = 1'b1;
    traffic = TRAFFIC_PERMUTATION;
    load_permille = 1000;
    note("a random permutation of requests every slot");
    wait_slots(slots_run);
    traffic = TRAFFIC_IDLE;
    track_permutation = 1'b0;
    wait_drained(500, "perm_change");
    note($sformatf("S changed in %0d of %0d slots, the issued matching in %0d of %0d windows",
                   permutation_changes, permutation_slots, matchings_changed, windows_live));
    checks++;
    if (permutation_changes * 10 < permutation_slots * 9) begin
      fail("S changed in fewer than 90% of the slots");
    end
    for (int k = 0; k < 16; k++) begin
      check_count(random.below(PORTS), random.below(PORTS), 1'b1, "drained");
    end

    // Two-input cycle at the top of the labels: inputs 30 and 31 request output 30 at tie
    // pointer 31, and input 30's own cell gives e(30) = 1 and e(31) = -1, so only the pair
    // summed as one cycle takes A'
    note("inputs 30 and 31 on output 30 at tie pointer 31");
    wait_slots(2);
    wait_slot_index(31, PORTS);
    directed.push_back(add_request(add_request(no_requests(), 30, 30), 31, 30));
    wait_directed();
    wait_drained(20, "two-input cycle");

    // Three-input cycles (l, l+1, l+2) with W(l) from a train: e(l) = W(l) - 1 and -1 on the
    // others, so W(l) = 4 gives F = 0 and keeps S, and W(l) = 3 gives F = -1 and takes A'
    foreach (leaders[k]) begin
      int l;
      l = leaders[k];
      for (int weight = 4; weight >= 3; weight--) begin
        request_set cycle_requests;
        note($sformatf("three-input cycle led by %0d with W(%0d) = %0d", l, l, weight));
        queue_by_train(add_request(no_requests(), l, l), weight, "three-input cycle");
        cycle_requests = add_request(no_requests(), l, l + 1);
        cycle_requests = add_request(cycle_requests, l + 1, l + 2);
        cycle_requests = add_request(cycle_requests, l + 2, l);
        directed.push_back(cycle_requests);
        wait_directed();
        wait_drained(30, "three-input cycle");
      end
    end
  endtask

  task automatic run_reset_first();
    int pairs [3][3];
    logic [31:0] value;
    int status;
    int compared_before;
    pairs = '{'{0, 1, 0}, '{3, 17, 9}, '{31, 30, 31}};

    // Request one output twice in the first slot after each reset
    for (int c = 0; c < 3; c++) begin
      request_set requests;
      requests = add_request(no_requests(), pairs[c][0], pairs[c][2]);
      requests = add_request(requests, pairs[c][1], pairs[c][2]);
      directed.push_back(requests);
      note($sformatf("reset, then %0d>%0d and %0d>%0d in slot 0", pairs[c][0], pairs[c][2], pairs[c][1],
                     pairs[c][2]));
      if (c == 0) begin
        bring_up();
      end else begin
        core_reset_pulse(10);
      end
      wait_directed();
      wait_drained(10, "first slot");
      check_count(pairs[c][0], pairs[c][2], 1'b1, "first slot");
      check_count(pairs[c][1], pairs[c][2], 1'b1, "first slot");
    end

    // Reset with S a shift, then send neighbours to one output in slot 0: inputs 2k and 2k+1
    // to output 2k+1, then inputs 2k+1 and 2k+2 to output 2k+2
    // An S entry that kept its shift edge through the reset would share an output with its
    // neighbour's identity edge, and its cycle would keep both.
    for (int c = 0; c < 2; c++) begin
      request_set shift;
      request_set neighbours;
      logic shifted;
      shift = no_requests();
      neighbours = no_requests();
      for (int i = 0; i < PORTS; i++) begin
        shift = add_request(shift, i, (i + 1) % PORTS);
        neighbours = add_request(neighbours, i, (c == 0) ? (i | 1) : ((i % 2 == 1) ? (i + 1) % PORTS : i));
      end
      repeat_requests(shift, 1000);
      wait_slots(6);
      shifted = model_checking && branches.size() == 1;
      for (int i = 0; i < PORTS && shifted; i++) begin
        shifted = branches[0].model.permutation[i] == 5'((i + 1) % PORTS);
      end
      checks++;
      if (!shifted) begin
        fail("S is not the shift before the reset");
      end
      note($sformatf("reset with S the shift, then neighbours on %s outputs in slot 0", (c == 0) ? "odd" : "even"));
      first_ready_requests = neighbours;
      strobe_on_ready = 1'b1;
      @(posedge clk);
      #0.3ns rst_n = 1'b0;
      repeat_slots = 0;
      wait_cycles(10);
      #0.3ns rst_n = 1'b1;
      wait_ready(100);
      wait_slots(2);
      wait_drained(20, "neighbours in slot 0");
    end

    // Keep S in the first decision after a reset: two abandoned slots queue (16, 16), then
    // input 15's request for output 16 makes a cycle with W_S = W_A + 1, so S^-1 must hold too
    note("reset, (16, 16) twice in abandoned slots, then 15>16 at F = 0");
    @(posedge clk);
    #0.3ns rst_n = 1'b0;
    abandon_train = 1'b1;
    repeat_requests(add_request(no_requests(), 16, 16), 2);
    wait_cycles(10);
    #0.3ns rst_n = 1'b1;
    wait_ready(100);
    wait_repeated(0);
    abandon_train = 1'b0;
    directed.push_back(add_request(no_requests(), 15, 16));
    wait_directed();
    wait_drained(20, "kept after reset");
    check_count(16, 16, 1'b1, "kept after reset");

    // Reset the core alone in mid-traffic
    configure(REG_CONTROL, 32'd2, "CONTROL");
    traffic = TRAFFIC_UNIFORM;
    load_permille = 700;
    wait_slots(60);
    note("core reset in mid-traffic");
    @(posedge clk);
    #0.3ns rst_n = 1'b0;
    ring_read(REG_ID, value, status);
    checks++;
    if (status != int'(STATUS_ERROR)) begin
      fail($sformatf("read during core reset answered %0d", status));
    end
    #0.3ns rst_n = 1'b1;
    wait_ready(100);
    wait_ring(3);
    expect_register(REG_CONTROL, 32'd3, '1, "CONTROL after core reset");
    check_drop_count("after core reset");
    wait_slots(60);

    // Reset the ring alone in mid-traffic
    configure(REG_CONTROL, 32'd2, "CONTROL");
    wait_slots(10);
    compared_before = slots_compared;
    note("ring reset in mid-traffic");
    @(posedge ring_clk);
    #2ns ring_rst_n = 1'b0;
    wait_ring(3);
    #1ns ring_rst_n = 1'b1;
    wait_slots(20);
    expect_register(REG_CONTROL, 32'd2, '1, "CONTROL after ring reset");
    wait_slots(20);
    checks++;
    if (!model_checking || slots_compared < compared_before + 40) begin
      fail("scheduling did not run on through the ring reset");
    end
    traffic = TRAFFIC_IDLE;
    wait_drained(300, "reset_first");
    for (int k = 0; k < 8; k++) begin
      check_count(random.below(PORTS), random.below(PORTS), 1'b1, "drained");
    end
    check_status("after resets");
  endtask

  // Ramp inputs 2k and 2k+1 together on output 2k+1 through a train, then let them take the
  // output from each other in live slots
  // The train steps each odd input's S-edge weight by one from zero. In the first live slot
  // the even input wins the tie, and its cycle takes A' exactly when that weight is right.
  task automatic ramp_pairs(int trained, int live, string label);
    request_set pairs;
    int changes;
    logic [31:0] holders;
    pairs = no_requests();
    for (int i = 0; i < PORTS; i++) begin
      pairs = add_request(pairs, i, i | 1);
    end
    note($sformatf("%s: inputs 2k and 2k+1 to output 2k+1, %0d abandoned slots, then %0d live", label,
                   trained, live));
    start_train(label);
    repeat_requests(pairs, trained + live);

    // Open the live slots at an even tie pointer
    while (repeat_slots > live || slot_index % 2 != 0) begin
      @(posedge clk);
    end
    abandon_train = 1'b0;
    note($sformatf("%s: live from slot %0d", label, slot_index));

    // Count the times an output changes hands in the live slots
    changes = 0;
    holders = '1;
    while (repeat_slots > 0) begin
      logic [31:0] now;
      wait_slots(1);
      if (model_checking && branches.size() == 1) begin
        for (int i = 0; i < PORTS; i++) begin
          now[i] = branches[0].model.permutation[i] == 5'(i | 1);
        end
        changes += $countones((now ^ holders) & 32'h5555_5555);
        holders = now;
      end
    end
    wait_slots(4);
    note($sformatf("%s: outputs changed hands %0d times", label, changes));
    checks++;
    if (changes < live) begin
      fail($sformatf("%s: outputs changed hands only %0d times in %0d live slots", label, changes, live));
    end
    for (int k = 0; k < 4; k++) begin
      int i;
      i = random.below(PORTS);
      check_count(i, i | 1, 1'b1, label);
    end
  endtask

  task automatic run_weights();
    int short_ramp;
    int long_ramp;
    short_ramp = 1978;
    long_ramp = 8180;
    void'($value$plusargs("short_ramp=%d", short_ramp));
    void'($value$plusargs("long_ramp=%d", long_ramp));
    bring_up();

    // Weights of about 2^11 in both registers, then about 2^13 in W
    ramp_pairs(short_ramp, 48, "short ramp");
    note("core reset to clear the queues");
    core_reset_pulse(10);
    ramp_pairs(long_ramp, 16, "long ramp");
    check_status("after the ramps");
  endtask

  task automatic run_ring_phase();
    logic [7:0] phases_seen;
    longint edge_cycles [$];
    int controls [8];
    longint slot0_c0;
    int disabled_output;
    phases_seen = '0;
    // Change the iteration count down and up; with one iteration built every value runs one, so
    // only the enable writes change the slots
    if (FALLBACK_ITERATIONS > 1) begin
      controls = '{1, 3, 0, 2, 1, 3, 0, 3};
    end else begin
      controls = '{0, 3, 0, 1, 0, 2, 0, 3};
    end
    disabled_output = 0;
    bring_up();
    traffic = TRAFFIC_UNIFORM;
    load_permille = 900;
    wait_slots(20);
    slot0_c0 = next_c0 - longint'(SLOT_CYCLES) * longint'(slot_index);
    for (int k = 0; k < 16; k++) begin
      logic [15:0] address;
      logic [31:0] value;
      string label;
      int target;
      int header_phase;
      longint header_cycle;
      int status;
      slot_config previous;
      previous = cfg_now;
      case (k % 4)
        0, 1: begin
          address = REG_CONTROL;
          value = 32'(controls[(k / 4) * 2 + k % 4]);
          label = $sformatf("CONTROL %0d to %0d", cfg_now.control, value);
        end
        2: begin
          disabled_output = random.below(PORTS);
          address = REG_OUTPUT_ENABLE;
          value = ~(32'h1 << disabled_output);
          label = $sformatf("output %0d disabled", disabled_output);
        end
        default: begin
          address = REG_OUTPUT_ENABLE;
          value = '1;
          label = $sformatf("output %0d enabled", disabled_output);
        end
      endcase

      // Aim the header at phase k mod 8, moved on by two in the second eight writes so that the enable
      // writes meet every phase too
      // The header is sampled at the ring edge after the one it is queued at. Four ring cycles are
      // 47 core cycles to within 0.01, so that edge's cycle follows from the edges four before.
      target = (k + 2 * (k / 8)) % 8;
      edge_cycles.delete();
      for (int tries = 0; tries < 64; tries++) begin
        @(posedge ring_clk);
        edge_cycles.push_back(cycle);
        if (edge_cycles.size() > 5) begin
          edge_cycles.delete(0);
        end
        if (edge_cycles.size() == 5 &&
            (cycle + edge_cycles[1] - edge_cycles[0] - slot0_c0) % SLOT_CYCLES == target) begin
          break;
        end
      end
      #1ns;
      header_cycle = -1;
      fork
        write_config(address, value, status);
        begin
          do begin
            @(posedge ring_clk);
          end while (ring.in_valid !== 1'b1);
          header_cycle = cycle;
        end
      join
      checks++;
      if (status != int'(STATUS_DONE)) begin
        fail($sformatf("%s: write answered %0d", label, status));
      end
      header_phase = int'((header_cycle - slot0_c0) % SLOT_CYCLES);
      if (!config_equivalent(cfg_now, previous)) begin
        phases_seen[header_phase] = 1'b1;
      end

      // Let the trace comparison settle which slot took the new value
      wait_slots(10);
      if (address == REG_CONTROL && iterations_run(cfg_now) == iterations_run(previous)) begin
        note($sformatf("%s: header at phase %0d, same iteration count in both", label, header_phase));
      end else if (model_checking) begin
        string firsts;
        firsts = "";
        foreach (branches[b]) begin
          firsts = {firsts, $sformatf(" %0d", branches[b].switch_slot)};
        end
        if (branches.size() == 1) begin
          note($sformatf("%s: header at phase %0d (cycle %0d), new value from slot%s (c0 %0d cycles after)",
                         label, header_phase, header_cycle, firsts,
                         slot0_c0 + SLOT_CYCLES * branches[0].switch_slot - header_cycle));
        end else begin
          note($sformatf("%s: header at phase %0d, readings still open, first new slot one of%s", label,
                         header_phase, firsts));
        end
      end
    end
    checks++;
    if (phases_seen != 8'hFF) begin
      fail($sformatf("header phases of the writes that change the slots covered 0x%02h, not all eight",
                     phases_seen));
    end
    traffic = TRAFFIC_IDLE;
    wait_drained(300, "ring_phase");
    check_status("after ring writes");
  endtask

  task automatic run_ring_reset();
    int cut_reads_done;
    int writes_landed;
    int writes_dropped;
    int first_answers_before;
    int id;
    int reads [6];
    int done_answers;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic lost;
    bring_up();

    // Build large counts on (i, 0) for inputs 0 to 15
    sending_inputs = 32'h0000_FFFF;
    traffic = TRAFFIC_HOTSPOT;
    hot_port = 0;
    hot_permille = 1000;
    load_permille = 1000;
    wait_slots(30);

    // Keep traffic clear of (16..24, 10), which stay at zero
    sending_inputs = '1;
    traffic = TRAFFIC_UNIFORM;
    load_permille = 600;
    spread = 8;
    cut_reads_done = 0;
    writes_landed = 0;
    writes_dropped = 0;
    first_answers_before = ring.first_cycle_answers;
    for (int k = 0; k < 20; k++) begin
      int gap;
      int fall_edges;
      int offset_ns;
      int hold_cycles;
      logic [31:0] control;
      logic [31:0] expected;
      logic [31:0] value;
      int status;
      string label;

      // Let the reset fall between the header and the data word, which comes during the reset
      // or after it
      gap = (7 * k) % 16;
      case (k % 4)
        0: fall_edges = gap;
        1: fall_edges = (gap > 0) ? gap - 1 : 0;
        2: fall_edges = 0;
        default: fall_edges = gap / 2;
      endcase
      offset_ns = 2 + 2 * (k % 4);
      hold_cycles = 2 + k % 2;
      label = $sformatf("data word %0d idle cycles behind, reset %0d ns after edge %0d for %0d cycles", gap,
                        offset_ns, fall_edges, hold_cycles);

      case (k % 5)
        0: begin
          // Cut a write of CONTROL, then read it in the first cycle
          note($sformatf("write of CONTROL cut, %s", label));
          control = (cfg_now.control == 3'd3) ? 32'd7 : 32'd3;
          cut_frame(frame_header(OP_WRITE, REG_CONTROL), control, gap, fall_edges, offset_ns, hold_cycles, id);
          ring_read(REG_CONTROL, value, status);
          expected = ring.lands_of[id] ? control : 32'(cfg_now.control);
          checks++;
          if (status != int'(STATUS_DONE) || value != expected) begin
            fail($sformatf("CONTROL read after a write of 0x%0h %s the core answered %0d with 0x%0h, expected 0x%0h",
                           control, ring.lands_of[id] ? string'("handed to") : string'("kept from"), status, value,
                           expected));
          end
          cfg_now.control = expected[2:0];
          writes_landed += ring.lands_of[id];
          writes_dropped += !ring.lands_of[id];
        end
        1: begin
          // Cut a read of CONTROL answered from held data, then write CONTROL in the first cycle
          note($sformatf("read of CONTROL answered done cut, %s", label));
          ring.transact(frame_header(OP_READ, REG_CONTROL), 32'd0, answer_header, answer_data, lost);
          wait_ring(12);
          cut_frame(frame_header(OP_READ, REG_CONTROL), 32'd0, gap, fall_edges, offset_ns, hold_cycles, id);
          control = (cfg_now.control == 3'd3) ? 32'd7 : 32'd3;
          ring.write_register(REG_CONTROL, control, status);
          checks++;
          if (status != int'(STATUS_DONE) || !ring.lands_of[ring.last_frame]) begin
            fail($sformatf("write of CONTROL after a ring reset answered %0d", status));
          end
          ring.wait_frame(id, answer_header, answer_data, lost);
          checks++;
          if (answer_header[31:30] == OP_RESPONSE) begin
            cut_reads_done++;
            if (answer_data != 32'(cfg_now.control)) begin
              fail($sformatf("read of CONTROL cut by a ring reset answered done with 0x%08h, CONTROL was 0x%0h",
                             answer_data, cfg_now.control));
            end
          end
          cfg_now.control = control[2:0];
          expect_register(REG_CONTROL, control, '1, "CONTROL after a write behind a ring reset");
        end
        2: begin
          // Cut a write for node 0x2A, then read a count
          note($sformatf("frame for node 0x2A cut, %s", label));
          cut_frame({OP_WRITE, 6'h2A, 4'd0, 4'd0, 16'h0040}, 32'h5500_0002, gap, fall_edges, offset_ns, hold_cycles,
                    id);
          read_count_after_reset(16 + k % 9, 10, "first read after ring reset");
        end
        3: begin
          // Cut a count read answered pending, then read ID and the count
          note($sformatf("read of a count cut, %s", label));
          cut_frame(frame_header(OP_READ, counter_address(k % 16, 0)), 32'd0, gap, fall_edges, offset_ns,
                    hold_cycles, id);
          expect_register(REG_ID, ID_VALUE, '1, "ID after a ring reset");
          check_count(k % 16, 0, 1'b0, "count after a ring reset");
        end
        default: begin
          // Cut a read for node 0x14, then read CONTROL
          note($sformatf("frame for node 0x14 cut, %s", label));
          cut_frame({OP_READ, 6'h14, 4'd0, 4'd0, REG_CONTROL}, 32'h1234_5678, gap, fall_edges, offset_ns,
                    hold_cycles, id);
          expect_register(REG_CONTROL, 32'(cfg_now.control), '1, "CONTROL after a ring reset");
        end
      endcase
    end
    note($sformatf("%0d accesses answered in the first cycle after a ring reset, %0d cut reads answered done",
                   ring.first_cycle_answers - first_answers_before, cut_reads_done));
    note($sformatf("%0d cut writes handed to the core, %0d dropped", writes_landed, writes_dropped));
    checks++;
    if (ring.first_cycle_answers - first_answers_before < 8 || cut_reads_done < 2 || writes_landed == 0 ||
        writes_dropped == 0) begin
      fail("too few accesses in the first cycle after a reset, cut reads answered done, or cut writes of each kind");
    end

    // Cut a write for node 0x2A upstream of the block, with its data word after the reset, then
    // read ID every 20 ring cycles
    note("ring reset 2 ns after header 0x6A000040, its data word 8 idle cycles behind it");
    cut_frame(32'h6A00_0040, 32'h0000_0000, 8, 0, 2, 2, id);
    for (int n = 0; n < 6; n++) begin
      reads[n] = ring.queue_frame(32'h9500_0000, 32'd0, 0, (n == 0) ? 0 : 18);
    end
    done_answers = 0;
    for (int n = 0; n < 6; n++) begin
      ring.wait_frame(reads[n], answer_header, answer_data, lost);
      checks++;
      if (lost || answer_header[23:20] == STATUS_NONE) begin
        fail($sformatf("ID read %0d behind the cut frame came back 0x%08h, not answered", n, answer_header));
      end else if (answer_header[23:20] == STATUS_DONE) begin
        done_answers++;
        if (answer_data != ID_VALUE) begin
          fail($sformatf("ID read %0d behind the cut frame answered done with 0x%08h", n, answer_data));
        end
      end
    end
    checks++;
    if (done_answers == 0) begin
      fail("no ID read behind the cut frame answered done");
    end

    // Send a frame for node 0x2A that looks like a write to INPUT_ENABLE in its data word, and a
    // frame whose header is 0
    id = ring.queue_frame(32'h6A00_0040, 32'h5500_0002, 0, 4);
    ring.wait_frame(id, answer_header, answer_data, lost);
    checks++;
    if (lost || answer_header != 32'h6A00_0040 || answer_data != 32'h5500_0002) begin
      fail($sformatf("frame 0x6A000040 0x55000002 came back 0x%08h 0x%08h", answer_header, answer_data));
    end
    id = ring.queue_frame(32'h0000_0000, 32'h0000_0000, 0, 4);
    ring.wait_frame(id, answer_header, answer_data, lost);
    expect_register(REG_INPUT_ENABLE, '1, '1, "INPUT_ENABLE after a frame with header 0");

    // Cut a frame for node 0x2A between its header and the data word at the next edge, for the
    // nodes downstream
    for (int n = 0; n < 2; n++) begin
      note($sformatf("ring reset for %0d cycles between header 0x6A000040 and its data word", 2 + n));
      cut_frame(32'h6A00_0040, 32'h0000_A5A5, 0, 0, 2 + 5 * n, 2 + n, id);
      void'(ring.queue_frame(32'h6A00_0013, 32'h0000_0001, 0, 0));
      for (int m = 0; m < 4; m++) begin
        void'(ring.queue_frame({OP_READ, 6'h2A, 4'd0, 4'd0, 16'(m)}, 32'd0, m, 2));
      end
      expect_register(REG_ID, ID_VALUE, '1, "ID behind frames for node 0x2A");
    end

    // Reset the ring in scan test mode, where the node takes its reset straight from the port
    note("ring reset with test_mode high, in a frame for node 0x14");
    test_mode = 1'b1;
    cut_frame({OP_READ, 6'h14, 4'd0, 4'd0, REG_ID}, 32'h0000_5A5A, 6, 1, 2, 2, id);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a ring reset in test mode");
    test_mode = 1'b0;
    wait_ring(4);
    expect_register(REG_CONTROL, 32'(cfg_now.control), '1, "CONTROL after a ring reset in test mode");

    // Send a whole frame for this node inside a ring reset in test mode, which it must pass unanswered
    note("ring reset with test_mode high around a read of ID");
    test_mode = 1'b1;
    while (ring.send_word.size() > 0) begin
      @(posedge ring_clk);
    end
    #2ns ring_rst_n = 1'b0;
    wait_ring(1);
    id = ring.queue_frame({OP_READ, NODE_ADDRESS, 4'd0, 4'd0, REG_ID}, 32'd0, 0, 0);
    while (ring.send_word.size() > 0) begin
      @(posedge ring_clk);
    end
    wait_ring(2);
    #1ns ring_rst_n = 1'b1;
    wait_ring(2);
    test_mode = 1'b0;
    wait_ring(4);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a read inside a ring reset in test mode");

    // Check that every frame left the block whole
    traffic = TRAFFIC_IDLE;
    wait_ring(4);
    checks++;
    if (ring.downstream_odd || ring.downstream_header.size() != 0) begin
      fail($sformatf("frames left the block cut: %0d pairs out, %0d frames sent", ring.downstream_pairs,
                     ring.frames_sent));
    end
    checks++;
    if (!model_checking) begin
      fail("trace comparison did not run through the ring resets");
    end
    check_status("after ring resets");
  endtask

  task automatic run_core_reset();
    bring_up();
    traffic = TRAFFIC_UNIFORM;
    load_permille = 500;
    spread = 8;
    for (int pass = 0; pass < 2; pass++) begin
      for (int phase = 0; phase < 8; phase++) begin
        int held;
        logic [31:0] answer_header;
        logic [31:0] answer_data;
        logic lost;
        logic [31:0] value;
        int status;
        request_set requests;
        held = pass * 8 + phase;

        // Queue cells on (0..15, 0), then leave a readback of one pending
        requests = no_requests();
        for (int i = 0; i < 16; i++) begin
          requests = add_request(requests, i, 0);
        end
        repeat (3) begin
          directed.push_back(requests);
        end
        wait_directed();
        ring.transact(frame_header(OP_READ, counter_address(held, 0)), 32'd0, answer_header, answer_data, lost);
        checks++;
        if (lost || answer_header[23:20] != STATUS_PENDING) begin
          fail($sformatf("readback before core reset answered 0x%08h", answer_header));
        end

        // Reset with the strobe running, and access the ring during it
        wait_cycles(random.below(8));
        #0.3ns rst_n = 1'b0;
        ring_read(REG_ID, value, status);
        checks++;
        if (status != int'(STATUS_ERROR)) begin
          fail($sformatf("read during core reset answered %0d", status));
        end

        // Release at this phase of the strobe
        while (((cycle + 1 - strobe_next) % SLOT_CYCLES + SLOT_CYCLES) % SLOT_CYCLES != phase) begin
          @(posedge clk);
        end
        if (pass == 1) begin
          strobe_on_ready = 1'b1;
          first_ready_requests = add_request(no_requests(), 16 + phase, 5);
        end
        #0.3ns rst_n = 1'b1;
        note($sformatf("core reset released at strobe phase %0d%s", phase,
                       pass == 1 ? ", strobe and request in the first ready cycle" : ""));
        while (gnt_ready !== 1'b1) begin
          @(posedge clk);
        end
        read_count_after_reset(held, 0, "first read after gnt_ready");
        check_status("after core reset");
      end
    end

    // Reset the core from 0 to 50 ns after the ring edge of a read's data word, which covers the
    // core's acknowledge and the cycles in which the node's synchronized acknowledge is high
    // The ring node's assertion holds the core's answer still while that acknowledge is high.
    note("core resets around read acknowledges");
    for (int k = 0; k < 21; k++) begin
      logic [15:0] address;
      logic [31:0] value;
      int status;
      int words;
      logic read_done;
      logic reset_done;
      case (k % 4)
        0: address = REG_ID;
        1: address = REG_CONTROL;
        2: address = REG_STATUS;
        default: address = counter_address(k % 16, 0);
      endcase
      read_done = 1'b0;
      reset_done = 1'b0;
      words = 0;
      fork
        begin
          ring_read(address, value, status);
          read_done = 1'b1;
        end
        begin
          while (words < 2 && !read_done) begin
            @(posedge ring_clk);
            words += (ring.in_valid === 1'b1);
          end
          if (!read_done) begin
            #(k * 2.5ns);
            @(posedge clk);
            #0.3ns rst_n = 1'b0;
            reset_done = 1'b1;
            wait_cycles(2 + k % 3);
            #0.3ns rst_n = 1'b1;
          end
        end
      join
      checks++;
      if (!reset_done) begin
        fail($sformatf("read of 0x%04h ended before its data word was sent", address));
      end else if (status == int'(STATUS_DONE) && address == REG_ID && value != ID_VALUE) begin
        fail($sformatf("ID read across a core reset answered done with 0x%08h", value));
      end else if (status == int'(STATUS_DONE) && address == REG_CONTROL && value != 32'd3) begin
        fail($sformatf("CONTROL read across a core reset answered done with 0x%08h", value));
      end else if (status != int'(STATUS_DONE) && status != int'(STATUS_ERROR)) begin
        fail($sformatf("read of 0x%04h across a core reset answered %0d", address, status));
      end
      note($sformatf("core reset %0.1f ns after the data word of a read of 0x%04h: answered %0d", k * 2.5,
                     address, status));

      // Let the node see the core ready again
      wait_ready(100);
      wait_ring(3);
    end

    traffic = TRAFFIC_IDLE;
    wait_drained(300, "core_reset");
    for (int k = 0; k < 8; k++) begin
      check_count(random.below(16), 0, 1'b1, "drained");
    end
  endtask

  task automatic run_strobe();
    bring_up();
    traffic = TRAFFIC_UNIFORM;
    load_permille = 700;
    spread = 4;
    noise_permille = 300;
    skip_strobe_permille = 100;
    wait_slots(80);
    check_status("missing strobes and noise only");
    for (int k = 0; k < 14; k++) begin
      int offset;
      offset = 1 + k % 7;
      wait_slots(10);
      @(posedge clk);
      extra_strobes.push_back(next_c0 + offset);
      if (k == 13) begin
        extra_strobes.push_back(next_c0 + offset + 3);
      end
    end
    wait_slots(10);
    note($sformatf("%0d strobes out of phase, %0d missing", out_of_phase_strobes, missing_strobes));
    check_status("after out-of-phase strobes");
    check_status("sticky");
    clear_status();
    check_status("after clear");
    traffic = TRAFFIC_IDLE;
    skip_strobe_permille = 0;
    wait_drained(400, "strobe");
    for (int i = 0; i < PORTS; i++) begin
      check_count(i, (i + random.below(4)) % PORTS, 1'b0, "drained");
    end
  endtask

  task automatic run_ports();
    logic [31:0] value;
    int status;
    logic [31:0] header;
    logic [31:0] answer_header;
    logic [31:0] answer_data;
    logic lost;
    int served_before;
    int windows_before;
    int busy_answers;
    bring_up();

    note("register reset values");
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CONTROL, 32'd3, '1, "CONTROL");
    expect_register(REG_INPUT_ENABLE, '1, '1, "INPUT_ENABLE");
    expect_register(REG_OUTPUT_ENABLE, '1, '1, "OUTPUT_ENABLE");
    expect_register(REG_STATUS, 32'h100, '1, "STATUS");
    expect_register(REG_DROP_COUNT, 32'd0, '1, "DROP_COUNT");

    note("unknown addresses and read-only fields");
    for (int k = 0; k < 4; k++) begin
      logic [15:0] address;
      address = (k == 0) ? 16'h0006 : (k == 1) ? 16'h0FFF : (k == 2) ? 16'h1400 : 16'hFFFF;
      ring_read(address, value, status);
      checks++;
      if (status != int'(STATUS_ERROR)) begin
        fail($sformatf("read of unknown address 0x%04h answered %0d", address, status));
      end
    end
    // Write an unknown address, which is answered done and changes nothing
    ring.write_register(16'h0006, 32'd1, status);
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("write of unknown address answered %0d", status));
    end
    ring.write_register(REG_ID, 32'd0, status);
    checks++;
    if (status != int'(STATUS_DONE)) begin
      fail($sformatf("write of read-only ID answered %0d", status));
    end
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    configure(REG_CONTROL, 32'hFFFF_FFFF, "CONTROL");
    expect_register(REG_CONTROL, 32'd7, '1, "CONTROL unlisted bits");
    configure(REG_CONTROL, 32'd3, "CONTROL");
    write_register(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_register(REG_STATUS, 32'h100, '1, "STATUS after writing ones");

    note("frames that pass unchanged");
    header = {OP_READ, 6'h14, 4'd0, 4'd0, REG_CONTROL};
    ring.transact(header, 32'h1234_5678, answer_header, answer_data, lost);
    checks++;
    if (lost || answer_header != header || answer_data != 32'h1234_5678) begin
      fail($sformatf("frame for node 0x14 came back 0x%08h 0x%08h", answer_header, answer_data));
    end
    header = {OP_WRITE, NODE_ADDRESS, 4'd2, 4'd5, REG_CONTROL};
    ring.transact(header, 32'd1, answer_header, answer_data, lost);
    checks++;
    if (lost || answer_header != header || answer_data != 32'd1) begin
      fail($sformatf("answered write came back 0x%08h 0x%08h", answer_header, answer_data));
    end
    expect_register(REG_CONTROL, 32'd3, '1, "CONTROL after an answered frame");

    note("busy answers and held read data");
    ring.transact(frame_header(OP_READ, REG_ID), 32'd0, answer_header, answer_data, lost);
    busy_answers = 0;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring.transact(frame_header(OP_WRITE, REG_CONTROL), 32'd3, answer_header, answer_data, lost);
      if (answer_header[23:20] != STATUS_BUSY) begin
        break;
      end
      busy_answers++;
    end
    checks++;
    if (lost || answer_header[23:20] != STATUS_DONE) begin
      fail($sformatf("write after a pending read answered 0x%08h", answer_header));
    end
    note($sformatf("%0d busy answers before the write was taken", busy_answers));
    ring.transact(frame_header(OP_READ, REG_CONTROL), 32'd0, answer_header, answer_data, lost);
    wait_ring(12);
    ring.transact(frame_header(OP_READ, REG_INPUT_ENABLE), 32'd0, answer_header, answer_data, lost);
    checks++;
    if (lost || answer_header[23:20] != STATUS_PENDING) begin
      fail($sformatf("read of another address with data held answered 0x%08h", answer_header));
    end
    wait_ring(12);
    ring.transact(frame_header(OP_READ, REG_INPUT_ENABLE), 32'd0, answer_header, answer_data, lost);
    checks++;
    if (lost || answer_header[23:20] != STATUS_DONE || answer_data != '1) begin
      fail($sformatf("held read came back 0x%08h 0x%08h", answer_header, answer_data));
    end
    ring.transact(frame_header(OP_READ, REG_CONTROL), 32'd0, answer_header, answer_data, lost);
    checks++;
    if (lost || answer_header[23:20] != STATUS_PENDING) begin
      fail($sformatf("dropped read data was still served: 0x%08h", answer_header));
    end
    expect_register(REG_CONTROL, 32'd3, '1, "CONTROL");
    ring.transact(frame_header(OP_READ, REG_CONTROL), 32'd0, answer_header, answer_data, lost);
    wait_ring(12);
    configure(REG_CONTROL, 32'd3, "CONTROL write to the held address");
    ring.transact(frame_header(OP_READ, REG_CONTROL), 32'd0, answer_header, answer_data, lost);
    checks++;
    if (lost || answer_header[23:20] != STATUS_PENDING) begin
      fail($sformatf("read data held across a write to its address: 0x%08h", answer_header));
    end
    expect_register(REG_CONTROL, 32'd3, '1, "CONTROL");

    note("bad request parity");
    traffic = TRAFFIC_UNIFORM;
    load_permille = 500;
    bad_parity_permille = 150;
    wait_slots(40);
    traffic = TRAFFIC_IDLE;
    bad_parity_permille = 0;
    wait_slots(4);
    check_drop_count("bad parity");
    check_status("bad parity");
    clear_status();
    check_status("cleared");

    note("requests outside c0");
    noise_permille = 800;
    wait_slots(30);
    noise_permille = 0;
    wait_slots(2);
    check_status("noise only");
    check_drop_count("noise only");
    clear_drop_count();
    check_drop_count("cleared");

    note("disabled input with a large queue");
    sending_inputs = 32'h0000_0030;
    traffic = TRAFFIC_HOTSPOT;
    hot_port = 9;
    hot_permille = 1000;
    load_permille = 1000;
    wait_slots(40);
    configure(REG_INPUT_ENABLE, ~(32'h1 << 4), "disable input 4");
    sending_inputs = 32'h0000_00F0;
    load_permille = 500;
    wait_slots(4);
    served_before = output_served[9];
    windows_before = windows_live;
    wait_slots(30);
    note($sformatf("output 9 served in %0d of %0d slots with input 4 disabled", output_served[9] - served_before,
                   windows_live - windows_before));
    checks++;
    if (output_served[9] - served_before < windows_live - windows_before - 1) begin
      fail("output 9 starved behind the disabled input 4");
    end
    check_count(4, 9, 1'b1, "disabled input");
    traffic = TRAFFIC_IDLE;
    configure(REG_INPUT_ENABLE, '1, "enable input 4");
    wait_drained(200, "input 4 enabled again");
    check_count(4, 9, 1'b1, "input 4 drained");
    check_count(5, 9, 1'b1, "input 5 drained");

    note("disabled output with queued cells");
    sending_inputs = 32'h0000_00FF;
    traffic = TRAFFIC_HOTSPOT;
    hot_port = 12;
    wait_slots(10);
    configure(REG_OUTPUT_ENABLE, ~(32'h1 << 12), "disable output 12");
    sending_inputs = '1;
    traffic = TRAFFIC_UNIFORM;
    load_permille = 500;
    wait_slots(4);
    served_before = output_served[12];
    wait_slots(30);
    checks++;
    if (output_served[12] != served_before) begin
      fail("disabled output 12 was granted");
    end
    check_count(0, 12, 1'b1, "disabled output");
    check_count(1, 12, 1'b1, "disabled output");
    traffic = TRAFFIC_IDLE;
    configure(REG_OUTPUT_ENABLE, '1, "enable output 12");
    wait_drained(200, "output 12 enabled again");
    check_count(0, 12, 1'b1, "output 12 drained");

    // Make each shift of the inputs S in turn, queue a cell on every S edge in the slot after,
    // and disable every output before the slots run again, so that every input's S edge to
    // every output meets a disabled output once; then the same with every input disabled
    note("disabled ports under queued S edges of every shift");
    for (int shift = 0; shift <= PORTS; shift++) begin
      request_set shifted;
      logic [15:0] address;
      string label;
      shifted = no_requests();
      for (int i = 0; i < PORTS; i++) begin
        shifted = add_request(shifted, i, (i + shift) % PORTS);
      end
      address = (shift < PORTS) ? REG_OUTPUT_ENABLE : REG_INPUT_ENABLE;
      label = (shift < PORTS) ? $sformatf("outputs disabled under shift %0d", shift) : "inputs disabled";
      traffic = TRAFFIC_IDLE;
      wait_drained(100, label);
      repeat_requests(shifted, 2);
      wait_repeated(0);
      abandon_train = 1'b1;
      configure(address, '0, label);
      abandon_train = 1'b0;
      wait_slots(4);
      configure(address, '1, label);
      wait_drained(100, label);
    end
    check_drop_count("after enables");
    clear_drop_count();
    check_drop_count("cleared");
    check_status("end of ports");
  endtask

  //--------------------------------------------------------------------
  // Run selection

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    ring.trace = $test$plusargs("ring_trace");
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    restart_model();
    note($sformatf("seed %0d, clk period %0.3f ns, model built with %0d fallback iterations", seed, period_ns,
                   FALLBACK_ITERATIONS));

    // Assert both resets with an edge from unknown, so that a four-state
    // simulator runs the asynchronous reset paths
    #0.1ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    case (test_name)
      "workload": run_workload();
      "hotspot": run_hotspot();
      "drain": run_drain();
      "perm_change": run_perm_change();
      "reset_first": run_reset_first();
      "ring_phase": run_ring_phase();
      "ring_reset": run_ring_reset();
      "core_reset": run_core_reset();
      "strobe": run_strobe();
      "ports": run_ports();
      "weights": run_weights();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_model_health();
    finish_run();
  end

endmodule
