// Round-robin arbiter

module round_robin_arbiter (
  input  logic [31:0] request,
  input  logic [31:0] after_last,
  output logic        grant_valid,
  output logic [4:0]  grant_index
);

  logic       upper_any;
  logic [4:0] upper_index;
  logic       request_any;
  logic [4:0] request_index;

  // Find the lowest set bit by a binary tree of five levels
  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic [31:0] any;
    logic [4:0]  index [32];
    any = bits;
    for (int node = 0; node < 32; node++) begin
      index[node] = '0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        index[node] = any[2*node] ? index[2*node] : (index[2*node + 1] | 5'(1 << level));
        any[node] = any[2*node] | any[2*node + 1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // Take the first request after the last winner, else the first overall
  assign {upper_any, upper_index} = lowest_set(request & after_last);
  assign {request_any, request_index} = lowest_set(request);
  assign grant_valid = request_any;
  assign grant_index = upper_any ? upper_index : request_index;

endmodule
