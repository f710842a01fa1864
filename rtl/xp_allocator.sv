// Allocator output stage with the outstanding credit counts of all six outputs.
module xp_allocator
  import xp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PORT_N-1:0]             req_valid,
  input  logic [PORT_N-1:0][VC_W-1:0]   req_vc,
  input  logic [PORT_N-1:0][PORT_W-1:0] req_port,
  output logic [PORT_N-1:0]             grant,
  input  logic [PORT_N-1:0][VC_N-1:0]   tx_credit,
  input  logic [VC_N-1:0][COUNT_W-1:0]  credit_limit,
  output logic [PORT_N*VC_N-1:0]        credit_ok,
  output logic [PORT_N-1:0]             xb_valid,
  output logic [PORT_N-1:0][VC_W-1:0]   xb_vc,
  output logic [PORT_N-1:0][PORT_N-2:0] xb_select,
  output logic [PORT_N-1:0]             err_underflow
);

  localparam int SLOT_N = PORT_N - 1;        // inputs that can reach one output
  localparam int REQ_N = SLOT_N * VC_N;
  localparam int HOLDOFF_CYCLES = 4;

  // Input that sits in slot s of output o's arbiter.
  function automatic int slot_input(input int o, input int s);
    return (s < o) ? s : s + 1;
  endfunction

  // Downstream buffer per channel behind output o.
  function automatic int capacity(input int o);
    return (o == int'(PORT_LOCAL)) ? LOC_DEV_DEPTH : LINK_CAPACITY;
  endfunction

  // POST-RESET HOLD-OFF
  logic [HOLDOFF_CYCLES-1:0] holdoff_q;
  logic                      ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else begin
      holdoff_q <= {holdoff_q[HOLDOFF_CYCLES-2:0], 1'b1};
    end
  end

  assign ready = holdoff_q[HOLDOFF_CYCLES-1];

  // CANCELLATION
  // refused_q marks the channel of an input's last request that was not
  // cancelled and not granted. A request on that channel in the next cycle is
  // the entry behind it, so it is cancelled to keep the channel in order. The
  // input applies the same rule from its grant flop, so the hold-off must not
  // enter it.
  logic [PORT_N-1:0][VC_N-1:0] refused_q;
  logic [PORT_N-1:0]           standing;
  logic [PORT_N-1:0]           live;

  always_comb begin
    for (int p = 0; p < PORT_N; p++) begin
      standing[p] = req_valid[p] & ~refused_q[p][req_vc[p]];
      live[p] = standing[p] & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_q <= '0;
    end else begin
      for (int p = 0; p < PORT_N; p++) begin
        for (int v = 0; v < VC_N; v++) begin
          refused_q[p][v] <= standing[p] & ~grant[p] & (req_vc[p] == VC_W'(v));
        end
      end
    end
  end

  // ARBITERS
  logic [PORT_N*VC_N-1:0]        credit_ok_next;
  logic [PORT_N*VC_N-1:0]        credit_ok_q;
  logic [PORT_N-1:0][REQ_N-1:0]  arb_req;
  logic [PORT_N-1:0][REQ_N-1:0]  arb_grant;
  logic [PORT_N-1:0][VC_N-1:0]   below_bound;

  always_comb begin
    for (int o = 0; o < PORT_N; o++) begin
      for (int s = 0; s < SLOT_N; s++) begin
        for (int v = 0; v < VC_N; v++) begin
          arb_req[o][s*VC_N+v] = live[slot_input(o, s)]
                               & (req_port[slot_input(o, s)] == PORT_W'(o))
                               & (req_vc[slot_input(o, s)] == VC_W'(v))
                               & credit_ok_q[o*VC_N+v];
        end
      end
    end
  end

  for (genvar o = 0; o < PORT_N; o++) begin : g_arb
    xp_arbiter #(
      .GROUP_N   (SLOT_N),
      .GROUP_SIZE(VC_N)
    ) u_arbiter (
      .clk  (clk),
      .rst_n(rst_n),
      .req  (arb_req[o]),
      .grant(arb_grant[o])
    );
  end

  // GRANTS TO INPUTS
  always_comb begin
    for (int p = 0; p < PORT_N; p++) begin
      grant[p] = 1'b0;
      for (int o = 0; o < PORT_N; o++) begin
        for (int s = 0; s < SLOT_N; s++) begin
          if (slot_input(o, s) == p) begin
            grant[p] = grant[p] | (|arb_grant[o][s*VC_N+:VC_N]);
          end
        end
      end
    end
  end

  // GRANTS BY OUTPUT AND CHANNEL
  logic [PORT_N-1:0][VC_N-1:0]   granted;
  logic [PORT_N-1:0][SLOT_N-1:0] select;
  logic [PORT_N-1:0][VC_W-1:0]   granted_vc;

  always_comb begin
    for (int o = 0; o < PORT_N; o++) begin
      granted[o] = '0;
      granted_vc[o] = '0;
      for (int s = 0; s < SLOT_N; s++) begin
        select[o][s] = |arb_grant[o][s*VC_N+:VC_N];
        granted[o] = granted[o] | arb_grant[o][s*VC_N+:VC_N];
      end
      for (int v = 0; v < VC_N; v++) begin
        if (granted[o][v]) begin
          granted_vc[o] = granted_vc[o] | VC_W'(v);
        end
      end
    end
  end

  // CROSSBAR CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xb_valid <= '0;
      xb_select <= '0;
    end else begin
      for (int o = 0; o < PORT_N; o++) begin
        xb_valid[o] <= |granted[o];
      end
      xb_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    xb_vc <= granted_vc;
  end

  // OUTSTANDING COUNTS
  // The arbiters read the registered compare (the same flops as the inputs'
  // hint), which keeps the limit compare out of the one-cycle allocator loop.
  // A new limit therefore holds from the edge after the one that loads it.
  // The three next-state compares come from flops only, so the late grant
  // and the credit pins just pick one of them.
  logic [PORT_N-1:0][VC_N-1:0][COUNT_W-1:0] count_q;
  logic [PORT_N-1:0][VC_N-1:0][COUNT_W-1:0] count_next;
  logic [PORT_N-1:0][VC_N-1:0]              underflow;

  logic [PORT_N-1:0][VC_N-1:0][COUNT_W-1:0] bound;

  always_comb begin
    for (int o = 0; o < PORT_N; o++) begin
      for (int v = 0; v < VC_N; v++) begin
        if (credit_limit[v] < COUNT_W'(capacity(o))) begin
          bound[o][v] = credit_limit[v];
        end else begin
          bound[o][v] = COUNT_W'(capacity(o));
        end
        below_bound[o][v] = count_q[o][v] < bound[o][v];
      end
    end
  end

  always_comb begin
    for (int o = 0; o < PORT_N; o++) begin
      for (int v = 0; v < VC_N; v++) begin
        logic               empty;
        logic               returned;
        logic               ok_up;
        logic               ok_hold;
        logic               ok_down;

        empty = (count_q[o][v] == '0);
        returned = tx_credit[o][v] & ~empty;
        underflow[o][v] = tx_credit[o][v] & empty;
        ok_up = (count_q[o][v] + COUNT_W'(1)) < bound[o][v];
        ok_hold = below_bound[o][v];
        ok_down = count_q[o][v] <= bound[o][v];

        if (granted[o][v] & ~returned) begin
          count_next[o][v] = count_q[o][v] + COUNT_W'(1);
          credit_ok_next[o*VC_N+v] = ok_up;
        end else if (returned & ~granted[o][v]) begin
          count_next[o][v] = count_q[o][v] - COUNT_W'(1);
          credit_ok_next[o*VC_N+v] = ok_down;
        end else begin
          count_next[o][v] = count_q[o][v];
          credit_ok_next[o*VC_N+v] = ok_hold;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      credit_ok_q <= '0;
      err_underflow <= '0;
    end else begin
      count_q <= count_next;
      credit_ok_q <= credit_ok_next;
      for (int o = 0; o < PORT_N; o++) begin
        err_underflow[o] <= |underflow[o];
      end
    end
  end

  assign credit_ok = credit_ok_q;

endmodule
