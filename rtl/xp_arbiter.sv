// Least-recently-granted matrix arbiter for one crossbar output.
module xp_arbiter #(
  parameter int GROUP_N = xp_pkg::PORT_N - 1,     // inputs
  parameter int GROUP_SIZE = xp_pkg::VC_N,        // channels of one input
  localparam int REQ_N = GROUP_N * GROUP_SIZE
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [REQ_N-1:0] req,
  output logic [REQ_N-1:0] grant
);

  // An input requests one channel at a time, so requesters of one group never
  // meet and only pairs from two groups keep an order.
  localparam int PAIR_N = GROUP_N * (GROUP_N - 1) / 2 * GROUP_SIZE * GROUP_SIZE;

  // Order bit of requester a in group ga against requester b in group gb > ga.
  function automatic int pair_index(input int ga, input int a, input int gb, input int b);
    return ((ga * GROUP_N - ga * (ga + 1) / 2 + (gb - ga - 1)) * GROUP_SIZE + a) * GROUP_SIZE + b;
  endfunction

  // PRIORITY MATRIX
  // order_q is 1 while the requester of the lower group is ahead.
  logic [PAIR_N-1:0]           order_q;
  logic [PAIR_N-1:0]           order_next;
  logic [REQ_N-1:0][REQ_N-1:0] beaten_by;    // [i][j]: j is ahead of i

  always_comb begin
    for (int i = 0; i < REQ_N; i++) begin
      for (int j = 0; j < REQ_N; j++) begin
        if (i / GROUP_SIZE == j / GROUP_SIZE) begin
          beaten_by[i][j] = 1'b0;
        end else if (j < i) begin
          beaten_by[i][j] = order_q[pair_index(j / GROUP_SIZE, j % GROUP_SIZE, i / GROUP_SIZE, i % GROUP_SIZE)];
        end else begin
          beaten_by[i][j] = ~order_q[pair_index(i / GROUP_SIZE, i % GROUP_SIZE, j / GROUP_SIZE, j % GROUP_SIZE)];
        end
      end
    end
  end

  // GRANT
  always_comb begin
    for (int i = 0; i < REQ_N; i++) begin
      grant[i] = req[i] & ~|(req & beaten_by[i]);
    end
  end

  // UPDATE
  // A granted requester drops behind every other one.
  always_comb begin
    for (int ga = 0; ga < GROUP_N; ga++) begin
      for (int gb = ga + 1; gb < GROUP_N; gb++) begin
        for (int a = 0; a < GROUP_SIZE; a++) begin
          for (int b = 0; b < GROUP_SIZE; b++) begin
            if (grant[ga*GROUP_SIZE+a] | grant[gb*GROUP_SIZE+b]) begin
              order_next[pair_index(ga, a, gb, b)] = grant[gb*GROUP_SIZE+b];
            end else begin
              order_next[pair_index(ga, a, gb, b)] = order_q[pair_index(ga, a, gb, b)];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_q <= '1;
    end else begin
      order_q <= order_next;
    end
  end

endmodule
