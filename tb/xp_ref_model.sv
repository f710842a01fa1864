`timescale 1ns/1ps
package xp_ref_model;

  import xp_pkg::*;

  // ROUTE CODES
  localparam int ROUTE_ILLEGAL = -1;
  localparam int ROUTE_OUTSIDE = -2;

  // ILLEGAL ROUTE KINDS
  localparam int BAD_OUTSIDE_X = 0;
  localparam int BAD_OUTSIDE_Y = 1;
  localparam int BAD_UTURN = 2;
  localparam int BAD_TURN = 3;
  localparam int BAD_KINDS = 4;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COORD = 12'h004;
  localparam logic [11:0] REG_MESH = 12'h008;
  localparam logic [11:0] REG_CREDIT_LIMIT = 12'h00C;
  localparam logic [11:0] REG_ERR_STATUS = 12'h010;
  localparam logic [11:0] REG_CNT_SNAP = 12'h014;
  localparam logic [11:0] REG_PARITY_CNT0 = 12'h020;
  localparam logic [11:0] REG_ILLEGAL_CNT0 = 12'h040;
  localparam logic [23:0] ID_CODE = 24'h585031;

  // FLIT TAG IN THE DATA BITS
  localparam logic [7:0] TAG_MARK = 8'h5A;
  localparam int KIND_LEGAL = 0;
  localparam int KIND_DROP = 1;
  localparam int KIND_POISON = 2;

  // WRAPPER CHAIN
  localparam int WRAP_CELLS = 654;

  typedef struct packed {
    logic [2:0] x;
    logic [2:0] y;
    logic z;
    logic x_west;
    logic [2:0] cols_m1;
    logic [2:0] rows_m1;
  } mesh_cfg_t;

  typedef struct packed {
    logic [2:0] x;
    logic [2:0] y;
    logic z;
  } dest_t;

  function automatic string port_name(int port);
    /* verilator no_inline_task */
    case (port)
      0: return "north";
      1: return "east";
      2: return "south";
      3: return "west";
      4: return "vertical";
      5: return "local";
      default: return "none";
    endcase
  endfunction

  function automatic mesh_cfg_t make_cfg(int x, int y, int z, int x_west, int cols_m1, int rows_m1);
    /* verilator no_inline_task */
    mesh_cfg_t cfg;
    cfg.x = x[2:0];
    cfg.y = y[2:0];
    cfg.z = z[0];
    cfg.x_west = x_west[0];
    cfg.cols_m1 = cols_m1[2:0];
    cfg.rows_m1 = rows_m1[2:0];
    return cfg;
  endfunction

  function automatic logic [31:0] coord_word(mesh_cfg_t cfg);
    /* verilator no_inline_task */
    return {19'd0, cfg.x_west, 3'd0, cfg.z, 1'b0, cfg.y, 1'b0, cfg.x};
  endfunction

  function automatic logic [31:0] mesh_word(mesh_cfg_t cfg);
    /* verilator no_inline_task */
    return {25'd0, cfg.rows_m1, 1'b0, cfg.cols_m1};
  endfunction

  function automatic dest_t flit_dest(logic [FLIT_W-1:0] flit);
    /* verilator no_inline_task */
    dest_t dest;
    dest.x = flit[DST_X_LSB +: 3];
    dest.y = flit[DST_Y_LSB +: 3];
    dest.z = flit[DST_Z_BIT];
    return dest;
  endfunction

  // ROUTING
  // Direction from the header alone, before the legality rules that depend on the input.
  function automatic int route_direction(dest_t dest, mesh_cfg_t cfg);
    /* verilator no_inline_task */
    if (dest.x > cfg.cols_m1 || dest.y > cfg.rows_m1)
      return ROUTE_OUTSIDE;
    if (dest.x != cfg.x)
      return (((dest.x > cfg.x) ? 1'b1 : 1'b0) ^ cfg.x_west) ? PORT_EAST : PORT_WEST;
    if (dest.y != cfg.y)
      return (dest.y > cfg.y) ? PORT_NORTH : PORT_SOUTH;
    if (dest.z != cfg.z)
      return PORT_VERT;
    return PORT_LOCAL;
  endfunction

  function automatic bit is_planar(int port);
    /* verilator no_inline_task */
    return port >= 0 && port <= 3;
  endfunction

  function automatic bit is_x_port(int port);
    /* verilator no_inline_task */
    return port == PORT_EAST || port == PORT_WEST;
  endfunction

  // Kind of illegal route, or -1 when the route is legal.
  function automatic int illegal_kind(int in_port, dest_t dest, mesh_cfg_t cfg);
    /* verilator no_inline_task */
    int out;
    if (dest.x > cfg.cols_m1)
      return BAD_OUTSIDE_X;
    if (dest.y > cfg.rows_m1)
      return BAD_OUTSIDE_Y;
    out = route_direction(dest, cfg);
    if (out == in_port)
      return BAD_UTURN;
    if ((in_port == PORT_NORTH || in_port == PORT_SOUTH) && is_x_port(out))
      return BAD_TURN;
    if (in_port == PORT_VERT && is_planar(out))
      return BAD_TURN;
    return -1;
  endfunction

  function automatic int route(int in_port, dest_t dest, mesh_cfg_t cfg);
    /* verilator no_inline_task */
    if (illegal_kind(in_port, dest, cfg) >= 0)
      return ROUTE_ILLEGAL;
    return route_direction(dest, cfg);
  endfunction

  function automatic int route_flit(int in_port, logic [FLIT_W-1:0] flit, mesh_cfg_t cfg);
    /* verilator no_inline_task */
    return route(in_port, flit_dest(flit), cfg);
  endfunction

  // PARITY
  function automatic bit parity_ok(logic [FLIT_W-1:0] flit);
    /* verilator no_inline_task */
    return (^flit[HDR_LSB +: HDR_W]) == 1'b0;
  endfunction

  function automatic logic [FLIT_W-1:0] set_parity(logic [FLIT_W-1:0] flit, bit good);
    /* verilator no_inline_task */
    logic [FLIT_W-1:0] result;
    result = flit;
    result[PARITY_BIT] = 1'b0;
    result[PARITY_BIT] = (^result[HDR_LSB +: HDR_W]) ^ !good;
    return result;
  endfunction

  // CAPACITIES AND CREDITS
  function automatic int input_capacity(int port, int hol_depth);
    /* verilator no_inline_task */
    return (port == PORT_LOCAL) ? LOC_DEPTH : RING_WORDS + hol_depth;
  endfunction

  function automatic int output_capacity(int port, int hol_depth);
    /* verilator no_inline_task */
    return (port == PORT_LOCAL) ? LOC_DEV_DEPTH : RING_WORDS + hol_depth;
  endfunction

  function automatic int limit_in_force(int port, int hol_depth, int field);
    /* verilator no_inline_task */
    int capacity;
    capacity = output_capacity(port, hol_depth);
    return (field < capacity) ? field : capacity;
  endfunction

  function automatic logic [31:0] limit_word(int limit0, int limit1, int limit2, int limit3);
    /* verilator no_inline_task */
    return {3'd0, limit3[4:0], 3'd0, limit2[4:0], 3'd0, limit1[4:0], 3'd0, limit0[4:0]};
  endfunction

  // FLIT BUILDING
  // The data bits carry the sender, channel and sequence number so the scoreboard finds the flit's queue.
  function automatic logic [FLIT_W-1:0] make_flit(logic [FLIT_W-1:0] noise, int src, int vc, int seq,
                                                  int kind, dest_t dest, bit parity_good);
    /* verilator no_inline_task */
    logic [FLIT_W-1:0] flit;
    flit = noise;
    flit[15:0] = seq[15:0];
    flit[18:16] = src[2:0];
    flit[19] = 1'b0;
    flit[21:20] = vc[1:0];
    flit[23:22] = kind[1:0];
    flit[31:24] = TAG_MARK;
    flit[DST_X_LSB +: 3] = dest.x;
    flit[DST_Y_LSB +: 3] = dest.y;
    flit[DST_Z_BIT] = dest.z;
    return set_parity(flit, parity_good);
  endfunction

  function automatic bit tag_valid(logic [FLIT_W-1:0] flit);
    /* verilator no_inline_task */
    return flit[31:24] == TAG_MARK && flit[18:16] < PORT_N && flit[19] == 1'b0;
  endfunction

  function automatic int tag_src(logic [FLIT_W-1:0] flit);
    /* verilator no_inline_task */
    return int'(flit[18:16]);
  endfunction

  function automatic int tag_seq(logic [FLIT_W-1:0] flit);
    /* verilator no_inline_task */
    return int'(flit[15:0]);
  endfunction

  function automatic int tag_kind(logic [FLIT_W-1:0] flit);
    /* verilator no_inline_task */
    return int'(flit[23:22]);
  endfunction

  // LATENCY
  localparam int PIN_LATENCY = 4;
  localparam int LATENCY_TARGET = 6;

  // TWO BONDED DIES
  // Both dies carry the same crosspoint. The upper one is flipped east to west and keeps
  // the x of the crosspoint below it, so it counts x towards its own west port.
  function automatic mesh_cfg_t die_cfg(int die, int column, int row, int cols_m1, int rows_m1,
                                        bit use_x_west);
    /* verilator no_inline_task */
    return make_cfg(column, row, die, (die == 1 && use_x_west) ? 1 : 0, cols_m1, rows_m1);
  endfunction

  // Physical step of a port on a die: +1 is east on the lower die.
  function automatic int column_step(int die, int port);
    /* verilator no_inline_task */
    int step;
    step = (port == PORT_EAST) ? 1 : (port == PORT_WEST) ? -1 : 0;
    return (die == 1) ? -step : step;
  endfunction

  function automatic int opposite_port(int port);
    /* verilator no_inline_task */
    case (port)
      PORT_NORTH: return PORT_SOUTH;
      PORT_SOUTH: return PORT_NORTH;
      PORT_EAST: return PORT_WEST;
      PORT_WEST: return PORT_EAST;
      default: return port;
    endcase
  endfunction

  // Follows a flit hop by hop from a crosspoint on which it enters through in_port.
  // Returns the number of hops to its local port, or -1 when it is dropped, leaves
  // the mesh or does not arrive.
  function automatic int mesh_walk(int die, int column, int row, int in_port, dest_t dest,
                                   int cols_m1, int rows_m1, bit use_x_west);
    /* verilator no_inline_task */
    int hops;
    int out;
    mesh_cfg_t cfg;
    hops = 0;
    while (hops < cols_m1 + rows_m1 + 4) begin
      if (column < 0 || column > cols_m1 || row < 0 || row > rows_m1)
        return -1;
      cfg = die_cfg(die, column, row, cols_m1, rows_m1, use_x_west);
      out = route(in_port, dest, cfg);
      if (out == ROUTE_ILLEGAL)
        return -1;
      if (out == PORT_LOCAL)
        return (column == int'(dest.x) && row == int'(dest.y) && die == int'(dest.z)) ? hops : -1;
      if (out == PORT_VERT) begin
        die = 1 - die;
        in_port = PORT_VERT;
      end else begin
        column = column + column_step(die, out);
        row = row + ((out == PORT_NORTH) ? 1 : (out == PORT_SOUTH) ? -1 : 0);
        in_port = opposite_port(out);
      end
      hops++;
    end
    return -1;
  endfunction

  // OUTPUT ARBITER ORDER
  // Least recently granted first over (input, channel) pairs, pair = 4 * input + channel.
  // Pairs of one input never compete, so a plain list gives the arbiter's order.
  localparam int PAIR_N = PORT_N * VC_N;

  typedef logic [PAIR_N-1:0][4:0] lrg_order_t;

  function automatic lrg_order_t lrg_initial();
    /* verilator no_inline_task */
    lrg_order_t order;
    for (int k = 0; k < PAIR_N; k++)
      order[k] = 5'(k);
    return order;
  endfunction

  function automatic int lrg_rank(lrg_order_t order, int pair);
    /* verilator no_inline_task */
    for (int k = 0; k < PAIR_N; k++)
      if (int'(order[k]) == pair)
        return k;
    return PAIR_N;
  endfunction

  // A granted pair drops behind every other one.
  function automatic lrg_order_t lrg_after_grant(lrg_order_t order, int pair);
    /* verilator no_inline_task */
    lrg_order_t result;
    int next;
    next = 0;
    for (int k = 0; k < PAIR_N; k++)
      if (int'(order[k]) != pair) begin
        result[next] = order[k];
        next++;
      end
    result[PAIR_N-1] = 5'(pair);
    return result;
  endfunction

  // INPUT CHANNEL ROUND ROBIN
  // First eligible channel after the last one picked, or -1 when none is eligible.
  function automatic int rr_next(int last, logic [VC_N-1:0] eligible);
    /* verilator no_inline_task */
    for (int step = 1; step <= VC_N; step++)
      if (eligible[(last + step) % VC_N])
        return (last + step) % VC_N;
    return -1;
  endfunction

endpackage
