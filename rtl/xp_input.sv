// Input unit with routing, head-of-line buffer, allocator input stage and credit return.
module xp_input
  import xp_pkg::*;
#(
  parameter int USE_SRAM = 1,
  parameter int DEPTH = HOL_DEPTH,
  parameter int GRANT_CREDIT = 0,
  localparam int COORD_W = DST_Y_LSB - DST_X_LSB
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rx_valid,
  input  logic [VC_W-1:0]        rx_vc,
  input  logic [FLIT_W-1:0]      rx_flit,
  output logic [VC_N-1:0]        rx_credit,
  output logic [FLIT_W-1:0]      xb_out_flit,
  output logic                   sa_req_valid,
  output logic [VC_W-1:0]        sa_req_vc,
  output logic [PORT_W-1:0]      sa_req_port,
  input  logic                   sa_grant,
  input  logic [PORT_N*VC_N-1:0] sa_credit_ok,
  input  logic [PORT_W-1:0]      cfg_port,
  input  logic [COORD_W-1:0]     cfg_x,
  input  logic [COORD_W-1:0]     cfg_y,
  input  logic                   cfg_z,
  input  logic                   cfg_x_west,
  input  logic [COORD_W-1:0]     cfg_cols_m1,
  input  logic [COORD_W-1:0]     cfg_rows_m1,
  output logic                   err_parity,
  output logic                   err_illegal
);

  localparam int ENTRY_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int OCC_W = $clog2(DEPTH + 1);
  localparam int SUM_W = OCC_W + 1;
  localparam int OWED_W = COUNT_W;
  localparam int HINT_W = 2 ** (PORT_W + VC_W);
  localparam logic [OCC_W-1:0] FULL = OCC_W'(DEPTH);

  // Entry index plus offset, modulo DEPTH
  function automatic logic [ENTRY_W-1:0] entry_add(input logic [ENTRY_W-1:0] base,
                                                   input logic [OCC_W-1:0] offset);
    logic [SUM_W-1:0] sum;
    sum = SUM_W'(base) + SUM_W'(offset);
    if (sum >= SUM_W'(DEPTH))
      sum = sum - SUM_W'(DEPTH);
    if (sum >= SUM_W'(DEPTH))
      sum = sum - SUM_W'(DEPTH);
    return ENTRY_W'(sum);
  endfunction

  // Round-robin pick after the last channel
  function automatic logic [VC_N-1:0] rr_pick(input logic [VC_N-1:0] request,
                                              input logic [VC_W-1:0] last);
    logic [VC_N-1:0] pick;
    logic [VC_W-1:0] index;
    logic            found;
    pick = '0;
    found = 1'b0;
    for (int step = 1; step <= VC_N; step++) begin
      index = last + VC_W'(step);
      if (!found && request[index]) begin
        pick[index] = 1'b1;
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  // INPUT REGISTER
  logic              ir_valid;
  logic [VC_N-1:0]   ir_hot;       // valid per channel
  logic [FLIT_W-1:0] ir_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
      ir_hot <= '0;
    end else begin
      ir_valid <= rx_valid;
      for (int v = 0; v < VC_N; v++)
        ir_hot[v] <= rx_valid & (rx_vc == VC_W'(v));
    end
  end

  always_ff @(posedge clk)
    ir_flit <= rx_flit;

  // CONFIGURATION REGISTER
  // The configuration comes from the centre of the tile, so it is taken into
  // a local register first. Routing then uses a new configuration one edge
  // after the top's copy changes. The port index is a constant and is used
  // as it comes.
  logic [COORD_W-1:0] x_q;
  logic [COORD_W-1:0] y_q;
  logic               z_q;
  logic               x_west_q;
  logic [COORD_W-1:0] cols_m1_q;
  logic [COORD_W-1:0] rows_m1_q;

  always_ff @(posedge clk) begin
    x_q <= cfg_x;
    y_q <= cfg_y;
    z_q <= cfg_z;
    x_west_q <= cfg_x_west;
    cols_m1_q <= cfg_cols_m1;
    rows_m1_q <= cfg_rows_m1;
  end

  // ROUTE AND LEGALITY
  logic [COORD_W-1:0] dst_x;
  logic [COORD_W-1:0] dst_y;
  logic               dst_z;
  logic [PORT_W-1:0]  ir_route;
  logic               outside_mesh;
  logic               u_turn;
  logic               against_order;
  logic               ir_legal;
  logic [VC_N-1:0]    keep;
  logic [VC_N-1:0]    drop;
  logic               parity_bad;

  assign dst_x = ir_flit[DST_X_LSB +: COORD_W];
  assign dst_y = ir_flit[DST_Y_LSB +: COORD_W];
  assign dst_z = ir_flit[DST_Z_BIT];

  always_comb begin
    if (dst_x != x_q)
      ir_route = ((dst_x > x_q) ^ x_west_q) ? PORT_EAST : PORT_WEST;
    else if (dst_y != y_q)
      ir_route = (dst_y > y_q) ? PORT_NORTH : PORT_SOUTH;
    else if (dst_z != z_q)
      ir_route = PORT_VERT;
    else
      ir_route = PORT_LOCAL;
  end

  assign outside_mesh = (dst_x > cols_m1_q) | (dst_y > rows_m1_q);
  assign u_turn = (ir_route == cfg_port);
  assign against_order = (((cfg_port == PORT_NORTH) | (cfg_port == PORT_SOUTH)) & (dst_x != x_q))
                       | ((cfg_port == PORT_VERT) & (ir_route != PORT_LOCAL));
  assign ir_legal = ~outside_mesh & ~u_turn & ~against_order;
  assign keep = ir_legal ? ir_hot : '0;
  assign drop = ir_legal ? '0 : ir_hot;
  assign parity_bad = ^ir_flit[HDR_LSB +: HDR_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_parity <= 1'b0;
      err_illegal <= 1'b0;
    end else begin
      err_parity <= ir_valid & parity_bad;
      err_illegal <= ir_valid & ~ir_legal;
    end
  end

  // WINNER AND GRANT REGISTERS
  logic [VC_N-1:0]    req_hot;      // winner channel, one-hot
  logic [ENTRY_W-1:0] req_entry;
  logic [VC_N-1:0]    leave;        // grant register, one bit per channel
  logic [VC_N-1:0]    prev_hot;     // previous request if it was live
  logic [VC_W-1:0]    prev_vc;
  logic [ENTRY_W-1:0] prev_entry;
  logic [VC_N-1:0]    pend;

  // A request is cancelled when the one before it was live, of the same channel and refused.
  always_comb begin
    for (int v = 0; v < VC_N; v++)
      pend[v] = req_hot[v] & (~prev_hot[v] | (|leave));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leave <= '0;
      prev_hot <= '0;
      prev_vc <= '0;
      prev_entry <= '0;
    end else begin
      leave <= sa_grant ? req_hot : '0;
      prev_hot <= pend;
      prev_vc <= sa_req_vc;
      prev_entry <= req_entry;
    end
  end

  // HEAD-OF-LINE STATE
  logic [FLIT_W-1:0]  hol_flit [VC_N][DEPTH];
  logic [PORT_W-1:0]  hol_route [VC_N][DEPTH];
  logic [OCC_W-1:0]   occ [VC_N];
  logic [ENTRY_W-1:0] head [VC_N];

  // Landing read, from the ring below
  logic [VC_N-1:0]   land;
  logic [VC_N-1:0]   ring_empty;
  logic [FLIT_W-1:0] land_flit;
  logic [PORT_W-1:0] land_route [VC_N];
  logic [OCC_W-1:0]  occ_mid [VC_N];

  // Occupancy after the leaving entry
  always_comb begin
    for (int v = 0; v < VC_N; v++)
      occ_mid[v] = occ[v] - OCC_W'(leave[v]);
  end

  // Bypass, candidates and eligibility
  logic [HINT_W-1:0]  hint;
  logic [VC_N-1:0]    bypass;
  logic [VC_N-1:0]    from_entry;
  logic [VC_N-1:0]    eligible;
  logic [OCC_W-1:0]   occ_land [VC_N];
  logic [OCC_W-1:0]   occ_new [VC_N];
  logic [ENTRY_W-1:0] head_next [VC_N];
  logic [ENTRY_W-1:0] tail [VC_N];
  logic [ENTRY_W-1:0] bypass_slot [VC_N];
  logic [ENTRY_W-1:0] cand_entry [VC_N];
  logic [PORT_W-1:0]  cand_route [VC_N];
  logic [DEPTH-1:0]   entry_hint [VC_N];
  logic [VC_N-1:0]    land_hint;
  logic [VC_N-1:0]    ir_hint;

  assign hint = HINT_W'(sa_credit_ok);

  // Offsets are summed before the late select, so the grant and the pending request only pick.
  always_comb begin
    for (int v = 0; v < VC_N; v++) begin
      occ_land[v] = occ_mid[v] + OCC_W'(land[v]);
      bypass[v] = keep[v] & ring_empty[v] & (occ_land[v] != FULL);
      occ_new[v] = occ_land[v] + OCC_W'(bypass[v]);
      head_next[v] = entry_add(head[v], OCC_W'(leave[v]));
      tail[v] = entry_add(head[v], occ[v]);
      bypass_slot[v] = land[v] ? entry_add(head[v], occ[v] + OCC_W'(1)) : tail[v];
      cand_entry[v] = entry_add(head[v], OCC_W'(leave[v]) + OCC_W'(pend[v]));
      from_entry[v] = (occ[v] > (OCC_W'(leave[v]) + OCC_W'(pend[v])));
      for (int s = 0; s < DEPTH; s++)
        entry_hint[v][s] = hint[{hol_route[v][s], VC_W'(v)}];
      land_hint[v] = hint[{land_route[v], VC_W'(v)}];
      ir_hint[v] = hint[{ir_route, VC_W'(v)}];
      if (from_entry[v]) begin
        cand_route[v] = hol_route[v][cand_entry[v]];
        eligible[v] = entry_hint[v][cand_entry[v]];
      end else if (land[v]) begin
        cand_route[v] = land_route[v];
        eligible[v] = land_hint[v];
      end else begin
        cand_route[v] = ir_route;
        eligible[v] = bypass[v] & ir_hint[v];
      end
    end
  end

  // Winner pick
  logic [VC_W-1:0]    win_last;
  logic [VC_N-1:0]    win_pick;
  logic [VC_W-1:0]    win_vc;
  logic [PORT_W-1:0]  win_port;
  logic [ENTRY_W-1:0] win_entry;

  always_comb begin
    win_pick = rr_pick(eligible, win_last);
    win_vc = '0;
    win_port = '0;
    win_entry = '0;
    for (int v = 0; v < VC_N; v++) begin
      win_vc = win_vc | (win_pick[v] ? VC_W'(v) : '0);
      win_port = win_port | (win_pick[v] ? cand_route[v] : '0);
      win_entry = win_entry | (win_pick[v] ? cand_entry[v] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sa_req_valid <= 1'b0;
      sa_req_vc <= '0;
      sa_req_port <= '0;
      req_hot <= '0;
      req_entry <= '0;
      win_last <= '0;
    end else begin
      sa_req_valid <= |win_pick;
      sa_req_vc <= win_vc;
      sa_req_port <= win_port;
      req_hot <= win_pick;
      req_entry <= win_entry;
      if (|win_pick)
        win_last <= win_vc;
    end
  end

  // Head-of-line update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < VC_N; v++) begin
        occ[v] <= '0;
        head[v] <= '0;
      end
    end else begin
      for (int v = 0; v < VC_N; v++) begin
        occ[v] <= occ_new[v];
        head[v] <= head_next[v];
      end
    end
  end

  // The landing (older) flit takes the first free slot, a bypassing flit the next.
  always_ff @(posedge clk) begin
    for (int v = 0; v < VC_N; v++) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (land[v] && (tail[v] == ENTRY_W'(s))) begin
          hol_flit[v][s] <= land_flit;
          hol_route[v][s] <= land_route[v];
        end else if (bypass[v] && (bypass_slot[v] == ENTRY_W'(s))) begin
          hol_flit[v][s] <= ir_flit;
          hol_route[v][s] <= ir_route;
        end
      end
    end
  end

  // Crossbar source, selected by the registered grant
  assign xb_out_flit = hol_flit[prev_vc][prev_entry];

  // BUFFER RING
  if (USE_SRAM != 0) begin : g_ring
    localparam int RING_AW = $clog2(RING_WORDS);
    localparam int RING_CW = $clog2(RING_WORDS + 1);

    logic [RING_CW-1:0] ring_count [VC_N];
    logic [RING_AW-1:0] rd_ptr [VC_N];
    logic [RING_AW-1:0] wr_ptr [VC_N];
    logic [PORT_W-1:0]  route_mem [VC_N][RING_WORDS];
    logic [VC_N-1:0]    rd_hot;       // channel of the read issued at the last edge
    logic [VC_W-1:0]    rd_last;
    logic [VC_W-1:0]    ir_vc;

    always_ff @(posedge clk)
      ir_vc <= rx_vc;

    // Decoded copies of the counts keep the read issue short.
    logic [VC_N-1:0]    occ_full;
    logic [VC_N-1:0]    occ_full_m1;
    logic [VC_N-1:0]    ring_zero;
    logic [VC_N-1:0]    ring_one;
    logic [RING_CW-1:0] ring_next [VC_N];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occ_full <= '0;
        occ_full_m1 <= '0;
        ring_zero <= '1;
        ring_one <= '0;
      end else begin
        for (int v = 0; v < VC_N; v++) begin
          occ_full[v] <= (occ_new[v] == FULL);
          occ_full_m1[v] <= (occ_new[v] == FULL - OCC_W'(1));
          ring_zero[v] <= (ring_next[v] == '0);
          ring_one[v] <= (ring_next[v] == RING_CW'(1));
        end
      end
    end

    // Landing and readable words
    logic [VC_N-1:0]    mid_full;
    logic [VC_N-1:0]    full_if_land;
    logic [RING_AW-1:0] rd_next [VC_N];
    logic [VC_N-1:0]    read_sure;
    logic [VC_N-1:0]    read_spec;

    always_comb begin
      for (int v = 0; v < VC_N; v++) begin
        mid_full[v] = occ_full[v] & ~leave[v];
        full_if_land[v] = leave[v] ? occ_full[v] : occ_full_m1[v];
        land[v] = rd_hot[v] & ~mid_full[v];
        land_route[v] = route_mem[v][rd_ptr[v]];
        rd_next[v] = land[v] ? rd_ptr[v] + RING_AW'(1) : rd_ptr[v];
        ring_empty[v] = ring_zero[v] | (ring_one[v] & land[v]);
        read_sure[v] = ~ring_empty[v] & ~(land[v] ? full_if_land[v] : mid_full[v]);
        read_spec[v] = ~ring_empty[v] & pend[v];
      end
    end

    // Channels with a free entry are read before the speculative one, so a ring refills
    // its entry within one edge of the leave and never overflows before the sender's next flit.
    logic [VC_N-1:0]    read_pick;
    logic [VC_W-1:0]    read_vc;
    logic [RING_AW-1:0] read_ptr;
    logic               read_en;
    logic [BUF_AW-1:0]  read_addr;

    always_comb begin
      if (|read_sure)
        read_pick = rr_pick(read_sure, rd_last);
      else
        read_pick = read_spec;
      read_vc = '0;
      read_ptr = '0;
      for (int v = 0; v < VC_N; v++) begin
        read_vc = read_vc | (read_pick[v] ? VC_W'(v) : '0);
        read_ptr = read_ptr | (read_pick[v] ? rd_next[v] : '0);
      end
      read_en = |read_pick;
      read_addr = {read_vc, read_ptr};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_hot <= '0;
        rd_last <= '0;
      end else begin
        rd_hot <= read_pick;
        if (read_en)
          rd_last <= read_vc;
      end
    end

    // Ring write
    logic [VC_N-1:0]    write;
    logic               write_en;
    logic [BUF_AW-1:0]  write_addr;

    always_comb begin
      for (int v = 0; v < VC_N; v++) begin
        write[v] = keep[v] & ~bypass[v];
        ring_next[v] = ring_count[v] - RING_CW'(land[v]) + RING_CW'(write[v]);
      end
      write_en = |write;
      write_addr = {ir_vc, wr_ptr[ir_vc]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int v = 0; v < VC_N; v++) begin
          ring_count[v] <= '0;
          rd_ptr[v] <= '0;
          wr_ptr[v] <= '0;
        end
      end else begin
        for (int v = 0; v < VC_N; v++) begin
          ring_count[v] <= ring_next[v];
          rd_ptr[v] <= rd_next[v];
          wr_ptr[v] <= wr_ptr[v] + RING_AW'(write[v]);
        end
      end
    end

    // Routes of the ring words
    always_ff @(posedge clk) begin
      for (int v = 0; v < VC_N; v++) begin
        if (write[v])
          route_mem[v][wr_ptr[v]] <= ir_route;
      end
    end

    xp_sram u_sram (
      .clk        (clk),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (land_flit),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (ir_flit)
    );
  end else begin : g_no_ring
    assign land = '0;
    assign ring_empty = '1;
    assign land_flit = '0;
    for (genvar v = 0; v < VC_N; v++) begin : g_vc
      assign land_route[v] = '0;
    end
  end

  // CREDIT RETURN
  if (GRANT_CREDIT != 0) begin : g_grant_credit
    logic [OWED_W-1:0] owed [VC_N];
    logic [VC_N-1:0]   drop_credit;
    logic [VC_N-1:0]   drop_credit_next;

    // A drop credit waits while the grant register returns a credit on its channel.
    always_comb begin
      for (int v = 0; v < VC_N; v++)
        drop_credit_next[v] = ((owed[v] != '0) | drop[v]) & ~(sa_grant & req_hot[v]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_credit <= '0;
        for (int v = 0; v < VC_N; v++)
          owed[v] <= '0;
      end else begin
        drop_credit <= drop_credit_next;
        for (int v = 0; v < VC_N; v++)
          owed[v] <= owed[v] + OWED_W'(drop[v]) - OWED_W'(drop_credit_next[v]);
      end
    end

    assign rx_credit = leave | drop_credit;
  end else begin : g_leave_credit
    logic [OWED_W-1:0] owed [VC_N];
    logic [VC_N-1:0]   credit_next;

    always_comb begin
      for (int v = 0; v < VC_N; v++)
        credit_next[v] = leave[v] | drop[v] | (owed[v] != '0);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_credit <= '0;
        for (int v = 0; v < VC_N; v++)
          owed[v] <= '0;
      end else begin
        rx_credit <= credit_next;
        for (int v = 0; v < VC_N; v++)
          owed[v] <= owed[v] + OWED_W'(leave[v]) + OWED_W'(drop[v]) - OWED_W'(credit_next[v]);
      end
    end
  end

endmodule
