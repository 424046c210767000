// Scheduler reference model

package sched_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 32;
  localparam int unsigned COUNT_MAX = (1 << 20) - 1;

  typedef bit [4:0] port_t;

  // Map the 2-bit threshold code to t = max(1, m)
  function automatic int eco_threshold(int code);
    case (code)
      2: return 2;
      3: return 4;
      default: return 1;
    endcase
  endfunction

  // Label every input with the lowest input of its cycle of p = A'^-1 o S
  function automatic void cycle_leaders(input port_t permutation[PORTS],
                                        input port_t arrival_inverse[PORTS],
                                        output port_t leader[PORTS]);
    bit seen[PORTS];
    for (int i = 0; i < PORTS; i++) begin
      seen[i] = 0;
      leader[i] = port_t'(i);
    end
    for (int start = 0; start < PORTS; start++) begin
      int i;
      if (seen[start])
        continue;
      i = start;
      // Stop after 32 steps, so a broken inverse cannot hang the caller
      for (int step = 0; step < PORTS; step++) begin
        seen[i] = 1;
        leader[i] = port_t'(start);
        i = int'(arrival_inverse[permutation[i]]);
        if (i == start)
          break;
      end
    end
  endfunction

  // Sum F(l) = sum of e(i) - 1 over the cycle led by l
  function automatic void cycle_sums(input port_t permutation[PORTS],
                                     input port_t arrival_inverse[PORTS],
                                     input int difference[PORTS],
                                     output port_t leader[PORTS],
                                     output longint sum[PORTS]);
    cycle_leaders(permutation, arrival_inverse, leader);
    for (int l = 0; l < PORTS; l++)
      sum[l] = -1;
    for (int i = 0; i < PORTS; i++)
      sum[leader[i]] += longint'(difference[i]);
  endfunction

  // Decide every cycle, setting bit i when the cycle of input i takes its A' edges
  function automatic bit [31:0] merge_decision(input port_t permutation[PORTS],
                                               input port_t arrival_inverse[PORTS],
                                               input int difference[PORTS],
                                               input int threshold);
    port_t leader[PORTS];
    longint sum[PORTS];
    bit [31:0] take;
    cycle_sums(permutation, arrival_inverse, difference, leader, sum);
    take = '0;
    for (int i = 0; i < PORTS; i++)
      take[i] = (sum[leader[i]] + longint'(threshold)) < 0;
    return take;
  endfunction

  // Check that a port vector is a permutation with the given inverse
  function automatic bit is_permutation(input port_t forward[PORTS], input port_t inverse[PORTS]);
    bit [31:0] used;
    used = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (used[forward[i]])
        return 0;
      used[forward[i]] = 1;
      if (int'(inverse[forward[i]]) != i)
        return 0;
    end
    return 1;
  endfunction

  class sched_model;

    int built_iterations;
    bit eco_enabled;

    // Committed counts and the non-empty map
    int unsigned counts[PORTS][PORTS];
    bit [31:0] map_rows[PORTS];

    // Permutation register and fallback pointers
    port_t permutation[PORTS];
    port_t permutation_inverse[PORTS];
    port_t permutation_before[PORTS];
    port_t permutation_inverse_before[PORTS];
    port_t grant_pointer[PORTS];
    port_t accept_pointer[PORTS];
    int slots_started;

    // Newest slot t
    int tie;
    bit [31:0] accepted;
    port_t accepted_dest[PORTS];
    int unsigned request_weight[PORTS];
    bit [31:0] arrival_valid;
    port_t arrival[PORTS];
    port_t arrival_inverse[PORTS];
    int difference[PORTS];
    longint cycle_sum[PORTS];
    port_t cycle_leader[PORTS];
    bit [31:0] take_arrival;
    int threshold;

    // Slot t-1 between its decision and its issue
    bit decided_valid;
    port_t decided_permutation[PORTS];
    bit [31:0] decided_enable_in;
    bit [31:0] decided_enable_out;
    int decided_iterations;

    // Slot t-1 after its issue
    int unsigned issue_weight[PORTS];
    bit [31:0] issue_flags;
    bit [31:0] fallback_valid;
    port_t fallback_port[PORTS];

    // Issued matching of slot t-1, decremented in the next call
    bit issued_valid;
    bit [31:0] issued_grant;
    port_t issued_port[PORTS];
    port_t issued_permutation[PORTS];

    // Decrements of the previous call (map rule 1) and of this call (rule 2)
    bit [31:0] landed_grant;
    port_t landed_port[PORTS];
    bit [31:0] landed_nonzero;
    bit [31:0] decrement_grant;
    port_t decrement_port[PORTS];
    bit [31:0] decrement_nonzero;
    bit [31:0] dec_nonzero;

    // Status
    longint unsigned dropped;
    bit saturated;
    bit parity_failed;
    int underflows;

    function new(int iterations_built);
      built_iterations = iterations_built;
      eco_enabled = 0;
      reset();
    endfunction

    // Clear the core state as a core reset does
    function void reset();
      for (int i = 0; i < PORTS; i++) begin
        for (int o = 0; o < PORTS; o++)
          counts[i][o] = 0;
        map_rows[i] = '0;
        permutation[i] = port_t'(i);
        permutation_inverse[i] = port_t'(i);
        permutation_before[i] = port_t'(i);
        permutation_inverse_before[i] = port_t'(i);
        grant_pointer[i] = '0;
        accept_pointer[i] = '0;
        accepted_dest[i] = '0;
        request_weight[i] = 0;
        arrival[i] = port_t'(i);
        arrival_inverse[i] = port_t'(i);
        difference[i] = 0;
        cycle_sum[i] = -1;
        cycle_leader[i] = port_t'(i);
        decided_permutation[i] = port_t'(i);
        issue_weight[i] = 0;
        fallback_port[i] = '0;
        issued_port[i] = '0;
        issued_permutation[i] = port_t'(i);
        landed_port[i] = '0;
        decrement_port[i] = '0;
      end
      slots_started = 0;
      tie = 0;
      accepted = '0;
      arrival_valid = '0;
      take_arrival = '0;
      threshold = 0;
      decided_valid = 0;
      decided_enable_in = '0;
      decided_enable_out = '0;
      decided_iterations = 0;
      issue_flags = '0;
      fallback_valid = '0;
      issued_valid = 0;
      issued_grant = '0;
      landed_grant = '0;
      landed_nonzero = '0;
      decrement_grant = '0;
      decrement_nonzero = '0;
      dec_nonzero = '0;
      dropped = 0;
      saturated = 0;
      parity_failed = 0;
      underflows = 0;
    endfunction

    // Select the ECO rule for the slots started from now on
    function void enable_eco(bit enable);
      eco_enabled = enable;
    endfunction

    // Start slot t. The same call issues slot t-1, after DEC(t-2) has landed and before
    // the merge of slot t, so get_issued() then returns the matching of slot t-1.
    function void start_slot(bit [31:0] req_valid, bit [4:0] req_dest[32], bit [31:0] req_parity_ok,
                             bit [31:0] en_in, bit [31:0] en_out, int iterations_run,
                             int eco_code = 0);
      tie = slots_started % PORTS;
      accept_requests(req_valid, req_dest, req_parity_ok, en_in, en_out);
      apply_increments();
      match_arrivals();
      complete_arrivals();
      apply_decrements();
      update_map();
      finish_previous();
      threshold = eco_enabled ? eco_threshold(eco_code) : 0;
      merge(en_in, en_out);

      // Hand the decided slot to the next call
      decided_valid = 1;
      decided_permutation = permutation;
      decided_enable_in = en_in;
      decided_enable_out = en_out;
      // Run the first fallback iteration whatever the count
      decided_iterations = iterations_run < 1 ? 1 :
                           (iterations_run > built_iterations ? built_iterations : iterations_run);
      slots_started++;
    endfunction

    // Start slot t when a strobe in its c1 abandons it, with t-1 and t-2
    // Only the increments of t and their map bits land. The grants of t-2 are not presented,
    // so they make no decrement, and the decision of t-1 is cancelled. When t-1 was started
    // normally, the permutation goes back to the one from before its merge.
    function void start_abandoned_slot(bit [31:0] req_valid, bit [4:0] req_dest[32], bit [31:0] req_parity_ok,
                                       bit [31:0] en_in, bit [31:0] en_out);
      tie = slots_started % PORTS;
      accept_requests(req_valid, req_dest, req_parity_ok, en_in, en_out);
      apply_increments();
      if (decided_valid) begin
        permutation = permutation_before;
        permutation_inverse = permutation_inverse_before;
      end

      // Map rule 1 still takes the decrements that the previous call applied
      landed_grant = decrement_grant;
      landed_port = decrement_port;
      landed_nonzero = decrement_nonzero;
      decrement_grant = '0;
      decrement_nonzero = '0;
      dec_nonzero = '0;
      issued_valid = 0;
      issued_grant = '0;
      update_map();
      issue_flags = '0;
      fallback_valid = '0;
      arrival_valid = '0;
      take_arrival = '0;
      decided_valid = 0;
      slots_started++;
    endfunction

    // Drop requests with bad parity or a disabled end
    protected function void accept_requests(bit [31:0] req_valid, bit [4:0] req_dest[32],
                                            bit [31:0] req_parity_ok,
                                            bit [31:0] en_in, bit [31:0] en_out);
      accepted = '0;
      for (int i = 0; i < PORTS; i++) begin
        accepted_dest[i] = req_dest[i];
        if (!req_valid[i])
          continue;
        if (!req_parity_ok[i])
          parity_failed = 1;
        if (req_parity_ok[i] && en_in[i] && en_out[req_dest[i]])
          accepted[i] = 1;
        else
          dropped++;
      end
    endfunction

    // Apply INC(t) and keep each request weight
    protected function void apply_increments();
      for (int i = 0; i < PORTS; i++) begin
        int unsigned read_value;
        request_weight[i] = 0;
        if (!accepted[i])
          continue;
        read_value = counts[i][accepted_dest[i]];
        if (read_value == COUNT_MAX) begin
          saturated = 1;
          request_weight[i] = COUNT_MAX;
        end else begin
          request_weight[i] = read_value + 1;
        end
        counts[i][accepted_dest[i]] = request_weight[i];
      end
    endfunction

    // Give each output to its heaviest requester, ties from the pointer on
    protected function void match_arrivals();
      arrival_valid = '0;
      for (int o = 0; o < PORTS; o++) begin
        int best;
        best = -1;
        for (int k = 0; k < PORTS; k++) begin
          int i;
          i = (tie + k) % PORTS;
          if (!accepted[i] || int'(accepted_dest[i]) != o)
            continue;
          if (best < 0 || request_weight[i] > request_weight[best])
            best = i;
        end
        if (best >= 0) begin
          arrival_valid[best] = 1;
          arrival[best] = port_t'(o);
        end
      end
    endfunction

    // Pair the unmatched inputs and outputs in index order
    protected function void complete_arrivals();
      bit [31:0] output_used;
      int next_output;
      output_used = '0;
      for (int i = 0; i < PORTS; i++)
        if (arrival_valid[i])
          output_used[arrival[i]] = 1;
      next_output = 0;
      for (int i = 0; i < PORTS; i++) begin
        if (arrival_valid[i])
          continue;
        while (output_used[next_output])
          next_output++;
        arrival[i] = port_t'(next_output);
        output_used[next_output] = 1;
      end
      for (int i = 0; i < PORTS; i++)
        arrival_inverse[arrival[i]] = port_t'(i);
    endfunction

    // Apply DEC(t-2) and keep what the map rules need from it
    protected function void apply_decrements();
      landed_grant = decrement_grant;
      landed_port = decrement_port;
      landed_nonzero = decrement_nonzero;
      decrement_grant = '0;
      decrement_nonzero = '0;
      dec_nonzero = '0;
      if (issued_valid) begin
        for (int i = 0; i < PORTS; i++) begin
          int unsigned previous_count;
          decrement_port[i] = issued_port[i];
          if (!issued_grant[i])
            continue;
          decrement_grant[i] = 1;
          previous_count = counts[i][issued_port[i]];
          if (previous_count == 0) begin
            underflows++;
            continue;
          end
          counts[i][issued_port[i]] = previous_count - 1;
          decrement_nonzero[i] = previous_count >= 2;
          dec_nonzero[i] = issued_port[i] == issued_permutation[i] && previous_count >= 2;
        end
      end
      issued_valid = 0;
    endfunction

    // Update the map M(t-1) by rule 1, then rule 2, then rule 3. This runs in every call,
    // also the first after reset, because each rule lands at a fixed delay from its bundle.
    protected function void update_map();
      for (int i = 0; i < PORTS; i++) begin
        if (landed_grant[i])
          map_rows[i][landed_port[i]] = landed_nonzero[i];
        if (decrement_grant[i])
          map_rows[i][decrement_port[i]] = dec_nonzero[i];
        if (accepted[i])
          map_rows[i][accepted_dest[i]] = 1;
      end
    endfunction

    // Issue slot t-1, first the S edges with a count, then the fallback
    protected function void finish_previous();
      bit [31:0] free_in;
      bit [31:0] free_out;
      issue_flags = '0;
      fallback_valid = '0;
      issued_grant = '0;
      if (!decided_valid)
        return;
      for (int i = 0; i < PORTS; i++) begin
        port_t o;
        o = decided_permutation[i];
        issue_weight[i] = counts[i][o];
        if (decided_enable_in[i] && decided_enable_out[o] && counts[i][o] >= 1)
          issue_flags[i] = 1;
      end
      free_in = decided_enable_in;
      free_out = decided_enable_out;
      for (int i = 0; i < PORTS; i++)
        if (issue_flags[i]) begin
          free_in[i] = 0;
          free_out[decided_permutation[i]] = 0;
        end
      run_fallback(free_in, free_out, decided_iterations);

      // Record the issued matching
      for (int i = 0; i < PORTS; i++) begin
        issued_permutation[i] = decided_permutation[i];
        if (issue_flags[i]) begin
          issued_grant[i] = 1;
          issued_port[i] = decided_permutation[i];
        end else if (fallback_valid[i]) begin
          issued_grant[i] = 1;
          issued_port[i] = fallback_port[i];
        end else begin
          issued_port[i] = '0;
        end
      end
      issued_valid = 1;
    endfunction

    // Run request-grant-accept iterations on the map
    protected function void run_fallback(bit [31:0] free_in, bit [31:0] free_out, int iterations);
      bit [31:0] input_matched;
      bit [31:0] output_matched;
      input_matched = '0;
      output_matched = '0;
      for (int iteration = 0; iteration < iterations; iteration++) begin
        bit [31:0] grants_to[PORTS];
        for (int i = 0; i < PORTS; i++)
          grants_to[i] = '0;

        // Grant from every unmatched output
        for (int o = 0; o < PORTS; o++) begin
          if (!free_out[o] || output_matched[o])
            continue;
          for (int k = 0; k < PORTS; k++) begin
            int i;
            i = (int'(grant_pointer[o]) + k) % PORTS;
            if (free_in[i] && !input_matched[i] && map_rows[i][o]) begin
              grants_to[i][o] = 1;
              break;
            end
          end
        end

        // Accept at every unmatched input
        for (int i = 0; i < PORTS; i++) begin
          if (!free_in[i] || input_matched[i] || grants_to[i] == '0)
            continue;
          for (int k = 0; k < PORTS; k++) begin
            int o;
            o = (int'(accept_pointer[i]) + k) % PORTS;
            if (grants_to[i][o]) begin
              input_matched[i] = 1;
              output_matched[o] = 1;
              fallback_valid[i] = 1;
              fallback_port[i] = port_t'(o);
              if (iteration == 0) begin
                grant_pointer[o] = port_t'((i + 1) % PORTS);
                accept_pointer[i] = port_t'((o + 1) % PORTS);
              end
              break;
            end
          end
        end
      end
    endfunction

    // Merge S(t-1) with A'(t) in the merge view
    protected function void merge(bit [31:0] en_in, bit [31:0] en_out);
      port_t next[PORTS];
      permutation_before = permutation;
      permutation_inverse_before = permutation_inverse;
      for (int i = 0; i < PORTS; i++) begin
        int unsigned ws;
        int unsigned wa;
        ws = (en_in[i] && en_out[permutation[i]]) ? counts[i][permutation[i]] : 0;
        wa = (en_in[i] && en_out[arrival[i]]) ? counts[i][arrival[i]] : 0;
        difference[i] = int'(ws) - int'(wa);
      end
      cycle_sums(permutation, arrival_inverse, difference, cycle_leader, cycle_sum);
      take_arrival = merge_decision(permutation, arrival_inverse, difference, threshold);
      for (int i = 0; i < PORTS; i++)
        next[i] = take_arrival[i] ? arrival[i] : permutation[i];
      permutation = next;
      for (int i = 0; i < PORTS; i++)
        permutation_inverse[permutation[i]] = port_t'(i);
    endfunction

    function bit issued_ready();
      return issued_valid;
    endfunction

    function void get_issued(output bit [31:0] gnt_valid, output bit [4:0] gnt_port[32]);
      gnt_valid = issued_valid ? issued_grant : '0;
      for (int i = 0; i < PORTS; i++)
        gnt_port[i] = gnt_valid[i] ? issued_port[i] : '0;
    endfunction

    // Give the issued matching in output order
    function void get_issued_outputs(output bit [31:0] xbar_valid, output bit [4:0] xbar_input[32]);
      xbar_valid = '0;
      for (int o = 0; o < PORTS; o++)
        xbar_input[o] = '0;
      if (!issued_valid)
        return;
      for (int i = 0; i < PORTS; i++)
        if (issued_grant[i]) begin
          xbar_valid[issued_port[i]] = 1;
          xbar_input[issued_port[i]] = port_t'(i);
        end
    endfunction

    function void get_perm(output bit [4:0] perm[32]);
      perm = permutation;
    endfunction

    function void get_perm_inverse(output bit [4:0] perm_inverse[32]);
      perm_inverse = permutation_inverse;
    endfunction

    function void get_arrival(output bit [31:0] partial, output bit [4:0] cand_port[32],
                              output bit [4:0] cand_input[32]);
      partial = arrival_valid;
      cand_port = arrival;
      cand_input = arrival_inverse;
    endfunction

    function void get_accepted(output bit [31:0] valid, output bit [4:0] dest[32]);
      valid = accepted;
      for (int i = 0; i < PORTS; i++)
        dest[i] = accepted[i] ? accepted_dest[i] : '0;
    endfunction

    function void get_request_weights(output int unsigned weight[32]);
      weight = request_weight;
    endfunction

    function void get_weights(output int unsigned weight[32]);
      weight = issue_weight;
    endfunction

    function bit [31:0] get_issue_flags();
      return issue_flags;
    endfunction

    function bit [31:0] get_dec_nonzero();
      return dec_nonzero;
    endfunction

    function bit [31:0] get_take_arrival();
      return take_arrival;
    endfunction

    function longint get_cycle_sum(int input_index);
      return cycle_sum[cycle_leader[input_index]];
    endfunction

    function int unsigned count(int input_index, int output_index);
      return counts[input_index][output_index];
    endfunction

    function bit map_bit(int input_index, int output_index);
      return map_rows[input_index][output_index];
    endfunction

    function int tie_pointer();
      return tie;
    endfunction

    function int started();
      return slots_started;
    endfunction

    function int unsigned dropped_count();
      return dropped > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : int'(dropped);
    endfunction

    function void clear_dropped();
      dropped = 0;
    endfunction

    function bit saturation();
      return saturated;
    endfunction

    function bit request_parity();
      return parity_failed;
    endfunction

    function void clear_flags();
      saturated = 0;
      parity_failed = 0;
    endfunction

    function int underflow_count();
      return underflows;
    endfunction

    // Set one count and its map bit directly, for hand-built cases
    function void preload_count(int input_index, int output_index, int unsigned value);
      counts[input_index][output_index] = value > COUNT_MAX ? COUNT_MAX : value;
      map_rows[input_index][output_index] = value != 0;
    endfunction

    function void copy(sched_model other);
      built_iterations = other.built_iterations;
      eco_enabled = other.eco_enabled;
      counts = other.counts;
      map_rows = other.map_rows;
      permutation = other.permutation;
      permutation_inverse = other.permutation_inverse;
      permutation_before = other.permutation_before;
      permutation_inverse_before = other.permutation_inverse_before;
      grant_pointer = other.grant_pointer;
      accept_pointer = other.accept_pointer;
      slots_started = other.slots_started;
      tie = other.tie;
      accepted = other.accepted;
      accepted_dest = other.accepted_dest;
      request_weight = other.request_weight;
      arrival_valid = other.arrival_valid;
      arrival = other.arrival;
      arrival_inverse = other.arrival_inverse;
      difference = other.difference;
      cycle_sum = other.cycle_sum;
      cycle_leader = other.cycle_leader;
      take_arrival = other.take_arrival;
      threshold = other.threshold;
      decided_valid = other.decided_valid;
      decided_permutation = other.decided_permutation;
      decided_enable_in = other.decided_enable_in;
      decided_enable_out = other.decided_enable_out;
      decided_iterations = other.decided_iterations;
      issue_weight = other.issue_weight;
      issue_flags = other.issue_flags;
      fallback_valid = other.fallback_valid;
      fallback_port = other.fallback_port;
      issued_valid = other.issued_valid;
      issued_grant = other.issued_grant;
      issued_port = other.issued_port;
      issued_permutation = other.issued_permutation;
      landed_grant = other.landed_grant;
      landed_port = other.landed_port;
      landed_nonzero = other.landed_nonzero;
      dec_nonzero = other.dec_nonzero;
      decrement_grant = other.decrement_grant;
      decrement_port = other.decrement_port;
      decrement_nonzero = other.decrement_nonzero;
      dropped = other.dropped;
      saturated = other.saturated;
      parity_failed = other.parity_failed;
      underflows = other.underflows;
    endfunction

    function sched_model clone();
      sched_model twin;
      twin = new(built_iterations);
      twin.copy(this);
      return twin;
    endfunction

  endclass

  // Partition registers S, S^-1, W and CA, driven by its port bundles
  class merge_engine_model;

    port_t permutation[PORTS];
    port_t permutation_inverse[PORTS];
    int unsigned weight[PORTS];
    int unsigned candidate[PORTS];
    port_t candidate_port[PORTS];
    port_t candidate_input[PORTS];
    bit [31:0] enable_in;
    bit [31:0] enable_out;
    int difference[PORTS];
    bit slot_loaded;
    bit [31:0] take_arrival;
    bit [31:0] issued;
    bit [31:0] out_issued;
    bit [31:0] dec_nonzero;
    int underflows;

    function new();
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < PORTS; i++) begin
        permutation[i] = port_t'(i);
        permutation_inverse[i] = port_t'(i);
        weight[i] = 0;
        candidate[i] = 0;
        candidate_port[i] = port_t'(i);
        candidate_input[i] = port_t'(i);
        difference[i] = 0;
      end
      enable_in = '0;
      enable_out = '0;
      slot_loaded = 0;
      take_arrival = '0;
      issued = '0;
      out_issued = '0;
      dec_nonzero = '0;
      underflows = 0;
    endfunction

    // Load a slot's candidates (c7 to c10) and form e(i) from W and CA
    function void load_slot(bit [4:0] cand_port[32], bit [4:0] cand_input[32],
                            bit [31:0] en_in, bit [31:0] en_out, int unsigned cand_count[32]);
      candidate_port = cand_port;
      candidate_input = cand_input;
      enable_in = en_in;
      enable_out = en_out;
      for (int i = 0; i < PORTS; i++) begin
        int unsigned ws;
        int unsigned wa;
        candidate[i] = cand_count[i];
        ws = (en_in[i] && en_out[permutation[i]]) ? weight[i] : 0;
        wa = (en_in[i] && en_out[cand_port[i]]) ? candidate[i] : 0;
        difference[i] = int'(ws) - int'(wa);
      end
      slot_loaded = 1;
    endfunction

    // Apply an INC bundle to W and CA, saturating
    function void apply_increments(bit [31:0] inc_valid, bit [4:0] inc_dest[32]);
      for (int i = 0; i < PORTS; i++) begin
        if (!inc_valid[i])
          continue;
        if (inc_dest[i] == permutation[i] && weight[i] != COUNT_MAX)
          weight[i]++;
        if (slot_loaded && inc_dest[i] == candidate_port[i] && candidate[i] != COUNT_MAX)
          candidate[i]++;
      end
    endfunction

    // Decide the loaded slot (when asked) and apply a DEC bundle, as at c14
    function void finish(bit decide, int threshold, bit [31:0] dec_valid, bit [4:0] dec_port[32]);
      port_t next[PORTS];

      // Flag DEC edges that stay non-empty, from S and W ahead of the decision
      dec_nonzero = '0;
      for (int i = 0; i < PORTS; i++)
        dec_nonzero[i] = dec_valid[i] && dec_port[i] == permutation[i] && weight[i] >= 2;

      take_arrival = '0;
      if (decide && slot_loaded) begin
        take_arrival = merge_decision(permutation, candidate_input, difference, threshold);
        for (int i = 0; i < PORTS; i++) begin
          next[i] = take_arrival[i] ? candidate_port[i] : permutation[i];
          if (take_arrival[i])
            weight[i] = candidate[i];
        end
        permutation = next;
        for (int i = 0; i < PORTS; i++)
          permutation_inverse[permutation[i]] = port_t'(i);
      end

      // Decrement W where the DEC edge is the new S edge
      for (int i = 0; i < PORTS; i++) begin
        if (!dec_valid[i] || dec_port[i] != permutation[i])
          continue;
        if (weight[i] == 0)
          underflows++;
        else
          weight[i]--;
      end

      if (decide && slot_loaded) begin
        issued = '0;
        out_issued = '0;
        for (int i = 0; i < PORTS; i++)
          if (enable_in[i] && enable_out[permutation[i]] && weight[i] >= 1) begin
            issued[i] = 1;
            out_issued[permutation[i]] = 1;
          end
      end
      slot_loaded = 0;
    endfunction

  endclass

endpackage
