// Merge engine partition test

module merge_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import sched_model_pkg::*;

  localparam int RESET_CYCLES = 4;

  // One slot period of the plan, with its inputs and expected outputs
  class slot_plan;
    int segment;
    int c0;
    bit started;
    int abandon_offset;
    port_t cand_port[PORTS];
    port_t cand_input[PORTS];
    bit [31:0] en_in;
    bit [31:0] en_out;
    int unsigned cand_count[PORTS];
    int threshold_code;
    bit inc_apply;
    bit [31:0] inc_valid;
    port_t inc_dest[PORTS];
    bit dec_apply;
    bit [31:0] dec_valid;
    port_t dec_port[PORTS];
    bit decided;
    port_t perm[PORTS];
    port_t perm_inverse[PORTS];
    bit [31:0] issued;
    bit [31:0] out_issued;
    bit [31:0] dec_nonzero;

    function new(int segment_index, int first_cycle, bit slot_started);
      segment = segment_index;
      c0 = first_cycle;
      started = slot_started;
      abandon_offset = -1;
      en_in = '1;
      en_out = '1;
      threshold_code = 0;
      inc_apply = 0;
      inc_valid = '0;
      dec_apply = 0;
      dec_valid = '0;
      decided = 0;
      issued = '0;
      out_issued = '0;
      dec_nonzero = '0;
      for (int i = 0; i < PORTS; i++) begin
        cand_port[i] = port_t'(i);
        cand_input[i] = port_t'(i);
        cand_count[i] = 0;
        inc_dest[i] = '0;
        dec_port[i] = '0;
        perm[i] = port_t'(i);
        perm_inverse[i] = port_t'(i);
      end
    endfunction
  endclass

  // Ports of the partition
  logic clk;
  logic rst_n;
  logic merge_start;
  logic merge_abandon;
  logic [159:0] cand_port;
  logic [159:0] cand_input;
  logic [639:0] cand_count;
  logic [31:0] slot_en_in;
  logic [31:0] slot_en_out;
  logic inc_apply;
  logic [31:0] inc_valid;
  logic [159:0] inc_dest;
  logic dec_apply;
  logic [31:0] dec_valid;
  logic [159:0] dec_port;
  logic [159:0] perm_port;
  logic [159:0] perm_input;
  logic [31:0] perm_issued;
  logic [31:0] perm_out_issued;
  logic [31:0] dec_nonzero;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [2:0] threshold_pins;

  merge_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .merge_start(merge_start),
    .merge_abandon(merge_abandon),
    .cand_port(cand_port),
    .cand_input(cand_input),
    .cand_count(cand_count),
    .slot_en_in(slot_en_in),
    .slot_en_out(slot_en_out),
    .inc_apply(inc_apply),
    .inc_valid(inc_valid),
    .inc_dest(inc_dest),
    .dec_apply(dec_apply),
    .dec_valid(dec_valid),
    .dec_port(dec_port),
    .perm_port(perm_port),
    .perm_input(perm_input),
    .perm_issued(perm_issued),
    .perm_out_issued(perm_out_issued),
    .dec_nonzero(dec_nonzero),
    .sum_threshold(threshold_pins),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock of 10 ns unless +period_ns gives another
  real period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Plan state
  slot_plan plans[$];
  int reset_starts[$];
  string segment_names[$];
  int segment_errors[$];
  merge_engine_model partition;
  slot_plan current;
  slot_plan previous;
  int next_c0;
  int segment;
  bit eco_mode;
  string corrupt;
  int unsigned random_state;
  int plan_errors;
  int total_errors;
  int first_plan;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int threshold_of(slot_plan plan);
    return eco_mode ? sched_model_pkg::eco_threshold(plan.threshold_code) : 0;
  endfunction

  function automatic void plan_check(bit condition, string what);
    if (condition)
      return;
    plan_errors++;
    $display("PLAN ERROR %s: %s", segment_names[segment], what);
  endfunction

  // Open a segment that starts with a reset
  function automatic void begin_segment(string name);
    int release_cycle;
    segment = segment_names.size();
    segment_names.push_back(name);
    segment_errors.push_back(0);
    release_cycle = next_c0 + RESET_CYCLES;
    reset_starts.push_back(next_c0);
    next_c0 = release_cycle + 4;
    partition.reset();
    current = null;
    previous = null;
  endfunction

  // Open slot period k with INC(k) at its c3, then finish slot k-1 and DEC(k-2) at c14
  function automatic void begin_slot(bit started, bit [31:0] valid, port_t dest[PORTS]);
    slot_plan older;
    older = previous;
    previous = current;
    current = new(segment, next_c0, started);
    plans.push_back(current);
    next_c0 += 8;
    if (started && valid != 0) begin
      current.inc_apply = 1;
      current.inc_valid = valid;
      current.inc_dest = dest;
      partition.apply_increments(valid, dest);
    end
    if (previous != null) begin
      bit decide;
      bit [31:0] grants;
      port_t ports[PORTS];
      decide = previous.started && previous.abandon_offset < 0;
      grants = (older != null && older.dec_apply) ? older.dec_valid : '0;
      for (int i = 0; i < PORTS; i++)
        ports[i] = older != null ? older.dec_port[i] : '0;
      partition.finish(decide, threshold_of(previous), grants, ports);
      if (older != null && older.dec_apply)
        older.dec_nonzero = partition.dec_nonzero;
      previous.decided = decide;
      previous.perm = partition.permutation;
      previous.perm_inverse = partition.permutation_inverse;
      previous.issued = partition.issued;
      previous.out_issued = partition.out_issued;
    end
  endfunction

  function automatic void begin_plain_slot(bit started);
    port_t dest[PORTS];
    for (int i = 0; i < PORTS; i++)
      dest[i] = '0;
    begin_slot(started, '0, dest);
  endfunction

  // Build A' from S so that p = A'^-1 o S is the given permutation
  function automatic void set_cycles(port_t p[PORTS]);
    for (int i = 0; i < PORTS; i++)
      current.cand_port[p[i]] = partition.permutation[i];
    for (int i = 0; i < PORTS; i++)
      current.cand_input[current.cand_port[i]] = port_t'(i);
  endfunction

  // Give every self-edge the count that W holds, as the completion read would
  function automatic void match_self_counts();
    for (int i = 0; i < PORTS; i++)
      if (current.cand_port[i] == partition.permutation[i])
        current.cand_count[i] = partition.weight[i];
  endfunction

  function automatic void keep_all();
    port_t p[PORTS];
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i);
    set_cycles(p);
    match_self_counts();
  endfunction

  // Close slot period k: load its candidates (c10)
  function automatic void end_slot();
    if (current.started)
      partition.load_slot(current.cand_port, current.cand_input, current.en_in, current.en_out,
                          current.cand_count);
  endfunction

  // Present the grants of slot k-1, now that A'(k) and CA(k) are known
  function automatic void grant_previous(int s_edge_percent, int fallback_percent);
    bit [31:0] outputs_used;
    if (previous == null || !previous.started || previous.abandon_offset >= 0)
      return;
    outputs_used = '0;
    previous.dec_valid = '0;
    for (int i = 0; i < PORTS; i++)
      if (previous.issued[i] && chance(s_edge_percent)) begin
        previous.dec_valid[i] = 1;
        previous.dec_port[i] = previous.perm[i];
        outputs_used[previous.perm[i]] = 1;
      end
    for (int i = 0; i < PORTS; i++) begin
      int o;
      if (previous.issued[i] || !chance(fallback_percent))
        continue;
      o = chance(50) ? int'(current.cand_port[i]) : int'(next_random() % 32);
      if (previous.out_issued[o] || outputs_used[o] || o == int'(previous.perm[i]))
        continue;
      if (current.started && o == int'(current.cand_port[i]) && current.cand_count[i] == 0)
        continue;
      previous.dec_valid[i] = 1;
      previous.dec_port[i] = port_t'(o);
      outputs_used[o] = 1;
    end
    previous.dec_apply = previous.dec_valid != 0;
  endfunction

  // Run the last decision and the last DEC bundle of a segment
  function automatic void end_segment();
    begin_plain_slot(0);
    begin_plain_slot(0);
    begin_plain_slot(0);
    next_c0 += 8;
  endfunction

  // Plan a cycle of the given inputs with W_A - W_S = step
  task automatic plan_cycle_case(string name, port_t members[$], int step, string scale, int code);
    int unsigned target[PORTS];
    int unsigned arrival_count[PORTS];
    port_t p[PORTS];
    port_t before_perm[PORTS];
    int length;
    int needed;
    bit take;

    length = members.size();
    begin_segment(name);

    // Set S to i^1 with W at the targets, unless every count is zero
    for (int i = 0; i < PORTS; i++)
      target[i] = 4;
    foreach (members[j]) begin
      int i;
      i = int'(members[j]);
      case (scale)
        "low": target[i] = 2 + (j % 2);
        "high": target[i] = COUNT_MAX;
        "alternating": target[i] = (j % 2 == 0) ? COUNT_MAX : 0;
        default: target[i] = 0;
      endcase
    end
    if (scale == "high" || scale == "alternating")
      if (step >= 0 && length > 1)
        target[members[0]] = COUNT_MAX - step;
    if (scale != "zero") begin
      begin_plain_slot(1);
      for (int i = 0; i < PORTS; i++)
        p[i] = port_t'(i ^ 1);
      set_cycles(p);
      for (int i = 0; i < PORTS; i++)
        current.cand_count[i] = target[i];
      current.threshold_code = code;
      end_slot();
    end

    // Test slot
    begin_plain_slot(1);
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i);
    for (int j = 0; j < length; j++)
      p[members[j]] = members[(j + 1) % length];
    set_cycles(p);
    match_self_counts();
    foreach (members[j]) begin
      int i;
      i = int'(members[j]);
      if (length == 1)
        continue;
      case (scale)
        "low": arrival_count[i] = 2 + (j % 2);
        "high": arrival_count[i] = COUNT_MAX;
        "alternating": arrival_count[i] = (j % 2 == 0) ? 0 : COUNT_MAX;
        default: arrival_count[i] = 0;
      endcase
      current.cand_count[i] = arrival_count[i];
    end
    if (length > 1) begin
      case (scale)
        "zero": current.cand_count[members[0]] = step;
        "low": current.cand_count[members[length - 1]] += step;
        "high": if (step < 0) current.cand_count[members[0]] = COUNT_MAX - 1;
        "alternating": if (step < 0) current.cand_count[members[1]] = COUNT_MAX - 1;
        default: ;
      endcase
    end
    current.threshold_code = code;
    before_perm = partition.permutation;
    begin
      longint sum;
      sum = 0;
      foreach (members[j])
        sum += longint'(current.cand_count[members[j]]) - longint'(partition.weight[members[j]]);
      plan_check(length == 1 || sum == longint'(step), $sformatf("W_A - W_S is %0d, want %0d", sum, step));
    end
    end_slot();

    // Follow-up slot keeps every edge and takes the grants of the test slot
    begin_plain_slot(1);
    keep_all();
    grant_previous(100, 0);
    end_slot();
    needed = eco_mode ? sched_model_pkg::eco_threshold(code) : 0;
    take = length == 1 || step >= needed;
    foreach (members[j])
      plan_check(previous.perm[members[j]] == (take ? previous.cand_port[members[j]] : before_perm[members[j]]),
                 $sformatf("input %0d: decision differs from the hand-worked one", members[j]));
    end_segment();
  endtask

  task automatic plan_cycle_cases();
    int steps[5] = '{-1, 0, 1, 3, 4};
    string scales[4] = '{"zero", "low", "high", "alternating"};
    port_t members[$];
    int codes;
    codes = eco_mode ? 4 : 1;
    for (int code = 0; code < codes; code++) begin
      foreach (scales[s]) begin
        foreach (steps[k]) begin
          for (int length = 1; length <= 32; length = length == 1 ? 2 : (length == 2 ? 32 : 64)) begin
            if (length == 1 && steps[k] != 0)
              continue;
            if (scales[s] == "zero" && steps[k] < 0)
              continue;
            if (scales[s] == "alternating" && length == 1)
              continue;
            members.delete();
            if (length == 1) begin
              members.push_back(9);
            end else if (length == 2) begin
              members.push_back(5);
              members.push_back(22);
            end else begin
              for (int i = 0; i < PORTS; i++)
                members.push_back(port_t'(i));
            end
            plan_cycle_case($sformatf("cycle of %0d, %s counts, W_A - W_S = %0d%s", length, scales[s], steps[k],
                                      eco_mode ? $sformatf(", code %0d", code) : ""),
                            members, steps[k], scales[s], code);
          end
        end
      end
    end
  endtask

  // Bundle cases for increments, saturation, decrements and dec_nonzero
  task automatic plan_bundle_cases();
    port_t dest[PORTS];
    port_t p[PORTS];
    bit [31:0] valid;

    // An increment makes an empty S edge issued
    begin_segment("INC on the S edge and on a self A' edge");
    begin_plain_slot(1);
    keep_all();
    end_slot();
    for (int i = 0; i < PORTS; i++)
      dest[i] = port_t'(i);
    valid = 32'h4000_0202;
    begin_slot(1, valid, dest);
    keep_all();
    end_slot();
    begin_plain_slot(1);
    keep_all();
    end_slot();
    plan_check(previous.issued == valid, "issued after one increment");
    end_segment();

    // An increment on a candidate edge that wins
    begin_segment("INC on the A' edge of a switching cycle");
    begin_plain_slot(1);
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i ^ 1);
    set_cycles(p);
    end_slot();
    for (int i = 0; i < PORTS; i++)
      dest[i] = port_t'(i ^ 1);
    begin_slot(1, 32'h0001_0030, dest);
    keep_all();
    end_slot();
    begin_plain_slot(1);
    keep_all();
    end_slot();
    end_segment();

    // Saturate W through the register path, then tell MAX from a wrapped count
    for (int decrement = 0; decrement < 2; decrement++) begin
      begin_segment(decrement != 0 ? "saturated W decremented once" : "saturated W stays at 2^20-1");
      begin_plain_slot(1);
      for (int i = 0; i < PORTS; i++)
        p[i] = port_t'(i ^ 1);
      set_cycles(p);
      for (int i = 0; i < PORTS; i++)
        current.cand_count[i] = 4;
      current.cand_count[6] = COUNT_MAX;
      current.cand_count[12] = 0;
      end_slot();

      // Cycle {6, 12} keeps S, so W(6) comes from the register
      for (int slot = 0; slot < 2 + decrement; slot++) begin
        for (int i = 0; i < PORTS; i++)
          dest[i] = port_t'(i ^ 1);
        begin_slot(1, slot == 1 ? 32'h0000_0040 : 32'h0, dest);
        for (int i = 0; i < PORTS; i++)
          p[i] = port_t'(i);
        p[6] = 12;
        p[12] = 6;
        set_cycles(p);
        match_self_counts();
        current.cand_count[6] = 0;
        // The ECO keeps S on a tie, so its decremented case needs one more cell on A'
        current.cand_count[12] = slot == 1 + decrement ? COUNT_MAX - 1 + (eco_mode ? decrement : 0) : 0;
        if (slot == 1 + decrement)
          plan_check(partition.weight[6] == COUNT_MAX - decrement, "W(6) before the last 2-cycle");
        if (slot == 1 && decrement != 0) begin
          previous.dec_valid = '0;
          previous.dec_valid[6] = 1;
          previous.dec_port[6] = previous.perm[6];
          previous.dec_apply = 1;
        end
        end_slot();
      end
      begin_plain_slot(1);
      keep_all();
      end_slot();
      plan_check(previous.perm[6] == (decrement != 0 ? previous.cand_port[6] : 7), "saturation decision");
      end_segment();
    end

    // dec_nonzero for W of 1, 2 and MAX, and a fallback grant on the next A' edge
    begin_segment("dec_nonzero and a fallback grant on the next A' edge");
    begin_plain_slot(1);
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i ^ 1);
    set_cycles(p);
    for (int i = 0; i < PORTS; i++)
      current.cand_count[i] = 4;
    current.cand_count[0] = 1;
    current.cand_count[1] = 3;
    current.cand_count[2] = 2;
    current.cand_count[3] = 2;
    current.cand_count[4] = COUNT_MAX;
    current.cand_count[10] = 0;
    current.cand_count[11] = 4;
    current.cand_count[14] = 4;
    current.cand_count[15] = 0;
    end_slot();
    begin_plain_slot(1);
    keep_all();
    end_slot();
    // Take the 2-cycle {10, 15}, whose A' edge of input 10 was a fallback grant of slot k
    begin_plain_slot(1);
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i);
    p[10] = 15;
    p[15] = 10;
    set_cycles(p);
    match_self_counts();
    current.cand_count[10] = 1;
    current.cand_count[15] = 0;
    previous.dec_valid = '0;
    previous.dec_valid[0] = 1;
    previous.dec_port[0] = previous.perm[0];
    previous.dec_valid[2] = 1;
    previous.dec_port[2] = previous.perm[2];
    previous.dec_valid[4] = 1;
    previous.dec_port[4] = previous.perm[4];
    previous.dec_valid[10] = 1;
    previous.dec_port[10] = previous.perm[15];
    previous.dec_apply = 1;
    plan_check(!previous.issued[10] && !previous.out_issued[previous.perm[15]], "fallback edge is free");
    end_slot();
    begin_plain_slot(1);
    keep_all();
    end_slot();
    plan_check(previous.perm[10] == previous.cand_port[10], "fallback edge taken as the new S edge");
    plan_check(!previous.issued[10] && !previous.issued[0], "edges at zero are not issued");
    end_segment();

    // An abandoned slot makes no decision, but its bundles still land
    begin_segment("merge_abandon keeps S");
    begin_plain_slot(1);
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i ^ 1);
    set_cycles(p);
    for (int i = 0; i < PORTS; i++)
      current.cand_count[i] = 3;
    end_slot();
    begin_plain_slot(1);
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'((i + 1) % PORTS);
    set_cycles(p);
    for (int i = 0; i < PORTS; i++)
      current.cand_count[i] = 9;
    current.abandon_offset = 9;
    grant_previous(100, 0);
    end_slot();
    begin_plain_slot(1);
    keep_all();
    end_slot();
    begin_plain_slot(1);
    keep_all();
    end_slot();
    end_segment();
  endtask

  // Step a count across bit k of W or of CA on every input of one parity, then decide a 2-cycle
  // with each neighbour on the result, so that a step that misses bit k flips the decision
  task automatic plan_long_count(int k, bit on_candidate, bit upward, int parity);
    int unsigned value;
    bit [31:0] loaded;
    port_t dest[PORTS];
    port_t p[PORTS];
    port_t before_perm[PORTS];
    slot_plan test_slot;
    string parity_name;

    value = 1 << k;
    parity_name = "even";
    if (parity != 0)
      parity_name = "odd";
    begin_segment($sformatf("%s of %s across bit %0d on %s inputs", upward ? "carry" : "borrow",
                            on_candidate ? "CA" : "W", k, parity_name));
    for (int i = 0; i < PORTS; i++) begin
      loaded[i] = i % 2 == parity;
      dest[i] = port_t'(i);
    end

    // Load W from self A' edges: 2^k, or 2^k-1 before a carry, or 1 under a CA step
    begin_plain_slot(1);
    keep_all();
    for (int i = 0; i < PORTS; i++)
      if (loaded[i])
        current.cand_count[i] = upward ? value - 1 : (on_candidate ? 1 : value);
    end_slot();

    // Step W with no decision, or step CA between its load and a decision that takes it
    if (!on_candidate) begin
      begin_plain_slot(0);
      if (!upward)
        grant_previous(100, 0);
      end_slot();
    end else if (!upward) begin
      begin_plain_slot(1);
      keep_all();
      for (int i = 0; i < PORTS; i++)
        if (loaded[i])
          current.cand_count[i] = value;
      grant_previous(100, 0);
      end_slot();
    end

    // Test slot: pairs {2m, 2m+1} with W_A - W_S = 1 after a borrow, -1 after a carry
    if (upward)
      begin_slot(1, loaded, dest);
    else
      begin_plain_slot(1);
    test_slot = current;
    before_perm = partition.permutation;
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i ^ 1);
    set_cycles(p);
    for (int i = 0; i < PORTS; i++)
      current.cand_count[i] = loaded[i] ? 0 : (upward ? value - 1 : value);
    end_slot();
    end_segment();
    for (int i = 0; i < PORTS; i++)
      plan_check(test_slot.perm[i] == (upward ? before_perm[i] : test_slot.cand_port[i]),
                 $sformatf("input %0d: decision differs from the hand-worked one", i));
  endtask

  task automatic plan_long_counts();
    for (int k = 1; k < 20; k++)
      for (int path = 0; path < 4; path++)
        for (int parity = 0; parity < 2; parity++)
          plan_long_count(k, path / 2, path % 2, parity);
  endtask

  // Increment W or CA at 2^20-1 on the inputs of even bit count and at 2^20-2 on the others,
  // so that every input and each input that differs from it in one bit take opposite steps
  task automatic plan_saturation(bit on_candidate);
    bit [31:0] full;
    bit [31:0] everyone;
    port_t dest[PORTS];
    port_t p[PORTS];
    port_t before_perm[PORTS];
    slot_plan test_slot;

    begin_segment($sformatf("INC on %s at and below 2^20-1", on_candidate ? "CA" : "W"));
    for (int i = 0; i < PORTS; i++) begin
      full[i] = $countones(i) % 2 == 0;
      dest[i] = port_t'(i);
    end
    everyone = '1;

    // Load W, or CA only, then increment it: W with no decision, CA between its load and a decision that takes it
    begin_plain_slot(1);
    keep_all();
    for (int i = 0; i < PORTS; i++)
      current.cand_count[i] = full[i] ? COUNT_MAX : COUNT_MAX - 1;
    end_slot();
    if (!on_candidate)
      begin_plain_slot(0);

    // Test slot: pairs {2m, 2m+1} with W_A - W_S = -1 after the increments, 0 in the ECO
    begin_slot(1, everyone, dest);
    test_slot = current;
    before_perm = partition.permutation;
    for (int i = 0; i < PORTS; i++)
      p[i] = port_t'(i ^ 1);
    set_cycles(p);
    for (int i = 0; i < PORTS; i++)
      current.cand_count[i] = full[i] || eco_mode ? COUNT_MAX : COUNT_MAX - 1;
    end_slot();
    end_segment();
    for (int i = 0; i < PORTS; i++)
      plan_check(test_slot.perm[i] == before_perm[i], $sformatf("input %0d: decision differs from the hand-worked one", i));
  endtask

  // Random slots with gaps, abandons, enables and both bundles
  task automatic plan_random(string name, int slots, int unsigned seed);
    begin_segment(name);
    random_state = seed;
    for (int k = 0; k < slots; k++) begin
      bit started;
      bit [31:0] valid;
      port_t dest[PORTS];
      port_t p[PORTS];
      started = !chance(5);
      valid = '0;
      for (int i = 0; i < PORTS; i++) begin
        int pick;
        dest[i] = port_t'(next_random() % 32);
        if (started && chance(50))
          valid[i] = 1;
        pick = int'(next_random() % 10);
        if (pick < 4)
          dest[i] = partition.permutation[i];
        else if (pick < 7)
          dest[i] = partition.candidate_port[i];
      end
      begin_slot(started, valid, dest);
      if (started) begin
        // Draw p as a random permutation or as a few cycles among kept edges
        for (int i = 0; i < PORTS; i++)
          p[i] = port_t'(i);
        if (chance(60)) begin
          for (int i = PORTS - 1; i > 0; i--) begin
            int j;
            port_t swap;
            j = int'(next_random() % (i + 1));
            swap = p[i];
            p[i] = p[j];
            p[j] = swap;
          end
        end else begin
          for (int n = 0; n < 3; n++) begin
            int a;
            int b;
            port_t swap;
            a = int'(next_random() % 32);
            b = int'(next_random() % 32);
            swap = p[a];
            p[a] = p[b];
            p[b] = swap;
          end
        end
        set_cycles(p);
        for (int i = 0; i < PORTS; i++) begin
          case (next_random() % 4)
            0: current.cand_count[i] = 0;
            1: current.cand_count[i] = 1 + next_random() % 8;
            2: current.cand_count[i] = COUNT_MAX - next_random() % 8;
            default: current.cand_count[i] = next_random() % (COUNT_MAX + 1);
          endcase
        end
        match_self_counts();
        if (chance(20)) begin
          current.en_in[next_random() % 32] = 0;
          current.en_out[next_random() % 32] = 0;
        end
        current.threshold_code = int'(next_random() % 4);
        if (chance(3))
          current.abandon_offset = 8 + int'(next_random() % 6);
      end
      grant_previous(90, 30);
      end_slot();
    end
    end_segment();
  endtask

  // Drive slot period inputs for cycle n, with noise outside every valid window
  function automatic void apply_inputs(int n);
    bit in_reset;
    in_reset = 0;
    foreach (reset_starts[r])
      if (n >= reset_starts[r] && n < reset_starts[r] + RESET_CYCLES)
        in_reset = 1;
    rst_n = !in_reset;
    merge_start = 0;
    merge_abandon = 0;
    inc_apply = 0;
    dec_apply = 0;
    scan_en = 0;
    scan_in = '0;
    for (int i = 0; i < 5; i++) begin
      cand_port[32*i +: 32] = next_random();
      cand_input[32*i +: 32] = next_random();
      inc_dest[32*i +: 32] = next_random();
      dec_port[32*i +: 32] = next_random();
    end
    for (int i = 0; i < 20; i++)
      cand_count[32*i +: 32] = next_random();
    slot_en_in = next_random();
    slot_en_out = next_random();
    inc_valid = next_random();
    dec_valid = next_random();
    threshold_pins = 3'(next_random());
    while (first_plan < plans.size() && plans[first_plan].c0 < n - 24)
      first_plan++;
    for (int k = first_plan; k < plans.size() && plans[k].c0 <= n; k++) begin
      int offset;
      slot_plan plan;
      plan = plans[k];
      offset = n - plan.c0;
      if (plan.started && offset == 7)
        merge_start = 1;
      if (plan.started && offset >= 7 && offset <= 14) begin
        for (int i = 0; i < PORTS; i++) begin
          cand_port[5*i +: 5] = plan.cand_port[i];
          cand_input[5*i +: 5] = plan.cand_input[i];
        end
        slot_en_in = plan.en_in;
        slot_en_out = plan.en_out;
        threshold_pins = eco_mode ? 3'(sched_model_pkg::eco_threshold(plan.threshold_code)) : 3'd0;
      end
      if (plan.started && offset >= 10 && offset <= 17)
        for (int i = 0; i < PORTS; i++)
          cand_count[20*i +: 20] = 20'(plan.cand_count[i]);
      if (plan.started && offset == plan.abandon_offset)
        merge_abandon = 1;
      if (plan.inc_apply && offset == 3) begin
        inc_apply = 1;
        inc_valid = plan.inc_valid;
        for (int i = 0; i < PORTS; i++)
          inc_dest[5*i +: 5] = plan.inc_dest[i];
      end
      if (plan.dec_apply && offset == 21) begin
        dec_apply = 1;
        dec_valid = plan.dec_valid;
        for (int i = 0; i < PORTS; i++)
          dec_port[5*i +: 5] = plan.dec_port[i];
      end
    end
  endfunction

  function automatic void report(slot_plan plan, int n, string what, logic [159:0] got, logic [159:0] want);
    total_errors++;
    segment_errors[plan.segment]++;
    if (segment_errors[plan.segment] <= 4)
      $display("FAIL %s: slot at c0 = %0d, cycle c%0d: %s is %h, want %h",
               segment_names[plan.segment], plan.c0, n - plan.c0, what, got, want);
  endfunction

  // Compare outputs in cycle n with the plan
  function automatic void check_outputs(int n);
    for (int k = first_plan; k < plans.size() && plans[k].c0 <= n; k++) begin
      int offset;
      slot_plan plan;
      logic [159:0] want_port;
      logic [159:0] want_input;
      plan = plans[k];
      offset = n - plan.c0;
      if (offset < 15 || offset > 22)
        continue;
      if (plan.started) begin
        for (int i = 0; i < PORTS; i++) begin
          want_port[5*i +: 5] = plan.perm[i];
          want_input[5*i +: 5] = plan.perm_inverse[i];
        end
        if (perm_port !== want_port)
          report(plan, n, "perm_port", perm_port, want_port);
        if (perm_input !== want_input)
          report(plan, n, "perm_input", perm_input, want_input);
        if (plan.decided && perm_issued !== plan.issued)
          report(plan, n, "perm_issued", 160'(perm_issued), 160'(plan.issued));
        if (plan.decided && perm_out_issued !== plan.out_issued)
          report(plan, n, "perm_out_issued", 160'(perm_out_issued), 160'(plan.out_issued));
      end
      if (plan.dec_apply && offset == 22 && dec_nonzero !== plan.dec_nonzero)
        report(plan, n, "dec_nonzero", 160'(dec_nonzero), 160'(plan.dec_nonzero));
    end
  endfunction

  initial begin
    int last_cycle;
    int passed;
    int failed;
    int checked_slots;

    if (!$value$plusargs("corrupt=%s", corrupt))
      corrupt = "";
`ifdef ECO_REVISION
    eco_mode = 1;
`else
    eco_mode = 0;
`endif
    partition = new();
    next_c0 = 0;
    plan_errors = 0;
    total_errors = 0;
    first_plan = 0;
    random_state = 32'h2468_ace1;

    $display("merge_engine_tb: planning cycle cases%s", eco_mode ? " for every threshold code" : "");
    plan_cycle_cases();
    $display("merge_engine_tb: planning bundle cases");
    plan_bundle_cases();
    $display("merge_engine_tb: planning long counts");
    plan_long_counts();
    plan_saturation(0);
    plan_saturation(1);
    $display("merge_engine_tb: planning random slots");
    plan_random("random slots, seed 1", 400, 32'h0000_1001);
    plan_random("random slots, seed 2", 400, 32'h0000_2002);
    if (plan_errors != 0)
      $fatal(1, "merge_engine_tb: %0d errors in the plan itself", plan_errors);
    if (corrupt == "perm") begin
      $display("merge_engine_tb: deliberately corrupting one expected permutation");
      plans[1].perm[0] = plans[1].perm[0] + 1;
    end

    checked_slots = 0;
    foreach (plans[k])
      if (plans[k].started)
        checked_slots++;
    last_cycle = next_c0 + 8;
    $display("merge_engine_tb: %0d segments, %0d slots, %0d cycles", segment_names.size(), checked_slots, last_cycle);

    // Run cycle n from one rising edge to the next and check in its middle
    for (int n = 0; n < last_cycle; n++) begin
      apply_inputs(n);
      @(negedge clk);
      check_outputs(n);
      @(posedge clk);
      #(period_ns / 10.0);
      if (n % 4000 == 3999)
        $display("merge_engine_tb: cycle %0d, %0d mismatches so far", n + 1, total_errors);
    end

    passed = 0;
    failed = 0;
    foreach (segment_names[s])
      if (segment_errors[s] == 0) begin
        passed++;
      end else begin
        failed++;
        $display("merge_engine_tb: FAILED %s (%0d mismatches)", segment_names[s], segment_errors[s]);
      end
    $display("merge_engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "merge_engine_tb: %0d cases failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
