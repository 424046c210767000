// Reference model self-check

module model_check;
  timeunit 1ns;
  timeprecision 1ps;
  import sched_model_pkg::*;

  int cases_passed;
  int cases_failed;
  int case_errors;
  string case_name;
  string corrupt;
  int unsigned random_state;

  typedef struct {
    bit [31:0] valid;
    bit [4:0] dest[32];
    bit [31:0] parity_ok;
    bit [31:0] en_in;
    bit [31:0] en_out;
    int iterations;
    int eco_code;
  } slot_input_t;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    case_errors = 0;
    $display("model_check: %s", name);
  endfunction

  function automatic void check(bit condition, string what);
    if (condition)
      return;
    case_errors++;
    if (case_errors <= 10)
      $display("FAIL %s: %s", case_name, what);
  endfunction

  function automatic void end_case();
    if (case_errors == 0) begin
      cases_passed++;
    end else begin
      cases_failed++;
      $display("model_check: %s failed with %0d errors", case_name, case_errors);
    end
  endfunction

  function automatic void clear_input(output slot_input_t slot);
    slot.valid = '0;
    for (int i = 0; i < PORTS; i++)
      slot.dest[i] = '0;
    slot.parity_ok = '1;
    slot.en_in = '1;
    slot.en_out = '1;
    slot.iterations = 3;
    slot.eco_code = 0;
  endfunction

  function automatic void request(ref slot_input_t slot, input int source, input int target);
    slot.valid[source] = 1;
    slot.dest[source] = port_t'(target);
  endfunction

  function automatic void start(sched_model model, slot_input_t slot);
    model.start_slot(slot.valid, slot.dest, slot.parity_ok, slot.en_in, slot.en_out,
                     slot.iterations, slot.eco_code);
  endfunction

  function automatic void idle(sched_model model, int slots);
    slot_input_t slot;
    clear_input(slot);
    for (int n = 0; n < slots; n++)
      start(model, slot);
  endfunction

  function automatic bit granted(sched_model model, int source, int target);
    bit [31:0] valid;
    bit [4:0] port[32];
    model.get_issued(valid, port);
    return valid[source] && int'(port[source]) == target;
  endfunction

  // Build p with the given cycles from S and return A' = S o p^-1
  function automatic void arrival_for_cycles(input port_t permutation[PORTS], input port_t p[PORTS],
                                             output port_t arrival[PORTS],
                                             output port_t arrival_inverse[PORTS]);
    for (int i = 0; i < PORTS; i++)
      arrival[p[i]] = permutation[i];
    for (int i = 0; i < PORTS; i++)
      arrival_inverse[arrival[i]] = port_t'(i);
  endfunction

  // Check the merge arithmetic on hand-built cycles
  task automatic test_merge_arithmetic();
    port_t identity[PORTS];
    port_t p[PORTS];
    port_t arrival[PORTS];
    port_t arrival_inverse[PORTS];
    int difference[PORTS];
    port_t leader[PORTS];
    longint sum[PORTS];
    bit [31:0] take;
    int steps[5] = '{-1, 0, 1, 3, 4};

    begin_case("merge arithmetic, two-input swap and equal weights");
    for (int i = 0; i < PORTS; i++) begin
      identity[i] = port_t'(i);
      p[i] = port_t'(i);
      difference[i] = 0;
    end
    p[0] = 1;
    p[1] = 0;
    arrival_for_cycles(identity, p, arrival, arrival_inverse);
    check(arrival[0] == 1 && arrival[1] == 0, "swap A'");
    difference[0] = 0 - 5;
    difference[1] = 0 - 5;
    take = merge_decision(identity, arrival_inverse, difference, 0);
    check(take[0] && take[1], "Q(0,1) = Q(1,0) = 5 over zeros must take A'");
    cycle_sums(identity, arrival_inverse, difference, leader, sum);
    check(leader[1] == 0 && sum[0] == -11, $sformatf("swap F = %0d, want -11", sum[0]));
    difference[0] = 5 - 4;
    difference[1] = 3 - 4;
    take = merge_decision(identity, arrival_inverse, difference, 0);
    check(take[0] && take[1], "equal weights take A' in the base");
    for (int code = 0; code < 4; code++) begin
      take = merge_decision(identity, arrival_inverse, difference, eco_threshold(code));
      check(!take[0] && !take[1], $sformatf("equal weights keep S under code %0d", code));
    end
    end_case();

    begin_case("merge arithmetic, cycles of 1, 2 and 32 inputs");
    foreach (steps[s]) begin
      for (int length = 1; length <= 32; length = length == 1 ? 2 : (length == 2 ? 32 : 64)) begin
        for (int high = 0; high < 2; high++) begin
          int step;
          step = steps[s];
          // A cycle of one has W_A = W_S
          if (length == 1 && step != 0)
            continue;
          for (int i = 0; i < PORTS; i++) begin
            p[i] = port_t'(i);
            difference[i] = 0;
          end
          for (int i = 0; i < length; i++)
            p[i] = port_t'((i + 1) % length);
          arrival_for_cycles(identity, p, arrival, arrival_inverse);
          // Spread W_S and W_A over the cycle at the extremes of the count range
          for (int i = 0; i < length; i++)
            difference[i] = high != 0 ? ((i % 2 != 0) ? -int'(COUNT_MAX) : int'(COUNT_MAX)) : 0;
          if (length % 2 == 1 && high != 0)
            difference[0] = 0;
          difference[0] -= step;
          cycle_sums(identity, arrival_inverse, difference, leader, sum);
          check(sum[0] == -longint'(step) - 1, $sformatf("length %0d step %0d: F = %0d", length, step, sum[0]));
          take = merge_decision(identity, arrival_inverse, difference, 0);
          for (int i = 0; i < PORTS; i++) begin
            bit want;
            want = i < length ? step >= 0 : 1;
            check(take[i] == want, $sformatf("length %0d step %0d high %0d input %0d", length, step, high, i));
            if (i < length)
              check(leader[i] == 0, "leader is the lowest input");
            else
              check(int'(leader[i]) == i, "untouched inputs lead themselves");
          end
          for (int code = 0; code < 4; code++) begin
            int m;
            m = code == 3 ? 4 : code;
            take = merge_decision(identity, arrival_inverse, difference, eco_threshold(code));
            check(take[0] == (length > 1 ? step >= (m > 1 ? m : 1) : 0),
                  $sformatf("ECO code %0d length %0d step %0d", code, length, step));
          end
        end
      end
    end

    // Whole 32-cycle at full counts on both sides
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'((i + 1) % PORTS);
    arrival_for_cycles(identity, p, arrival, arrival_inverse);
    for (int i = 0; i < PORTS; i++)
      difference[i] = int'(COUNT_MAX);
    cycle_sums(identity, arrival_inverse, difference, leader, sum);
    check(sum[0] == 32 * longint'(COUNT_MAX) - 1, "largest positive F");
    for (int i = 0; i < PORTS; i++)
      difference[i] = -int'(COUNT_MAX);
    cycle_sums(identity, arrival_inverse, difference, leader, sum);
    check(sum[0] == -32 * longint'(COUNT_MAX) - 1, "largest negative F");
    end_case();

    begin_case("merge arithmetic, several cycles in one slot");
    for (int i = 0; i < PORTS; i++) begin
      p[i] = port_t'(i);
      difference[i] = 0;
    end
    // Cycles {3, 9}, {4, 7, 30} and {10 .. 20}
    p[3] = 9;
    p[9] = 3;
    p[4] = 7;
    p[7] = 30;
    p[30] = 4;
    for (int i = 10; i <= 20; i++)
      p[i] = port_t'(i == 20 ? 10 : i + 1);
    arrival_for_cycles(identity, p, arrival, arrival_inverse);
    difference[3] = 2;
    difference[9] = -1;
    difference[4] = -3;
    difference[30] = 3;
    difference[15] = -7;
    difference[20] = 6;
    take = merge_decision(identity, arrival_inverse, difference, 0);
    cycle_sums(identity, arrival_inverse, difference, leader, sum);
    check(leader[9] == 3 && leader[30] == 4 && leader[17] == 10, "leaders");
    check(sum[3] == 0 && sum[4] == -1 && sum[10] == -2, "sums");
    check(!take[3] && !take[9], "cycle {3, 9} keeps S");
    check(take[4] && take[7] && take[30], "cycle {4, 7, 30} takes A'");
    check(take[10] && take[20], "cycle {10 .. 20} takes A'");
    end_case();
  endtask

  // Check the swap, equal weights and a 32-cycle through the whole model
  task automatic test_model_merges();
    sched_model model;
    slot_input_t slot;
    bit [4:0] perm[32];
    int steps[5] = '{-1, 0, 1, 3, 4};

    begin_case("two-input swap with Q(0,1) = Q(1,0) = 5 over empty S edges");
    model = new(3);
    model.preload_count(0, 1, 4);
    model.preload_count(1, 0, 4);
    clear_input(slot);
    request(slot, 0, 1);
    request(slot, 1, 0);
    start(model, slot);
    model.get_perm(perm);
    check(model.count(0, 1) == 5 && model.count(1, 0) == 5, "merge view counts");
    check(model.get_cycle_sum(0) == -11, $sformatf("F = %0d", model.get_cycle_sum(0)));
    if (corrupt == "swap")
      check(perm[0] == 0 && perm[1] == 1, "deliberately wrong expectation");
    else
      check(perm[0] == 1 && perm[1] == 0, "S takes the swap");
    idle(model, 1);
    check(granted(model, 0, 1) && granted(model, 1, 0), "both swap edges issued");
    end_case();

    begin_case("equal weights take A' in the base and keep S under the ECO rule");
    for (int eco = 0; eco < 2; eco++) begin
      model = new(3);
      model.enable_eco(eco != 0);
      model.preload_count(0, 0, 5);
      model.preload_count(1, 1, 5);
      model.preload_count(0, 1, 4);
      model.preload_count(1, 0, 4);
      clear_input(slot);
      request(slot, 0, 1);
      request(slot, 1, 0);
      start(model, slot);
      model.get_perm(perm);
      if (eco != 0)
        check(perm[0] == 0 && perm[1] == 1, "ECO keeps S on a tie");
      else
        check(perm[0] == 1 && perm[1] == 0, "base takes A' on a tie");
    end
    end_case();

    begin_case("32-input cycle through the whole model");
    foreach (steps[s]) begin
      for (int code = -1; code < 4; code++) begin
        bit want;
        model = new(3);
        model.enable_eco(code >= 0);
        for (int i = 0; i < PORTS; i++) begin
          model.preload_count(i, i, 2);
          model.preload_count(i, (i + 31) % PORTS, 1);
        end
        model.preload_count(0, 31, 1 + steps[s]);
        clear_input(slot);
        slot.eco_code = code < 0 ? 0 : code;
        for (int i = 0; i < PORTS; i++)
          request(slot, i, (i + 31) % PORTS);
        start(model, slot);
        model.get_perm(perm);
        want = code < 0 ? steps[s] >= 0 : steps[s] >= eco_threshold(code);
        check(model.get_cycle_sum(0) == -longint'(steps[s]) - 1, $sformatf("step %0d F", steps[s]));
        for (int i = 0; i < PORTS; i++)
          check(int'(perm[i]) == (want ? (i + 31) % PORTS : i),
                $sformatf("step %0d code %0d input %0d", steps[s], code, i));
      end
    end
    end_case();

    begin_case("cycles of one keep S and issue every non-empty edge");
    model = new(3);
    for (int i = 0; i < PORTS; i++)
      model.preload_count(i, i, 3);
    idle(model, 2);
    model.get_perm(perm);
    for (int i = 0; i < PORTS; i++) begin
      check(int'(perm[i]) == i, "S stays the identity");
      check(granted(model, i, i), "S edge issued");
    end
    check(model.get_take_arrival() == '1, "self-cycles take their own edge");
    end_case();

    begin_case("full counts: tie and one cell short");
    for (int step = 0; step > -2; step--) begin
      model = new(3);
      model.preload_count(0, 0, COUNT_MAX);
      model.preload_count(1, 1, COUNT_MAX);
      model.preload_count(0, 1, COUNT_MAX - 1);
      model.preload_count(1, 0, COUNT_MAX - 1 + step);
      clear_input(slot);
      request(slot, 0, 1);
      request(slot, 1, 0);
      start(model, slot);
      model.get_perm(perm);
      check(model.get_cycle_sum(0) == -longint'(step) - 1, "F at full counts");
      check((perm[0] == 1) == (step == 0), $sformatf("step %0d decision", step));
    end
    end_case();
  endtask

  // Check requests, ties, completion and saturation
  task automatic test_arrivals();
    sched_model model;
    slot_input_t slot;
    bit [31:0] partial;
    bit [4:0] arrival[32];
    bit [4:0] arrival_inverse[32];
    int unsigned weight[32];
    int pointers[4] = '{0, 6, 21, 38};
    int winners[4] = '{5, 20, 5, 20};

    begin_case("tie pointer and heavier request");
    foreach (pointers[k]) begin
      model = new(3);
      idle(model, pointers[k]);
      clear_input(slot);
      request(slot, 5, 7);
      request(slot, 20, 7);
      start(model, slot);
      model.get_arrival(partial, arrival, arrival_inverse);
      check(model.tie_pointer() == pointers[k] % 32, "tie pointer counts started slots");
      check(partial[winners[k]] && arrival[winners[k]] == 7 && !partial[25 - winners[k]],
            $sformatf("pointer %0d: input %0d wins", pointers[k], winners[k]));
    end
    model = new(3);
    idle(model, 6);
    model.preload_count(5, 7, 3);
    clear_input(slot);
    request(slot, 5, 7);
    request(slot, 20, 7);
    start(model, slot);
    model.get_arrival(partial, arrival, arrival_inverse);
    model.get_request_weights(weight);
    check(weight[5] == 4 && weight[20] == 1, "request weights include the increment");
    check(partial[5] && !partial[20], "heavier input wins over the pointer");
    end_case();

    begin_case("completion pairs leftovers in index order");
    model = new(3);
    clear_input(slot);
    request(slot, 0, 3);
    request(slot, 1, 3);
    request(slot, 2, 0);
    start(model, slot);
    model.get_arrival(partial, arrival, arrival_inverse);
    check(partial == 32'b101, "A(t) holds inputs 0 and 2");
    check(arrival[0] == 3 && arrival[2] == 0 && arrival[1] == 1 && arrival[3] == 2,
          "A' of inputs 0 to 3");
    for (int i = 4; i < PORTS; i++)
      check(int'(arrival[i]) == i, "A' of the rest");
    for (int i = 0; i < PORTS; i++)
      check(int'(arrival_inverse[arrival[i]]) == i, "A'^-1");
    end_case();

    begin_case("acceptance: parity, enables and drop count");
    model = new(3);
    clear_input(slot);
    request(slot, 0, 4);
    slot.parity_ok[0] = 0;
    request(slot, 1, 2);
    slot.en_out[2] = 0;
    request(slot, 3, 6);
    slot.en_in[3] = 0;
    request(slot, 4, 9);
    slot.parity_ok[5] = 0;
    start(model, slot);
    check(model.dropped_count() == 3, $sformatf("dropped %0d, want 3", model.dropped_count()));
    check(model.request_parity(), "parity flag");
    check(model.count(4, 9) == 1 && model.count(0, 4) == 0 && model.count(1, 2) == 0 &&
          model.count(3, 6) == 0, "only the good request counts");
    model = new(3);
    clear_input(slot);
    slot.parity_ok[5] = 0;
    start(model, slot);
    check(!model.request_parity() && model.dropped_count() == 0, "an invalid request is never checked");
    end_case();

    begin_case("saturation at 2^20-1");
    model = new(3);
    model.preload_count(6, 2, COUNT_MAX - 1);
    clear_input(slot);
    request(slot, 6, 2);
    start(model, slot);
    check(model.count(6, 2) == COUNT_MAX && !model.saturation(), "last increment reaches the top");
    start(model, slot);
    model.get_request_weights(weight);
    check(model.saturation(), "sticky saturation flag");
    check(weight[6] == COUNT_MAX, "weight stays at 2^20-1");
    check(model.count(6, 2) <= COUNT_MAX, "count never wraps");
    end_case();
  endtask

  // Check grants, draining, the map and disabled ports
  task automatic test_draining();
    sched_model model;
    sched_model twin;
    slot_input_t slot;
    int grants;
    int granted_slot;

    begin_case("a single cell is drained once");
    model = new(3);
    idle(model, 10);
    clear_input(slot);
    request(slot, 3, 5);
    grants = 0;
    granted_slot = -1;
    // The fallback of slot 9 already sees the request of slot 10 in its map
    for (int n = 0; n < 40; n++) begin
      if (n == 0)
        start(model, slot);
      else
        idle(model, 1);
      if (granted(model, 3, 5)) begin
        grants++;
        granted_slot = model.started() - 2;
      end
    end
    check(grants == 1, $sformatf("(3,5) granted %0d times", grants));
    check(granted_slot == 9, $sformatf("granted in slot %0d, want 9", granted_slot));
    check(model.count(3, 5) == 0 && !model.map_bit(3, 5), "count and map drained");
    check(model.underflow_count() == 0, "no decrement at zero");
    end_case();

    begin_case("bursts of 1 to 3 cells are drained exactly");
    for (int cells = 1; cells <= 3; cells++) begin
      model = new(3);
      grants = 0;
      for (int n = 0; n < 40; n++) begin
        clear_input(slot);
        if (n < cells)
          request(slot, 3, 5);
        start(model, slot);
        if (granted(model, 3, 5))
          grants++;
        check(grants <= (n < cells ? n + 1 : cells), "grants never run ahead of requests");
      end
      check(grants == cells, $sformatf("%0d cells, %0d grants", cells, grants));
      check(model.count(3, 5) == 0, "count back to zero");
    end
    end_case();

    begin_case("fallback round robin and map lag");
    begin
      int expected[6] = '{0, 1, 0, 1, -1, -1};
      model = new(3);
      model.preload_count(0, 5, 2);
      model.preload_count(1, 5, 2);
      idle(model, 1);
      for (int n = 0; n < 6; n++) begin
        bit [31:0] valid;
        bit [4:0] port[32];
        idle(model, 1);
        model.get_issued(valid, port);
        if (expected[n] < 0)
          check(valid == 0, $sformatf("slot %0d issues nothing", n));
        else
          check(valid == (32'b1 << expected[n]) && port[expected[n]] == 5,
                $sformatf("slot %0d grants (%0d,5)", n, expected[n]));
      end
      check(model.count(0, 5) == 0 && model.count(1, 5) == 0, "drained");
    end
    model = new(3);
    twin = new(3);
    model.preload_count(0, 5, 1);
    twin.preload_count(0, 5, 1);
    clear_input(slot);
    grants = 0;
    for (int n = 0; n < 4; n++) begin
      bit [31:0] valid;
      bit [4:0] port[32];
      bit [31:0] twin_valid;
      bit [4:0] twin_port[32];
      slot.iterations = 0;
      start(model, slot);
      slot.iterations = 1;
      start(twin, slot);
      model.get_issued(valid, port);
      twin.get_issued(twin_valid, twin_port);
      check(valid == twin_valid, $sformatf("slot %0d: zero iterations run as one", n));
      for (int i = 0; i < PORTS; i++)
        if (valid[i])
          check(port[i] == twin_port[i], $sformatf("slot %0d: zero iterations run as one", n));
      if (granted(model, 0, 5))
        grants++;
    end
    check(grants == 1, $sformatf("(0,5) granted %0d times with zero iterations", grants));
    end_case();

    begin_case("a fallback grant that becomes the next A' edge");
    model = new(3);
    model.preload_count(3, 9, 1);
    idle(model, 1);
    clear_input(slot);
    for (int i = 0; i < 3; i++)
      request(slot, i, i);
    for (int i = 4; i <= 9; i++)
      request(slot, i, i - 1);
    start(model, slot);
    check(granted(model, 3, 9), "fallback grants (3,9)");
    begin
      bit [31:0] partial;
      bit [4:0] arrival[32];
      bit [4:0] arrival_inverse[32];
      bit [4:0] perm[32];
      model.get_arrival(partial, arrival, arrival_inverse);
      model.get_perm(perm);
      check(arrival[3] == 9 && perm[3] == 9, "next slot takes (3,9) as its S edge");
    end
    grants = 1;
    for (int n = 0; n < 20; n++) begin
      idle(model, 1);
      if (granted(model, 3, 9))
        grants++;
    end
    check(grants == 1, $sformatf("(3,9) granted %0d times", grants));
    check(model.underflow_count() == 0, "no decrement at zero");
    end_case();

    begin_case("disabled ports are never granted and keep their counts");
    model = new(3);
    model.preload_count(2, 2, 5);
    model.preload_count(7, 4, 5);
    clear_input(slot);
    slot.en_in[2] = 0;
    slot.en_out[4] = 0;
    for (int n = 0; n < 6; n++) begin
      bit [31:0] valid;
      bit [4:0] port[32];
      start(model, slot);
      model.get_issued(valid, port);
      check(!valid[2], "disabled input granted");
      for (int i = 0; i < PORTS; i++)
        check(!(valid[i] && port[i] == 4), "disabled output granted");
    end
    check(model.count(2, 2) == 5 && model.count(7, 4) == 5, "counts kept");
    clear_input(slot);
    for (int n = 0; n < 16; n++)
      start(model, slot);
    check(model.count(2, 2) == 0 && model.count(7, 4) == 0, "drained once enabled");
    end_case();
  endtask

  // Run random traffic with every invariant and the partition model alongside
  task automatic test_random(string name, int slots, int load, int hotspot, int enable_churn,
                             int parity_errors, bit eco, int unsigned seed);
    sched_model model;
    merge_engine_model partition;
    slot_input_t slot;
    int accepted[PORTS][PORTS];
    int committed[PORTS][PORTS];
    bit [31:0] pending_valid;
    bit [4:0] pending_port[32];
    bit [31:0] dec_valid;
    bit [4:0] dec_port[32];
    bit [4:0] previous_perm[32];
    int previous_threshold;
    bit [31:0] en_in;
    bit [31:0] en_out;
    bit [31:0] previous_en_in;
    bit [31:0] previous_en_out;
    int drain_limit;
    int total;
    int accepted_total;
    int granted_total;
    int fallback_total;
    int switched_total;
    int unsigned largest_count;

    begin_case(name);
    random_state = seed;
    model = new(3);
    model.enable_eco(eco);
    partition = new();
    for (int i = 0; i < PORTS; i++)
      for (int o = 0; o < PORTS; o++) begin
        accepted[i][o] = 0;
        committed[i][o] = 0;
      end
    pending_valid = '0;
    dec_valid = '0;
    for (int i = 0; i < PORTS; i++) begin
      dec_port[i] = '0;
      pending_port[i] = '0;
    end
    previous_threshold = 0;
    en_in = '1;
    en_out = '1;
    previous_en_in = '1;
    previous_en_out = '1;
    drain_limit = 0;
    accepted_total = 0;
    granted_total = 0;
    fallback_total = 0;
    switched_total = 0;
    largest_count = 0;

    for (int t = 0; ; t++) begin
      bit traffic;
      bit [31:0] accepted_valid;
      bit [4:0] accepted_dest[32];
      bit [31:0] issued_valid;
      bit [4:0] issued_port[32];
      bit [4:0] perm[32];
      bit [4:0] perm_inverse[32];
      bit [31:0] partial;
      bit [4:0] arrival[32];
      bit [4:0] arrival_inverse[32];
      int unsigned weight[32];
      int unsigned cand_count[32];

      traffic = t < slots;
      if (!traffic) begin
        total = 0;
        for (int i = 0; i < PORTS; i++)
          for (int o = 0; o < PORTS; o++)
            total += model.count(i, o);
        if (drain_limit == 0)
          drain_limit = t + 2 * total + 64;
        if ((total == 0 && pending_valid == 0 && t > slots + 4) || t > drain_limit)
          break;
      end

      // Draw the slot's requests and configuration
      clear_input(slot);
      if (traffic && enable_churn > 0 && chance(enable_churn)) begin
        en_in = '1;
        en_out = '1;
        en_in[next_random() % 32] = 0;
        if (chance(50))
          en_out[next_random() % 32] = 0;
      end
      if (!traffic) begin
        en_in = '1;
        en_out = '1;
      end
      slot.en_in = en_in;
      slot.en_out = en_out;
      slot.iterations = traffic ? int'(next_random() % 5) : 3;
      slot.eco_code = int'(next_random() % 4);
      for (int i = 0; i < PORTS && traffic; i++) begin
        if (!chance(load))
          continue;
        request(slot, i, chance(hotspot) ? 0 : int'(next_random() % 32));
        if (chance(parity_errors))
          slot.parity_ok[i] = 0;
      end

      start(model, slot);

      // Account requests and grants, with DEC(t-2) landing in this call
      model.get_accepted(accepted_valid, accepted_dest);
      for (int i = 0; i < PORTS; i++) begin
        if (accepted_valid[i])
          accepted[i][accepted_dest[i]]++;
        if (pending_valid[i])
          committed[i][pending_port[i]]++;
      end
      dec_valid = pending_valid;
      dec_port = pending_port;
      model.get_issued(issued_valid, issued_port);
      if (corrupt == "grant" && t == 100) begin
        issued_valid[0] = 1;
        issued_port[0] = 0;
        committed[0][0] += accepted[0][0] + 1;
      end
      pending_valid = issued_valid;
      pending_port = issued_port;
      accepted_total += $countones(accepted_valid);
      granted_total += $countones(issued_valid);
      fallback_total += $countones(issued_valid & ~model.get_issue_flags());

      // Check the issued matching of slot t-1 in both orders
      begin
        bit [31:0] outputs_used;
        bit [31:0] xbar_valid;
        bit [4:0] xbar_input[32];
        model.get_issued_outputs(xbar_valid, xbar_input);
        check($countones(xbar_valid) == $countones(issued_valid), "output order holds every grant");
        for (int i = 0; i < PORTS; i++)
          if (issued_valid[i] && (!xbar_valid[issued_port[i]] || int'(xbar_input[issued_port[i]]) != i))
            check(0, "output order disagrees with input order");
        outputs_used = '0;
        for (int i = 0; i < PORTS; i++) begin
          if (!issued_valid[i])
            continue;
          if (outputs_used[issued_port[i]])
            check(0, $sformatf("slot %0d output %0d granted twice", t - 1, issued_port[i]));
          outputs_used[issued_port[i]] = 1;
          check(previous_en_in[i] && previous_en_out[issued_port[i]],
                $sformatf("slot %0d grants a disabled port", t - 1));
        end
      end
      for (int i = 0; i < PORTS; i++)
        for (int o = 0; o < PORTS; o++) begin
          int pending;
          pending = (issued_valid[i] && int'(issued_port[i]) == o) ? 1 : 0;
          if (committed[i][o] + pending > accepted[i][o])
            check(0, $sformatf("slot %0d: grants of (%0d,%0d) exceed its requests", t - 1, i, o));
          if (int'(model.count(i, o)) != accepted[i][o] - committed[i][o])
            check(0, $sformatf("slot %0d: count (%0d,%0d) is %0d, want %0d", t, i, o, model.count(i, o),
                               accepted[i][o] - committed[i][o]));
          if (model.count(i, o) > largest_count)
            largest_count = model.count(i, o);
          if (model.map_bit(i, o) && model.count(i, o) == 0)
            check(0, $sformatf("slot %0d: map bit (%0d,%0d) set on an empty VOQ", t - 1, i, o));
        end
      check(model.underflow_count() == 0, "decrement at zero");

      model.get_perm(perm);
      model.get_perm_inverse(perm_inverse);
      check(is_permutation(perm, perm_inverse), "S is a permutation with its inverse");
      for (int i = 0; i < PORTS; i++)
        if (perm[i] != previous_perm[i] && t > 0)
          switched_total++;

      // Follow the partition's registers through the same bundles
      partition.apply_increments(accepted_valid, accepted_dest);
      partition.finish(t > 0, previous_threshold, dec_valid, dec_port);
      if (t > 0) begin
        model.get_weights(weight);
        for (int i = 0; i < PORTS; i++) begin
          check(partition.permutation[i] == previous_perm[i], "partition S");
          if (partition.weight[i] != weight[i])
            check(0, $sformatf("slot %0d: W(%0d) register %0d, count %0d", t - 1, i,
                               partition.weight[i], weight[i]));
        end
        check(partition.issued == model.get_issue_flags(), "issue flags");
        check(partition.dec_nonzero == model.get_dec_nonzero(), "dec_nonzero");
      end
      model.get_arrival(partial, arrival, arrival_inverse);
      for (int i = 0; i < PORTS; i++)
        cand_count[i] = model.count(i, int'(arrival[i]));
      partition.load_slot(arrival, arrival_inverse, slot.en_in, slot.en_out, cand_count);
      for (int i = 0; i < PORTS; i++)
        check(partition.difference[i] == model.difference[i], "e(i) from W and CA");
      previous_perm = perm;
      previous_threshold = model.threshold;
      previous_en_in = slot.en_in;
      previous_en_out = slot.en_out;
    end

    $display("model_check:   %0d slots, %0d cells accepted, %0d granted (%0d by the fallback), %0d S edges switched, largest count %0d",
             slots, accepted_total, granted_total, fallback_total, switched_total, largest_count);

    // Check the drained state
    for (int i = 0; i < PORTS; i++)
      for (int o = 0; o < PORTS; o++) begin
        if (model.count(i, o) != 0)
          check(0, $sformatf("count (%0d,%0d) not drained", i, o));
        check(!model.map_bit(i, o), "map not drained");
        check(committed[i][o] == accepted[i][o], "every accepted cell granted");
      end
    end_case();
  endtask

  // Check that a clone runs on alone
  task automatic test_clone();
    sched_model model;
    sched_model twin;
    slot_input_t slot;
    int unsigned earlier_count;

    begin_case("clone follows the original and then runs alone");
    random_state = 77;
    model = new(3);
    for (int t = 0; t < 200; t++) begin
      clear_input(slot);
      for (int i = 0; i < PORTS; i++)
        if (chance(70))
          request(slot, i, int'(next_random() % 32));
      start(model, slot);
    end
    twin = model.clone();
    for (int t = 0; t < 200; t++) begin
      bit [31:0] valid_a;
      bit [31:0] valid_b;
      bit [4:0] port_a[32];
      bit [4:0] port_b[32];
      clear_input(slot);
      for (int i = 0; i < PORTS; i++)
        if (chance(70))
          request(slot, i, int'(next_random() % 32));
      slot.iterations = int'(next_random() % 4);
      start(model, slot);
      start(twin, slot);
      model.get_issued(valid_a, port_a);
      twin.get_issued(valid_b, port_b);
      check(valid_a == valid_b && port_a == port_b, "same matching");
    end
    earlier_count = model.count(1, 1);
    clear_input(slot);
    for (int i = 0; i < PORTS; i++)
      request(slot, i, 1);
    start(twin, slot);
    check(model.count(1, 1) == earlier_count && twin.count(1, 1) == earlier_count + 1, "clone holds its own counts");
    end_case();
  endtask

  initial begin
    cases_passed = 0;
    cases_failed = 0;
    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
    if (corrupt != "")
      $display("model_check: deliberately corrupting check '%s'", corrupt);

    test_merge_arithmetic();
    test_model_merges();
    test_arrivals();
    test_draining();
    test_random("random uniform traffic at load 0.9", 4000, 90, 0, 0, 0, 0, 32'h1234_5678);
    test_random("random hotspot traffic with enables and parity errors", 3000, 60, 30, 5, 3, 0, 32'h0bad_cafe);
    test_random("random light traffic with the ECO rule", 3000, 30, 10, 2, 0, 1, 32'h5eed_0001);
    test_clone();

    $display("model_check: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed != 0)
      $fatal(1, "model_check: %0d cases failed", cases_failed);
    $finish;
  end

endmodule
