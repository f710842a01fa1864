`timescale 1ns/1ps
module xp_tb;

  import xp_pkg::*;
  import xp_ref_model::*;

  localparam int RCV_FAST = 0;
  localparam int RCV_STALL = 1;
  localparam int RCV_RANDOM = 2;
  localparam int RCV_SLOW = 3;
  localparam int APB_TIMEOUT = 400;
  localparam int ERROR_LIMIT = 30;

  // CLOCKS AND RESETS
  real period_ns = 0.8888;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  string test_name = "workload";
  int seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // LINKS
  logic             rx_valid  [PORT_N];
  logic [VC_W-1:0]  rx_vc     [PORT_N];
  logic [FLIT_W-1:0] rx_flit  [PORT_N];
  logic [VC_N-1:0]  rx_credit [PORT_N];
  logic             tx_valid  [PORT_N];
  logic [VC_W-1:0]  tx_vc     [PORT_N];
  logic [FLIT_W-1:0] tx_flit  [PORT_N];
  logic [VC_N-1:0]  tx_credit [PORT_N];

  // CLUSTER, APB, TEST
  logic [95:0]  clu_req_in = '0;
  logic [95:0]  clu_req_out;
  logic [287:0] clu_rdata_in = '0;
  logic [287:0] clu_rdata_out;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic         wrp_shift = 1'b0;
  logic         wrp_capture = 1'b0;
  logic         wrp_update = 1'b0;
  logic         wrp_intest = 1'b0;
  logic         wrp_extest = 1'b0;
  logic         wrp_si = 1'b0;
  logic         wrp_so;

  xp_top dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .n_rx_valid    (rx_valid[0]),
    .n_rx_vc       (rx_vc[0]),
    .n_rx_flit     (rx_flit[0]),
    .n_rx_credit   (rx_credit[0]),
    .n_tx_valid    (tx_valid[0]),
    .n_tx_vc       (tx_vc[0]),
    .n_tx_flit     (tx_flit[0]),
    .n_tx_credit   (tx_credit[0]),
    .e_rx_valid    (rx_valid[1]),
    .e_rx_vc       (rx_vc[1]),
    .e_rx_flit     (rx_flit[1]),
    .e_rx_credit   (rx_credit[1]),
    .e_tx_valid    (tx_valid[1]),
    .e_tx_vc       (tx_vc[1]),
    .e_tx_flit     (tx_flit[1]),
    .e_tx_credit   (tx_credit[1]),
    .s_rx_valid    (rx_valid[2]),
    .s_rx_vc       (rx_vc[2]),
    .s_rx_flit     (rx_flit[2]),
    .s_rx_credit   (rx_credit[2]),
    .s_tx_valid    (tx_valid[2]),
    .s_tx_vc       (tx_vc[2]),
    .s_tx_flit     (tx_flit[2]),
    .s_tx_credit   (tx_credit[2]),
    .w_rx_valid    (rx_valid[3]),
    .w_rx_vc       (rx_vc[3]),
    .w_rx_flit     (rx_flit[3]),
    .w_rx_credit   (rx_credit[3]),
    .w_tx_valid    (tx_valid[3]),
    .w_tx_vc       (tx_vc[3]),
    .w_tx_flit     (tx_flit[3]),
    .w_tx_credit   (tx_credit[3]),
    .z_rx_valid    (rx_valid[4]),
    .z_rx_vc       (rx_vc[4]),
    .z_rx_flit     (rx_flit[4]),
    .z_rx_credit   (rx_credit[4]),
    .z_tx_valid    (tx_valid[4]),
    .z_tx_vc       (tx_vc[4]),
    .z_tx_flit     (tx_flit[4]),
    .z_tx_credit   (tx_credit[4]),
    .loc_rx_valid  (rx_valid[5]),
    .loc_rx_vc     (rx_vc[5]),
    .loc_rx_flit   (rx_flit[5]),
    .loc_rx_credit (rx_credit[5]),
    .loc_tx_valid  (tx_valid[5]),
    .loc_tx_vc     (tx_vc[5]),
    .loc_tx_flit   (tx_flit[5]),
    .loc_tx_credit (tx_credit[5]),
    .clu_req_in    (clu_req_in),
    .clu_req_out   (clu_req_out),
    .clu_rdata_in  (clu_rdata_in),
    .clu_rdata_out (clu_rdata_out),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .wrp_shift     (wrp_shift),
    .wrp_capture   (wrp_capture),
    .wrp_update    (wrp_update),
    .wrp_intest    (wrp_intest),
    .wrp_extest    (wrp_extest),
    .wrp_si        (wrp_si),
    .wrp_so        (wrp_so)
  );

  // BENCH STATE
  // Rings in plain arrays rather than queues of structs, which one simulator mishandles.
  localparam int SEND_DEPTH = 256;
  localparam int EXPECT_DEPTH = 128;
  localparam int HELD_DEPTH = 64;
  localparam int DEST_CODES = 128;

  int cycle = 0;
  int errors = 0;
  int hol_depth = 2;
  mesh_cfg_t cfg;
  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;
  logic [63:0] sequence_rng_state = 64'hD1B54A32D192ED03;
  bit in_edge = 1'b0;

  // senders
  int snd_credit [PORT_N][VC_N];
  int snd_cap [PORT_N];
  logic [FLIT_W-1:0] sq_flit [PORT_N][VC_N][SEND_DEPTH];
  int sq_gap [PORT_N][VC_N][SEND_DEPTH];
  int sq_order [PORT_N][VC_N][SEND_DEPTH];
  bit sq_timed [PORT_N][VC_N][SEND_DEPTH];
  int sq_head [PORT_N][VC_N];
  int sq_size [PORT_N][VC_N];
  int order_next = 0;
  int seq_next [PORT_N];
  bit gen_on [PORT_N];
  int gen_pct [PORT_N];
  int gen_left [PORT_N];
  logic [VC_N-1:0] gen_vcs [PORT_N];
  logic [PORT_N-1:0] gen_outs [PORT_N];
  int gen_drop_pct [PORT_N];
  int gen_parity_pct [PORT_N];
  int gen_vc_next [PORT_N];
  bit idle_noise = 1'b0;
  int poison_port = -1;
  bit poison_sent = 1'b0;
  logic [FLIT_W-1:0] poison_flit;

  // drive values, applied with nonblocking assignments at the end of each edge
  logic drv_valid [PORT_N];
  logic [VC_W-1:0] drv_vc [PORT_N];
  logic [FLIT_W-1:0] drv_flit [PORT_N];
  logic [VC_N-1:0] drv_credit [PORT_N];

  // scoreboard
  logic [FLIT_W-1:0] eq_flit [PORT_N][VC_N][EXPECT_DEPTH];
  int eq_out [PORT_N][VC_N][EXPECT_DEPTH];
  int eq_time [PORT_N][VC_N][EXPECT_DEPTH];
  bit eq_timed [PORT_N][VC_N][EXPECT_DEPTH];
  int eq_head [PORT_N][VC_N];
  int eq_size [PORT_N][VC_N];
  dest_t legal_list [PORT_N][PORT_N][DEST_CODES];
  int legal_count [PORT_N][PORT_N];
  dest_t bad_list [PORT_N][BAD_KINDS][DEST_CODES];
  int bad_count [PORT_N][BAD_KINDS];
  int latency_timed_max = 0;
  int timed_count = 0;
  bit walk_check = 1'b0;
  int walk_cols_m1 = 7;
  int walk_rows_m1 = 7;

  // receivers
  int rcv_mode [PORT_N];
  int rcv_delay [PORT_N];
  int rcv_period [PORT_N];
  int rq_time [PORT_N][VC_N][HELD_DEPTH];
  int rq_head [PORT_N][VC_N];
  int rq_size [PORT_N][VC_N];
  int check_limit [PORT_N][VC_N];
  bit credit_inject [PORT_N][VC_N];

  // measurement
  bit window_on = 1'b0;
  int window_cycles = 0;
  int acc_count [PORT_N];
  int out_count [PORT_N];
  int pair_count [PORT_N][PORT_N];

  // starvation
  bit starve_on = 1'b0;
  int starve_bound = 64;
  int last_depart [PORT_N];
  int pending_since [PORT_N];
  int starve_worst [PORT_N];
  bit starve_flagged [PORT_N];

  // error model
  int inj_parity [PORT_N];
  int inj_illegal [PORT_N];
  logic [31:0] status_expect = '0;

  // reset tracking
  int rst_low_edges = 0;
  int rst_high_edges = 0;
  bit rst_seen = 1'b0;
  bit xcheck_on = 1'b0;

  // watched flits and credits of the directed cases
  logic [FLIT_W-1:0] watch_flit [3];
  int watch_accept [3];
  int watch_latency [3];
  int credit_log [8];
  int credit_log_count = 0;
  int credit_log_port = -1;
  int credit_log_vc = 0;

  // first flit after a core reset
  bit first_mark = 1'b0;
  int first_port = -1;
  int first_seq = -1;
  bit first_left = 1'b0;

  // die wrapper
  bit wrap_mode = 1'b0;
  int wrap_credits [VC_N];
  logic [WRAP_CELLS-1:0] wrap_snapshot;
  bit wrap_snapped = 1'b0;

  // output hold
  bit tx_seen [PORT_N];
  logic [VC_W-1:0] tx_last_vc [PORT_N];
  logic [FLIT_W-1:0] tx_last_flit [PORT_N];

  // cluster buses
  logic [95:0] clu_req_prev = '0;
  logic [287:0] clu_rdata_prev = '0;
  int clu_edges = 0;

  // RANDOM NUMBERS
  // The edge engine and the test sequence draw from separate states, so a seed
  // gives the same run whatever order a simulator picks for processes at one time.
  function automatic logic [31:0] rand32();
    logic [63:0] state;
    state = in_edge ? rng_state : sequence_rng_state;
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    if (in_edge)
      rng_state = state;
    else
      sequence_rng_state = state;
    state = state * 64'h2545F4914F6CDD1D;
    return state[63:32];
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  function automatic int rand_range(int n);
    if (n <= 1)
      return 0;
    return int'(rand32() % n);
  endfunction

  function automatic logic [FLIT_W-1:0] rand_bits();
    logic [FLIT_W-1:0] bits;
    for (int i = 0; i < FLIT_W / 32; i++)
      bits[32*i +: 32] = rand32();
    return bits;
  endfunction

  // CHECK REPORTING
  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $time, msg);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // RINGS
  function automatic void sq_push(int p, int v, logic [FLIT_W-1:0] flit, int gap, bit timed);
    int slot;
    if (sq_size[p][v] >= SEND_DEPTH) begin
      fail("bench: send queue overflow");
      return;
    end
    slot = (sq_head[p][v] + sq_size[p][v]) % SEND_DEPTH;
    sq_flit[p][v][slot] = flit;
    sq_gap[p][v][slot] = gap;
    sq_order[p][v][slot] = order_next;
    sq_timed[p][v][slot] = timed;
    sq_size[p][v]++;
    order_next++;
  endfunction

  function automatic void sq_pop(int p, int v);
    sq_head[p][v] = (sq_head[p][v] + 1) % SEND_DEPTH;
    sq_size[p][v]--;
  endfunction

  function automatic int eq_slot(int p, int v, int index);
    return (eq_head[p][v] + index) % EXPECT_DEPTH;
  endfunction

  function automatic void eq_push(int p, int v, logic [FLIT_W-1:0] flit, int out, int t_accept, bit timed);
    int slot;
    if (eq_size[p][v] >= EXPECT_DEPTH) begin
      fail("bench: scoreboard overflow");
      return;
    end
    slot = eq_slot(p, v, eq_size[p][v]);
    eq_flit[p][v][slot] = flit;
    eq_out[p][v][slot] = out;
    eq_time[p][v][slot] = t_accept;
    eq_timed[p][v][slot] = timed;
    eq_size[p][v]++;
  endfunction

  // Removes entry index of a channel's expectations, keeping the others in order.
  function automatic void eq_remove(int p, int v, int index);
    for (int i = index; i > 0; i--) begin
      eq_flit[p][v][eq_slot(p, v, i)] = eq_flit[p][v][eq_slot(p, v, i - 1)];
      eq_out[p][v][eq_slot(p, v, i)] = eq_out[p][v][eq_slot(p, v, i - 1)];
      eq_time[p][v][eq_slot(p, v, i)] = eq_time[p][v][eq_slot(p, v, i - 1)];
      eq_timed[p][v][eq_slot(p, v, i)] = eq_timed[p][v][eq_slot(p, v, i - 1)];
    end
    eq_head[p][v] = (eq_head[p][v] + 1) % EXPECT_DEPTH;
    eq_size[p][v]--;
  endfunction

  function automatic void rq_push(int o, int v, int release_cycle);
    if (rq_size[o][v] >= HELD_DEPTH) begin
      fail("bench: downstream model overflow");
      return;
    end
    rq_time[o][v][(rq_head[o][v] + rq_size[o][v]) % HELD_DEPTH] = release_cycle;
    rq_size[o][v]++;
  endfunction

  function automatic void rq_pop(int o, int v);
    rq_head[o][v] = (rq_head[o][v] + 1) % HELD_DEPTH;
    rq_size[o][v]--;
  endfunction

  // ROUTE TABLES
  function automatic void build_dest_tables();
    dest_t dest;
    int kind;
    int out;
    for (int p = 0; p < PORT_N; p++) begin
      for (int o = 0; o < PORT_N; o++)
        legal_count[p][o] = 0;
      for (int k = 0; k < BAD_KINDS; k++)
        bad_count[p][k] = 0;
    end
    for (int code = 0; code < 128; code++) begin
      dest.x = code[2:0];
      dest.y = code[5:3];
      dest.z = code[6];
      for (int p = 0; p < PORT_N; p++) begin
        kind = illegal_kind(p, dest, cfg);
        if (kind >= 0) begin
          bad_list[p][kind][bad_count[p][kind]] = dest;
          bad_count[p][kind]++;
        end else begin
          out = route_direction(dest, cfg);
          legal_list[p][out][legal_count[p][out]] = dest;
          legal_count[p][out]++;
        end
      end
    end
  endfunction

  function automatic dest_t pick_legal(int p, int o);
    dest_t dest;
    dest = legal_list[p][o][rand_range(legal_count[p][o])];
    return dest;
  endfunction

  function automatic dest_t pick_bad(int p, int kind);
    dest_t dest;
    dest = bad_list[p][kind][rand_range(bad_count[p][kind])];
    return dest;
  endfunction

  function automatic logic [FLIT_W-1:0] new_flit(int p, int vc, dest_t dest, bit parity_good);
    int kind;
    kind = (illegal_kind(p, dest, cfg) >= 0) ? KIND_DROP : KIND_LEGAL;
    seq_next[p]++;
    return make_flit(rand_bits(), p, vc, seq_next[p], kind, dest, parity_good);
  endfunction

  // SENDER
  function automatic void emit(int p, logic [FLIT_W-1:0] flit, int vc, bit timed, bit poison);
    int out;
    drv_valid[p] = 1'b1;
    drv_vc[p] = vc[1:0];
    drv_flit[p] = flit;
    if (poison)
      return;
    if (snd_credit[p][vc] <= 0)
      fail($sformatf("bench sender %s sent on channel %0d without a credit", port_name(p), vc));
    snd_credit[p][vc]--;
    if (first_mark && p == first_port) begin
      first_mark = 1'b0;
      first_seq = tag_seq(flit);
      if (!rst_n || rst_high_edges != 2)
        fail("bench: first flit after the core reset was not offered in the first cycle that the port accepts");
    end
    if (window_on)
      acc_count[p]++;
    out = route_flit(p, flit, cfg);
    for (int i = 0; i < 3; i++)
      if (watch_flit[i] == flit)
        watch_accept[i] = cycle + 1;
    if (!parity_ok(flit)) begin
      inj_parity[p]++;
      status_expect[p] = 1'b1;
    end
    if (out == ROUTE_ILLEGAL) begin
      inj_illegal[p]++;
      status_expect[8 + p] = 1'b1;
    end else begin
      eq_push(p, vc, flit, out, cycle + 1, timed);
    end
  endfunction

  function automatic bit generate_one(int p);
    int vc;
    int candidates [PORT_N];
    int count;
    dest_t dest;
    int kind;
    vc = -1;
    for (int k = 0; k < VC_N; k++) begin
      int v;
      v = (gen_vc_next[p] + k) % VC_N;
      if (vc < 0 && gen_vcs[p][v] && snd_credit[p][v] > 0)
        vc = v;
    end
    if (vc < 0)
      return 1'b0;
    gen_vc_next[p] = vc + 1;
    count = 0;
    if (rand_range(100) < gen_drop_pct[p]) begin
      for (int k = 0; k < BAD_KINDS; k++)
        if (bad_count[p][k] > 0) begin
          candidates[count] = k;
          count++;
        end
      if (count == 0)
        return 1'b0;
      kind = candidates[rand_range(count)];
      dest = pick_bad(p, kind);
    end else begin
      for (int o = 0; o < PORT_N; o++)
        if (gen_outs[p][o] && legal_count[p][o] > 0) begin
          candidates[count] = o;
          count++;
        end
      if (count == 0)
        return 1'b0;
      dest = pick_legal(p, candidates[rand_range(count)]);
    end
    emit(p, new_flit(p, vc, dest, rand_range(100) >= gen_parity_pct[p]), vc, 1'b0, 1'b0);
    if (gen_left[p] > 0)
      gen_left[p]--;
    return 1'b1;
  endfunction

  function automatic void sender(int p);
    bit sent;
    int best;
    int best_order;
    sent = 1'b0;
    drv_valid[p] = 1'b0;
    // The partner leaves reset through the same two-flop synchronizer, so it
    // offers its first flit in the cycle before the third edge after rst_n rises.
    if (!rst_n || rst_high_edges < 2) begin
      for (int v = 0; v < VC_N; v++)
        snd_credit[p][v] = snd_cap[p];
      if (poison_port == p) begin
        emit(p, poison_flit, 0, 1'b0, 1'b1);
        poison_port = -1;
        poison_sent = 1'b1;
      end
      return;
    end

    for (int v = 0; v < VC_N; v++) begin
      if (rx_credit[p][v] === 1'b1) begin
        if (p == credit_log_port && v == credit_log_vc && credit_log_count < 8) begin
          credit_log[credit_log_count] = cycle;
          credit_log_count++;
        end
        if (wrap_mode && p == PORT_VERT)
          wrap_credits[v]++;
        else if (snd_credit[p][v] >= snd_cap[p])
          fail($sformatf("credit on %s channel %0d with no flit outstanding (sender holds %0d of %0d)",
                         port_name(p), v, snd_credit[p][v], snd_cap[p]));
        else
          snd_credit[p][v]++;
      end
    end
    if (wrap_mode && p == PORT_VERT)
      return;

    // queued flits go oldest first among the channels that hold a credit
    best = -1;
    best_order = 0;
    for (int v = 0; v < VC_N; v++)
      if (sq_size[p][v] > 0) begin
        int head;
        head = sq_head[p][v];
        if (sq_gap[p][v][head] == 0 && snd_credit[p][v] > 0 && (best < 0 || sq_order[p][v][head] < best_order)) begin
          best = v;
          best_order = sq_order[p][v][head];
        end
      end
    for (int v = 0; v < VC_N; v++)
      if (sq_size[p][v] > 0 && sq_gap[p][v][sq_head[p][v]] > 0)
        sq_gap[p][v][sq_head[p][v]]--;
    if (best >= 0) begin
      int head;
      head = sq_head[p][best];
      emit(p, sq_flit[p][best][head], best, sq_timed[p][best][head], 1'b0);
      sq_pop(p, best);
      sent = 1'b1;
    end else if (gen_on[p] && gen_left[p] != 0 && rand_range(100) < gen_pct[p]) begin
      sent = generate_one(p);
    end
    if (!sent && idle_noise) begin
      drv_vc[p] = rand32();
      drv_flit[p] = rand_bits();
    end
  endfunction

  // RECEIVER AND SCOREBOARD
  function automatic void walk_on(int o, logic [FLIT_W-1:0] flit);
    int die;
    int column;
    int row;
    int in_port;
    int hops;
    die = cfg.z;
    column = cfg.x;
    row = cfg.y;
    if (o == PORT_LOCAL)
      return;
    if (o == PORT_VERT) begin
      die = 1 - die;
      in_port = PORT_VERT;
    end else begin
      column = column + column_step(die, o);
      row = row + ((o == PORT_NORTH) ? 1 : (o == PORT_SOUTH) ? -1 : 0);
      in_port = opposite_port(o);
    end
    hops = mesh_walk(die, column, row, in_port, flit_dest(flit), walk_cols_m1, walk_rows_m1, 1'b1);
    if (hops < 0)
      fail($sformatf("two-die model: flit for (%0d,%0d,%0d) left %s of (%0d,%0d,%0d) and never reaches its target",
                     flit[DST_X_LSB +: 3], flit[DST_Y_LSB +: 3], flit[DST_Z_BIT], port_name(o),
                     cfg.x, cfg.y, cfg.z));
  endfunction

  function automatic void match(int o);
    logic [FLIT_W-1:0] flit;
    int vc;
    int src;
    int found;
    int slot;
    int latency;
    int entry_out;
    int entry_time;
    bit entry_timed;
    flit = tx_flit[o];
    vc = int'(tx_vc[o]);
    if (!tag_valid(flit)) begin
      fail($sformatf("flit without a bench tag left %s on channel %0d: %h", port_name(o), vc, flit[63:0]));
      return;
    end
    src = tag_src(flit);
    if (tag_kind(flit) == KIND_POISON) begin
      fail($sformatf("flit offered during core reset on %s left on %s", port_name(src), port_name(o)));
      return;
    end
    if (eq_size[src][vc] == 0) begin
      fail($sformatf("flit %s ch %0d seq %0d left on %s, model expects nothing (kind %0d: %s)",
                     port_name(src), vc, tag_seq(flit), port_name(o), tag_kind(flit),
                     tag_kind(flit) == KIND_DROP ? "illegal route, must be dropped" : "lost, duplicate or changed"));
      return;
    end
    found = -1;
    for (int i = 0; i < eq_size[src][vc]; i++)
      if (found < 0 && eq_flit[src][vc][eq_slot(src, vc, i)] == flit)
        found = i;
    slot = eq_slot(src, vc, 0);
    if (found < 0) begin
      fail($sformatf("flit %s ch %0d seq %0d on %s is not the one sent (expected seq %0d to %s); header %h",
                     port_name(src), vc, tag_seq(flit), port_name(o), tag_seq(eq_flit[src][vc][slot]),
                     port_name(eq_out[src][vc][slot]), flit[319:256]));
      return;
    end
    if (found > 0)
      fail($sformatf("lost or out of order: %s ch %0d seq %0d left on %s while %0d older flits from seq %0d have not",
                     port_name(src), vc, tag_seq(flit), port_name(o), found, tag_seq(eq_flit[src][vc][slot])));
    slot = eq_slot(src, vc, found);
    entry_out = eq_out[src][vc][slot];
    entry_time = eq_time[src][vc][slot];
    entry_timed = eq_timed[src][vc][slot];
    eq_remove(src, vc, found);
    // the older ones count as lost, so one fault gives one report
    eq_head[src][vc] = (eq_head[src][vc] + found) % EXPECT_DEPTH;
    eq_size[src][vc] = eq_size[src][vc] - found;
    if (src == first_port && tag_seq(flit) == first_seq)
      first_left = 1'b1;
    if (entry_out != o)
      fail($sformatf("route: %s ch %0d seq %0d for (%0d,%0d,%0d) left on %s, model routes it to %s",
                     port_name(src), vc, tag_seq(flit), flit[DST_X_LSB +: 3], flit[DST_Y_LSB +: 3],
                     flit[DST_Z_BIT], port_name(o), port_name(entry_out)));
    latency = cycle - entry_time;
    for (int i = 0; i < 3; i++)
      if (watch_flit[i] == flit)
        watch_latency[i] = latency;
    if (entry_timed) begin
      timed_count++;
      if (latency > latency_timed_max)
        latency_timed_max = latency;
      if (latency != PIN_LATENCY)
        fail($sformatf("latency: uncontended flit %s ch %0d seq %0d took %0d cycles to %s, expected %0d",
                       port_name(src), vc, tag_seq(flit), latency, port_name(o), PIN_LATENCY));
    end
    last_depart[src] = cycle;
    if (window_on) begin
      out_count[o]++;
      pair_count[src][o]++;
    end
    if (walk_check)
      walk_on(o, flit);
  endfunction

  function automatic void hold_check(int o);
    if (tx_valid[o] === 1'b1) begin
      tx_seen[o] = 1'b1;
      tx_last_vc[o] = tx_vc[o];
      tx_last_flit[o] = tx_flit[o];
    end else if (tx_seen[o] && (tx_vc[o] !== tx_last_vc[o] || tx_flit[o] !== tx_last_flit[o])) begin
      fail($sformatf("%s tx_vc/tx_flit changed while tx_valid is low", port_name(o)));
      tx_last_vc[o] = tx_vc[o];
      tx_last_flit[o] = tx_flit[o];
    end
  endfunction

  function automatic void receiver(int o);
    int vc;
    int occupancy;
    drv_credit[o] = '0;
    if (!(wrap_mode && o == PORT_VERT))
      hold_check(o);
    if (!rst_n) begin
      for (int v = 0; v < VC_N; v++)
        rq_size[o][v] = 0;
      return;
    end
    if (wrap_mode && o == PORT_VERT)
      return;

    if (tx_valid[o] === 1'b1) begin
      vc = int'(tx_vc[o]);
      match(o);
      occupancy = rq_size[o][vc] + 1;
      if (occupancy > check_limit[o][vc])
        fail($sformatf("credit: %s channel %0d has %0d flits downstream, limit %0d", port_name(o), vc,
                       occupancy, check_limit[o][vc]));
      rq_push(o, vc, (rcv_mode[o] == RCV_RANDOM) ? cycle + rand_range(rcv_delay[o] + 1) : cycle);
    end

    for (int v = 0; v < VC_N; v++) begin
      if (rcv_mode[o] != RCV_STALL && rq_size[o][v] > 0 && rq_time[o][v][rq_head[o][v]] <= cycle &&
          (rcv_mode[o] != RCV_SLOW || cycle % rcv_period[o] == 0)) begin
        rq_pop(o, v);
        drv_credit[o][v] = 1'b1;
      end
      if (credit_inject[o][v]) begin
        drv_credit[o][v] = 1'b1;
        credit_inject[o][v] = 1'b0;
      end
    end
  endfunction

  // CONTINUOUS CHECKS
  function automatic void check_known();
    for (int p = 0; p < PORT_N; p++) begin
      if ($isunknown(rx_credit[p]))
        fail($sformatf("%s rx_credit is unknown", port_name(p)));
      if ($isunknown(tx_valid[p]))
        fail($sformatf("%s tx_valid is unknown", port_name(p)));
    end
    if ($isunknown(apb_pready))
      fail("apb_pready is unknown");
    if ($isunknown(apb_pslverr))
      fail("apb_pslverr is unknown");
  endfunction

  function automatic void check_quiet();
    for (int p = 0; p < PORT_N; p++) begin
      if (tx_valid[p] !== 1'b0)
        fail($sformatf("%s tx_valid is not low while the core is in reset", port_name(p)));
      if (rx_credit[p] !== '0)
        fail($sformatf("%s rx_credit is not low while the core is in reset", port_name(p)));
    end
  endfunction

  function automatic void check_cluster();
    if (clu_edges >= 2) begin
      if (clu_req_out !== clu_req_prev)
        fail("clu_req_out is not clu_req_in one cycle later");
      if (clu_rdata_out !== clu_rdata_prev)
        fail("clu_rdata_out is not clu_rdata_in one cycle later");
    end
    clu_req_prev = clu_req_in;
    clu_rdata_prev = clu_rdata_in;
    clu_edges++;
  endfunction

  function automatic void check_starvation();
    int pending;
    int since;
    for (int p = 0; p < PORT_N; p++) begin
      pending = 0;
      for (int v = 0; v < VC_N; v++)
        pending += eq_size[p][v];
      if (pending == 0 || !starve_on) begin
        pending_since[p] = cycle;
      end else begin
        since = (last_depart[p] > pending_since[p]) ? last_depart[p] : pending_since[p];
        if (cycle - since > starve_worst[p])
          starve_worst[p] = cycle - since;
        if (cycle - since > starve_bound && !starve_flagged[p]) begin
          starve_flagged[p] = 1'b1;
          fail($sformatf("fairness: %s has waited %0d cycles with %0d flits pending and no grant",
                         port_name(p), cycle - since, pending));
        end
      end
    end
  endfunction

  // EDGE ENGINE
  always @(posedge clk) begin
    in_edge = 1'b1;
    cycle++;
    if (rst_n) begin
      rst_high_edges++;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
      rst_seen = 1'b1;
    end

    if (xcheck_on)
      check_known();
    if ((!rst_n && rst_low_edges >= 2) || (rst_n && rst_seen && rst_high_edges <= 2))
      check_quiet();
    if (rst_n)
      rst_low_edges = 0;
    check_cluster();

    if (wrp_capture === 1'b1) begin
      wrap_snapshot = {rx_credit[4], tx_flit[4], tx_vc[4], tx_valid[4], tx_credit[4], rx_flit[4], rx_vc[4], rx_valid[4]};
      wrap_snapped = 1'b1;
    end

    for (int o = 0; o < PORT_N; o++)
      receiver(o);
    for (int p = 0; p < PORT_N; p++)
      sender(p);
    check_starvation();
    if (window_on)
      window_cycles++;

    for (int p = 0; p < PORT_N; p++) begin
      rx_valid[p] <= drv_valid[p];
      if (drv_valid[p] || idle_noise) begin
        rx_vc[p] <= drv_vc[p];
        rx_flit[p] <= drv_flit[p];
      end
      tx_credit[p] <= drv_credit[p];
    end
    clu_req_in <= {rand32(), rand32(), rand32()};
    clu_rdata_in <= {rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32(), rand32()};
    in_edge = 1'b0;
  end

  // SEQUENCE HELPERS
  task automatic step(int n);
    repeat (n) @(negedge clk);
  endtask

  // APB inputs change just after the pclk edge and outputs are sampled at the falling
  // edge, so the bench never races the register block at the rising edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic slverr);
    int waited;
    waited = 0;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = strb;
    apb_pprot = rand32();
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never completed", write ? "write" : "read", addr));
        break;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    if (!write && $isunknown(rdata))
      fail($sformatf("APB read of 0x%03h returned unknown bits", addr));
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, wdata, 4'hF, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB write of 0x%03h gave pslverr", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, addr, '0, 4'h0, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB read of 0x%03h gave pslverr", addr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, rdata, expected));
  endtask

  function automatic int default_limit();
    return RING_WORDS + hol_depth;
  endfunction

  function automatic void set_check_limits(int limit0, int limit1, int limit2, int limit3);
    int limits [VC_N];
    limits[0] = limit0;
    limits[1] = limit1;
    limits[2] = limit2;
    limits[3] = limit3;
    for (int o = 0; o < PORT_N; o++)
      for (int v = 0; v < VC_N; v++)
        check_limit[o][v] = limit_in_force(o, hol_depth, limits[v]);
  endfunction

  task automatic set_config(int x, int y, int z, int x_west, int cols_m1, int rows_m1);
    cfg = make_cfg(x, y, z, x_west, cols_m1, rows_m1);
    apb_write(REG_COORD, coord_word(cfg));
    apb_write(REG_MESH, mesh_word(cfg));
    build_dest_tables();
    step(4);
  endtask

  // Limits that drop take effect once the handshake has loaded them, so the
  // downstream check follows them only after the write and a few cycles.
  task automatic write_limits(int limit0, int limit1, int limit2, int limit3);
    int old_limit [PORT_N][VC_N];
    old_limit = check_limit;
    set_check_limits(limit0, limit1, limit2, limit3);
    for (int o = 0; o < PORT_N; o++)
      for (int v = 0; v < VC_N; v++)
        if (old_limit[o][v] > check_limit[o][v]) begin
          int new_limit;
          new_limit = check_limit[o][v];
          check_limit[o][v] = old_limit[o][v];
          old_limit[o][v] = new_limit;
        end else begin
          old_limit[o][v] = check_limit[o][v];
        end
    apb_write(REG_CREDIT_LIMIT, limit_word(limit0, limit1, limit2, limit3));
    step(6);
    check_limit = old_limit;
  endtask

  task automatic queue_item(int p, logic [FLIT_W-1:0] flit, int vc, int gap, bit timed);
    sq_push(p, vc, flit, gap, timed);
  endtask

  task automatic queue_legal(int p, int o, int vc, int gap = 0, bit timed = 1'b0, bit parity_good = 1'b1);
    if (legal_count[p][o] == 0) begin
      fail($sformatf("bench: no legal destination from %s to %s", port_name(p), port_name(o)));
      return;
    end
    queue_item(p, new_flit(p, vc, pick_legal(p, o), parity_good), vc, gap, timed);
  endtask

  task automatic queue_bad(int p, int kind, int vc, int gap = 0, bit parity_good = 1'b1);
    if (bad_count[p][kind] == 0)
      return;
    queue_item(p, new_flit(p, vc, pick_bad(p, kind), parity_good), vc, gap, 1'b0);
  endtask

  task automatic all_receivers(int mode, int delay = 0);
    for (int o = 0; o < PORT_N; o++) begin
      rcv_mode[o] = mode;
      rcv_delay[o] = delay;
    end
  endtask

  task automatic gen(int p, logic [PORT_N-1:0] outs, logic [VC_N-1:0] vcs, int pct, int count = -1,
                     int drop_pct = 0, int parity_pct = 0);
    gen_outs[p] = outs;
    gen_vcs[p] = vcs;
    gen_pct[p] = pct;
    gen_left[p] = count;
    gen_drop_pct[p] = drop_pct;
    gen_parity_pct[p] = parity_pct;
    gen_on[p] = 1'b1;
  endtask

  task automatic gen_stop();
    for (int p = 0; p < PORT_N; p++)
      gen_on[p] = 1'b0;
  endtask

  function automatic bit bench_idle();
    for (int p = 0; p < PORT_N; p++) begin
      if (gen_on[p] && gen_left[p] != 0)
        return 1'b0;
      for (int v = 0; v < VC_N; v++) begin
        if (sq_size[p][v] > 0)
          return 1'b0;
        if (eq_size[p][v] > 0 || rq_size[p][v] > 0)
          return 1'b0;
        if (snd_credit[p][v] != snd_cap[p] && !(wrap_mode && p == PORT_VERT))
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic report_pending();
    for (int p = 0; p < PORT_N; p++)
      for (int v = 0; v < VC_N; v++) begin
        if (eq_size[p][v] > 0)
          fail($sformatf("never left: %0d flits from %s ch %0d, first seq %0d for %s", eq_size[p][v],
                         port_name(p), v, tag_seq(eq_flit[p][v][eq_slot(p, v, 0)]),
                         port_name(eq_out[p][v][eq_slot(p, v, 0)])));
        if (snd_credit[p][v] != snd_cap[p])
          fail($sformatf("credits missing: %s ch %0d got back %0d of %0d", port_name(p), v,
                         snd_credit[p][v], snd_cap[p]));
        // resynchronise so later phases are judged on their own
        eq_size[p][v] = 0;
        snd_credit[p][v] = snd_cap[p];
      end
  endtask

  // Lets every queued flit leave and every credit come home.
  task automatic drain(int limit = 3000);
    int waited;
    gen_stop();
    all_receivers(RCV_FAST);
    waited = 0;
    while (!bench_idle() && waited < limit) begin
      step(1);
      waited++;
    end
    step(8);
    if (!bench_idle())
      report_pending();
  endtask

  task automatic stall_until_full(int p, int v, int limit = 2000);
    int waited;
    waited = 0;
    while (snd_credit[p][v] > 0 && waited < limit) begin
      step(1);
      waited++;
    end
  endtask

  task automatic expect_occupancy(int o, int v, int level, string what);
    if (rq_size[o][v] != level)
      fail($sformatf("%s: %s channel %0d holds %0d flits downstream, expected %0d", what, port_name(o), v,
                     rq_size[o][v], level));
  endtask

  task automatic window_start();
    for (int p = 0; p < PORT_N; p++) begin
      acc_count[p] = 0;
      out_count[p] = 0;
      for (int o = 0; o < PORT_N; o++)
        pair_count[p][o] = 0;
    end
    window_cycles = 0;
    window_on = 1'b1;
  endtask

  task automatic window_stop();
    window_on = 1'b0;
  endtask

  task automatic flush_expectations();
    for (int p = 0; p < PORT_N; p++) begin
      for (int v = 0; v < VC_N; v++)
        eq_size[p][v] = 0;
      inj_parity[p] = 0;
      inj_illegal[p] = 0;
    end
    status_expect = '0;
  endtask

  // STATUS AND COUNTS
  task automatic check_status(string what);
    step(40);
    apb_expect(REG_ERR_STATUS, status_expect, what);
  endtask

  task automatic check_counts(string what);
    logic [31:0] rdata;
    int expected;
    apb_write(REG_CNT_SNAP, 32'h1);
    for (int p = 0; p < PORT_N; p++) begin
      expected = (inj_parity[p] > 16'hFFFF) ? 16'hFFFF : inj_parity[p];
      apb_read(REG_PARITY_CNT0 + 4 * p, rdata);
      if (rdata !== expected)
        fail($sformatf("%s: parity count of %s reads %0d, %0d injected", what, port_name(p), rdata, expected));
      expected = (inj_illegal[p] > 16'hFFFF) ? 16'hFFFF : inj_illegal[p];
      apb_read(REG_ILLEGAL_CNT0 + 4 * p, rdata);
      if (rdata !== expected)
        fail($sformatf("%s: illegal route count of %s reads %0d, %0d injected", what, port_name(p), rdata,
                       expected));
    end
  endtask

  task automatic read_id();
    logic [31:0] rdata;
    apb_read(REG_ID, rdata);
    if (rdata[31:8] !== ID_CODE || rdata[7:4] !== 4'd0)
      fail($sformatf("ID reads 0x%08h", rdata));
    if (rdata[3:0] < 1 || rdata[3:0] > 3)
      fail($sformatf("ID gives HOL_DEPTH %0d, outside 1 to 3", rdata[3:0]));
    else
      hol_depth = rdata[3:0];
    for (int p = 0; p < PORT_N; p++) begin
      snd_cap[p] = input_capacity(p, hol_depth);
      for (int v = 0; v < VC_N; v++)
        snd_credit[p][v] = snd_cap[p];
    end
    set_check_limits(default_limit(), default_limit(), default_limit(), default_limit());
    $display("HOL_DEPTH %0d, link capacity %0d", hol_depth, default_limit());
  endtask

  task automatic check_reset_values(string what);
    int limit;
    limit = default_limit();
    apb_expect(REG_COORD, 32'h0, what);
    apb_expect(REG_MESH, 32'h77, what);
    apb_expect(REG_CREDIT_LIMIT, limit_word(limit, limit, limit, limit), what);
  endtask

  // Asynchronous core reset in the middle of a cycle. The link partners reset with it.
  task automatic core_reset(int cycles, int poison = -1);
    step(1);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    flush_expectations();
    step(cycles);
    if (poison >= 0) begin
      poison_flit = make_flit(rand_bits(), poison, 0, 16'hFFFF, KIND_POISON, '0, 1'b1);
      poison_port = poison;
      poison_sent = 1'b0;
      @(posedge clk);
      @(negedge clk);
    end
    #(period_ns / 8.0);
    rst_n = 1'b1;
    if (poison >= 0 && !poison_sent)
      fail("bench: poison flit was not offered");
  endtask

  // RUNS
  localparam logic [PORT_N-1:0] ALL_PORTS = 6'b111111;

  function automatic logic [PORT_N-1:0] port_bit(int port);
    return 6'b1 << port;
  endfunction

  task automatic uncontended_phase(bit timed);
    for (int p = 0; p < PORT_N; p++)
      for (int o = 0; o < PORT_N; o++)
        if (legal_count[p][o] > 0) begin
          queue_legal(p, o, rand_range(VC_N), 0, timed);
          step(10);
        end
    drain();
  endtask

  task automatic measure_rates(string what, int expected_min [PORT_N], bit check_inputs, bit check_outputs);
    for (int p = 0; p < PORT_N; p++) begin
      if (check_inputs && acc_count[p] < expected_min[p])
        fail($sformatf("%s: %s input took %0d flits in %0d cycles, expected at least %0d", what, port_name(p),
                       acc_count[p], window_cycles, expected_min[p]));
      if (check_outputs && out_count[p] < expected_min[p])
        fail($sformatf("%s: %s output sent %0d flits in %0d cycles, expected at least %0d", what, port_name(p),
                       out_count[p], window_cycles, expected_min[p]));
    end
  endtask

  // Each output is fed by exactly one input, in dimension order.
  int perm_a [PORT_N] = '{PORT_SOUTH, PORT_WEST, PORT_NORTH, PORT_EAST, PORT_LOCAL, PORT_VERT};
  int perm_b [PORT_N] = '{PORT_VERT, PORT_WEST, PORT_NORTH, PORT_SOUTH, PORT_LOCAL, PORT_EAST};

  task automatic run_workload();
    int window;
    int lowest;
    int expected_min [PORT_N];
    real gbps;
    set_config(3, 3, 0, 0, 7, 7);
    uncontended_phase(1'b1);
    $display("uncontended: %0d flits, latency %0d cycles", timed_count, latency_timed_max);

    for (int p = 0; p < PORT_N; p++)
      gen(p, port_bit(perm_a[p]), 4'hF, 100);
    all_receivers(RCV_RANDOM, 3);
    rcv_mode[PORT_LOCAL] = RCV_FAST;
    step(200);
    window = 2400;
    window_start();
    step(window);
    window_stop();
    drain();

    lowest = window_cycles;
    for (int p = 0; p < PORT_N; p++) begin
      $display("port %s in %0d out %0d of %0d cycles", port_name(p), acc_count[p], out_count[p], window_cycles);
      if (acc_count[p] < lowest)
        lowest = acc_count[p];
      if (out_count[p] < lowest)
        lowest = out_count[p];
      expected_min[p] = window_cycles;
    end
    measure_rates("workload", expected_min, 1'b1, 1'b1);
    gbps = 320.0 * lowest / (window_cycles * period_ns);
    $display("FIGURE port_gbps %0.2f", gbps);
    $display("FIGURE latency_cycles %0d", latency_timed_max);
    if (latency_timed_max > LATENCY_TARGET)
      fail($sformatf("latency %0d cycles exceeds the target of %0d", latency_timed_max, LATENCY_TARGET));
  endtask

  task automatic run_single_channel();
    int expected_min [PORT_N];
    int window;
    set_config(3, 3, 0, 0, 7, 7);
    window = 300;
    for (int phase = 0; phase < 2; phase++) begin
      for (int p = 0; p < PORT_N; p++)
        gen(p, port_bit(phase == 0 ? perm_a[p] : perm_b[p]), 4'b1 << ((p + phase) % VC_N), 100);
      all_receivers(RCV_RANDOM, 8);
      rcv_mode[PORT_LOCAL] = RCV_FAST;
      step(60);
      window_start();
      step(window);
      window_stop();
      drain();
      // A single channel reaches full rate with two head-of-line entries and half rate with one.
      for (int p = 0; p < PORT_N; p++) begin
        int feeder;
        feeder = -1;
        for (int q = 0; q < PORT_N; q++)
          if ((phase == 0 ? perm_a[q] : perm_b[q]) == p)
            feeder = q;
        expected_min[p] = (p == PORT_LOCAL || hol_depth >= 2) ? window_cycles : window_cycles / 2 - 2;
        if (feeder != PORT_LOCAL && hol_depth < 2 && out_count[p] < window_cycles / 2 - 2)
          fail($sformatf("single channel %s to %s below half rate", port_name(feeder), port_name(p)));
        if ((feeder == PORT_LOCAL || hol_depth >= 2) && out_count[p] < window_cycles)
          fail($sformatf("single channel %s to %s: %0d flits in %0d cycles, expected one per cycle",
                         port_name(feeder), port_name(p), out_count[p], window_cycles));
        $display("phase %0d: %s -> %s %0d flits in %0d cycles", phase, port_name(feeder), port_name(p),
                 out_count[p], window_cycles);
      end
      measure_rates("single channel", expected_min, 1'b1, 1'b0);
    end
  endtask

  task automatic run_local_port();
    int expected_min [PORT_N];
    set_config(3, 3, 0, 0, 7, 7);
    for (int busy = 1; busy <= VC_N; busy++) begin
      gen(PORT_LOCAL, port_bit(PORT_NORTH), 4'hF >> (VC_N - busy), 100);
      gen(PORT_WEST, port_bit(PORT_LOCAL), 4'hF << (VC_N - busy), 100);
      all_receivers(RCV_FAST);
      step(40);
      window_start();
      step(200);
      window_stop();
      drain();
      for (int p = 0; p < PORT_N; p++)
        expected_min[p] = 0;
      expected_min[PORT_LOCAL] = window_cycles;
      expected_min[PORT_NORTH] = window_cycles;
      $display("local input %0d channels: %0d flits, local output %0d flits, in %0d cycles", busy,
               out_count[PORT_NORTH], out_count[PORT_LOCAL], window_cycles);
      if (acc_count[PORT_LOCAL] < window_cycles)
        fail($sformatf("local input with %0d busy channels took %0d flits in %0d cycles", busy,
                       acc_count[PORT_LOCAL], window_cycles));
      if (out_count[PORT_NORTH] < window_cycles)
        fail($sformatf("north output fed by the local input sent %0d flits in %0d cycles", out_count[PORT_NORTH],
                       window_cycles));
      if (out_count[PORT_LOCAL] < window_cycles)
        fail($sformatf("local output with %0d busy channels sent %0d flits in %0d cycles", busy,
                       out_count[PORT_LOCAL], window_cycles));
    end

    // the device buffer holds exactly four per channel
    rcv_mode[PORT_LOCAL] = RCV_STALL;
    for (int v = 0; v < VC_N; v++)
      for (int i = 0; i < LOC_DEV_DEPTH + 3; i++)
        queue_legal(PORT_WEST, PORT_LOCAL, v);
    step(120);
    for (int v = 0; v < VC_N; v++)
      expect_occupancy(PORT_LOCAL, v, limit_in_force(PORT_LOCAL, hol_depth, default_limit()), "local device buffer");
    drain();

    // the local input holds four per channel behind a stalled output
    rcv_mode[PORT_EAST] = RCV_STALL;
    for (int i = 0; i < default_limit() + LOC_DEPTH + 2; i++)
      queue_legal(PORT_LOCAL, PORT_EAST, 2);
    step(150);
    if (snd_credit[PORT_LOCAL][2] != 0)
      fail($sformatf("local input returned credits while its channel is full (%0d held)", snd_credit[PORT_LOCAL][2]));
    expect_occupancy(PORT_EAST, 2, default_limit(), "east link behind the local input");
    drain();
  endtask

  task automatic run_backed_up_routes();
    int outs_w [5] = '{PORT_EAST, PORT_NORTH, PORT_SOUTH, PORT_VERT, PORT_LOCAL};
    int outs_n [3] = '{PORT_SOUTH, PORT_VERT, PORT_LOCAL};
    set_config(3, 3, 0, 0, 7, 7);
    for (int round = 0; round < 2; round++) begin
      rcv_mode[PORT_EAST] = RCV_STALL;
      rcv_mode[PORT_SOUTH] = RCV_STALL;
      for (int i = 0; i < default_limit(); i++) begin
        queue_legal(PORT_WEST, PORT_EAST, 1);
        queue_legal(PORT_NORTH, PORT_SOUTH, 2);
      end
      queue_legal(PORT_WEST, PORT_EAST, 1);
      queue_legal(PORT_NORTH, PORT_SOUTH, 2);
      for (int i = 0; i < default_limit() + 6; i++) begin
        queue_legal(PORT_WEST, outs_w[rand_range(5)], 1);
        queue_legal(PORT_NORTH, outs_n[rand_range(3)], 2);
      end
      stall_until_full(PORT_WEST, 1);
      stall_until_full(PORT_NORTH, 2);
      step(20);
      expect_occupancy(PORT_EAST, 1, default_limit(), "stalled east link");
      expect_occupancy(PORT_SOUTH, 2, default_limit(), "stalled south link");
      if (snd_credit[PORT_WEST][1] != 0 || snd_credit[PORT_NORTH][2] != 0)
        fail("backed-up channels returned credits while blocked");
      rcv_mode[PORT_EAST] = (round == 0) ? RCV_FAST : RCV_SLOW;
      rcv_mode[PORT_SOUTH] = (round == 0) ? RCV_FAST : RCV_RANDOM;
      rcv_period[PORT_EAST] = 3;
      rcv_delay[PORT_SOUTH] = 6;
      drain();
    end
  endtask

  task automatic run_contention();
    int share;
    set_config(3, 3, 0, 0, 7, 7);
    starve_bound = 64;

    // four inputs on one output, one channel each
    gen(PORT_NORTH, port_bit(PORT_SOUTH), 4'b0001, 100);
    gen(PORT_EAST, port_bit(PORT_SOUTH), 4'b0010, 100);
    gen(PORT_WEST, port_bit(PORT_SOUTH), 4'b0100, 100);
    gen(PORT_LOCAL, port_bit(PORT_SOUTH), 4'b1000, 100);
    all_receivers(RCV_FAST);
    starve_on = 1'b1;
    step(50);
    window_start();
    step(400);
    window_stop();
    drain();
    $display("south output: %0d flits in %0d cycles (north %0d east %0d west %0d local %0d)", out_count[PORT_SOUTH],
             window_cycles, pair_count[PORT_NORTH][PORT_SOUTH], pair_count[PORT_EAST][PORT_SOUTH],
             pair_count[PORT_WEST][PORT_SOUTH], pair_count[PORT_LOCAL][PORT_SOUTH]);
    share = window_cycles / 8;
    for (int p = 0; p < PORT_N; p++)
      if ((p == PORT_NORTH || p == PORT_EAST || p == PORT_WEST || p == PORT_LOCAL) && pair_count[p][PORT_SOUTH] < share)
        fail($sformatf("fairness: %s got %0d of %0d grants on south", port_name(p), pair_count[p][PORT_SOUTH],
                       out_count[PORT_SOUTH]));

    // several channels per input on the vertical output
    gen(PORT_NORTH, port_bit(PORT_VERT), 4'hF, 100);
    gen(PORT_EAST, port_bit(PORT_VERT), 4'hF, 100);
    gen(PORT_LOCAL, port_bit(PORT_VERT), 4'b0011, 100);
    gen(PORT_SOUTH, port_bit(PORT_VERT) | port_bit(PORT_NORTH), 4'b0100, 100);
    all_receivers(RCV_RANDOM, 2);
    step(50);
    window_start();
    step(400);
    window_stop();
    drain();
    $display("vertical output: %0d flits in %0d cycles (north %0d east %0d south %0d local %0d)", out_count[PORT_VERT],
             window_cycles, pair_count[PORT_NORTH][PORT_VERT], pair_count[PORT_EAST][PORT_VERT],
             pair_count[PORT_SOUTH][PORT_VERT], pair_count[PORT_LOCAL][PORT_VERT]);
    if (pair_count[PORT_NORTH][PORT_VERT] < window_cycles / 10 || pair_count[PORT_EAST][PORT_VERT] < window_cycles / 10 ||
        pair_count[PORT_LOCAL][PORT_VERT] < window_cycles / 10)
      fail("fairness: an input got less than a tenth of the vertical output");

    // north with one backed-up channel, east and west with four, all for the vertical output
    starve_on = 1'b0;
    rcv_mode[PORT_VERT] = RCV_STALL;
    for (int i = 0; i < default_limit() + 8; i++)
      queue_legal(PORT_NORTH, PORT_VERT, 0);
    step(100);
    for (int v = 0; v < VC_N; v++)
      for (int i = 0; i < default_limit() + 4; i++)
        queue_legal(PORT_EAST, PORT_VERT, v);
    step(150);
    for (int v = 0; v < VC_N; v++)
      for (int i = 0; i < default_limit(); i++)
        queue_legal(PORT_WEST, PORT_VERT, v);
    step(150);
    for (int v = 0; v < VC_N; v++)
      expect_occupancy(PORT_VERT, v, default_limit(), "stalled vertical link");
    for (int p = 0; p < PORT_N; p++) begin
      starve_worst[p] = 0;
      starve_flagged[p] = 1'b0;
      last_depart[p] = cycle;
    end
    starve_on = 1'b1;
    rcv_mode[PORT_VERT] = RCV_FAST;
    drain();
    starve_on = 1'b0;
    $display("longest wait for a grant: north %0d east %0d west %0d cycles", starve_worst[PORT_NORTH],
             starve_worst[PORT_EAST], starve_worst[PORT_WEST]);
  endtask

  task automatic run_errors();
    int vc;
    set_config(2, 3, 0, 0, 5, 4);

    // every kind of illegal route on every input, each followed by a legal flit on its channel
    for (int p = 0; p < PORT_N; p++) begin
      for (int kind = 0; kind < BAD_KINDS; kind++)
        for (int i = 0; i < 4 && i < bad_count[p][kind]; i++) begin
          vc = rand_range(VC_N);
          queue_bad(p, kind, vc, rand_range(3));
          for (int o = 0; o < PORT_N; o++)
            if (legal_count[p][o] > 0 && rand_range(3) == 0) begin
              queue_legal(p, o, vc, rand_range(3));
              break;
            end
          if (legal_count[p][PORT_LOCAL] > 0)
            queue_legal(p, PORT_LOCAL, vc);
          else
            queue_legal(p, PORT_VERT, vc);
        end
      // bad parity with legal routes is forwarded
      for (int o = 0; o < PORT_N; o++)
        if (legal_count[p][o] > 0)
          queue_legal(p, o, rand_range(VC_N), 0, 1'b0, 1'b0);
      // single bit flips of x and y in the header
      for (int i = 0; i < 6; i++) begin
        logic [FLIT_W-1:0] flit;
        int bit_index;
        int o;
        o = (p == PORT_LOCAL) ? PORT_NORTH : PORT_LOCAL;
        vc = rand_range(VC_N);
        flit = new_flit(p, vc, pick_legal(p, o), 1'b1);
        bit_index = DST_X_LSB + rand_range(6);
        flit[bit_index] = ~flit[bit_index];
        flit[23:22] = (route_flit(p, flit, cfg) == ROUTE_ILLEGAL) ? KIND_DROP : KIND_LEGAL;
        queue_item(p, flit, vc, 0, 1'b0);
        queue_legal(p, o, vc);
      end
    end
    all_receivers(RCV_RANDOM, 4);
    drain(6000);

    // a drop on a channel in the cycle an entry of that channel leaves, at several distances
    for (int gap = 0; gap < 4; gap++)
      for (int p = 0; p < PORT_N; p++) begin
        int o;
        o = (p == PORT_LOCAL) ? PORT_SOUTH : PORT_LOCAL;
        vc = (p + gap) % VC_N;
        queue_legal(p, o, vc, 4);
        queue_bad(p, (p == PORT_LOCAL) ? BAD_OUTSIDE_X : BAD_UTURN, vc, gap);
        if (p == PORT_LOCAL)
          queue_bad(p, BAD_UTURN, vc, 0);
        queue_legal(p, o, vc);
      end
    drain();

    // drops while a backed-up channel drains one entry per cycle
    rcv_mode[PORT_EAST] = RCV_STALL;
    for (int i = 0; i < default_limit() + 10; i++)
      queue_legal(PORT_WEST, PORT_EAST, 3);
    stall_until_full(PORT_WEST, 3);
    for (int i = 0; i < 30; i++)
      if (i % 3 == 2)
        queue_legal(PORT_WEST, PORT_NORTH, 3);
      else
        queue_bad(PORT_WEST, BAD_UTURN, 3);
    rcv_mode[PORT_EAST] = RCV_FAST;
    drain();

    // status bits and counts
    check_status("error status after bad headers");
    check_counts("error counts");
    apb_write(REG_ERR_STATUS, 32'h0000_0107);
    status_expect = status_expect & ~32'h0000_0107;
    check_status("error status after clearing three bits");
    apb_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
    status_expect = '0;
    check_status("error status after clearing all");
  endtask

  task automatic run_credit_limit();
    int cap;
    cap = default_limit();
    set_config(3, 3, 0, 0, 7, 7);
    gen(PORT_WEST, port_bit(PORT_NORTH), 4'b0001, 40);

    // fill a channel behind a stalled link
    rcv_mode[PORT_EAST] = RCV_STALL;
    for (int i = 0; i < cap + 12; i++)
      queue_legal(PORT_WEST, PORT_EAST, 3);
    step(150);
    expect_occupancy(PORT_EAST, 3, cap, "stalled east link");

    // the same limit again
    write_limits(cap, cap, cap, cap);
    step(60);
    expect_occupancy(PORT_EAST, 3, cap, "after writing the same limit");

    // a lower limit, then a slow partner
    write_limits(cap, cap, cap, 4);
    for (int i = 0; i < 60; i++)
      queue_legal(PORT_WEST, PORT_EAST, 3);
    rcv_mode[PORT_EAST] = RCV_SLOW;
    rcv_period[PORT_EAST] = 4;
    step(250);
    rcv_mode[PORT_EAST] = RCV_STALL;
    step(60);
    expect_occupancy(PORT_EAST, 3, 4, "after lowering the limit to 4");

    // a limit above the capacity is clamped
    write_limits(cap, cap, cap, 31);
    step(100);
    expect_occupancy(PORT_EAST, 3, cap, "after raising the limit to 31");

    // limit 0 stops the channel
    write_limits(cap, cap, cap, 0);
    rcv_mode[PORT_EAST] = RCV_FAST;
    step(100);
    expect_occupancy(PORT_EAST, 3, 0, "after setting the limit to 0");
    if (eq_size[PORT_WEST][3] == 0)
      fail("bench: no flits waiting behind the zero limit");
    write_limits(cap, cap, cap, cap);
    drain();

    // the local output follows the smaller of the limit and its four entries
    write_limits(2, cap, cap, cap);
    rcv_mode[PORT_LOCAL] = RCV_STALL;
    for (int i = 0; i < 8; i++)
      queue_legal(PORT_NORTH, PORT_LOCAL, 0);
    step(80);
    expect_occupancy(PORT_LOCAL, 0, 2, "local output with limit 2");
    write_limits(cap, cap, cap, cap);
    step(80);
    expect_occupancy(PORT_LOCAL, 0, LOC_DEV_DEPTH, "local output with the default limit");
    drain();

    // a credit with nothing outstanding sets the underflow bit and is ignored
    credit_inject[PORT_EAST][1] = 1'b1;
    credit_inject[PORT_LOCAL][0] = 1'b1;
    status_expect[16 + PORT_EAST] = 1'b1;
    status_expect[16 + PORT_LOCAL] = 1'b1;
    step(4);
    check_status("underflow bits");
    rcv_mode[PORT_EAST] = RCV_STALL;
    rcv_mode[PORT_LOCAL] = RCV_STALL;
    for (int i = 0; i < cap + 3; i++)
      queue_legal(PORT_WEST, PORT_EAST, 1);
    for (int i = 0; i < LOC_DEV_DEPTH + 3; i++)
      queue_legal(PORT_NORTH, PORT_LOCAL, 0);
    step(150);
    expect_occupancy(PORT_EAST, 1, cap, "east link after an underflow credit");
    expect_occupancy(PORT_LOCAL, 0, LOC_DEV_DEPTH, "local output after an underflow credit");
    drain();
    apb_write(REG_ERR_STATUS, 32'h003F_0000);
    status_expect = '0;
    check_status("underflow bits cleared");
  endtask

  task automatic run_core_reset();
    bit snap_done;
    int snap_cycle;
    int release_cycle;
    int limit;
    limit = default_limit();
    set_config(4, 2, 1, 0, 6, 5);
    write_limits(limit, limit, 10, limit);

    for (int round = 0; round < 2; round++) begin
      // traffic on every port, with one link stalled so inputs are full
      for (int p = 0; p < PORT_N; p++)
        gen(p, ALL_PORTS, 4'hF, 80, -1, 5, 5);
      all_receivers(RCV_RANDOM, 5);
      rcv_mode[PORT_NORTH] = RCV_STALL;
      step(300);

      // core reset with a snapshot write in flight
      snap_done = 1'b0;
      fork
        begin
          @(posedge pclk);
          @(posedge pclk);
          apb_write(REG_CNT_SNAP, 32'h1);
          snap_done = 1'b1;
          snap_cycle = cycle;
        end
      join_none
      core_reset(40, (round == 0) ? PORT_WEST : PORT_LOCAL);
      release_cycle = cycle;
      if (snap_done && snap_cycle < release_cycle)
        fail("snapshot write completed while rst_n was asserted");
      rcv_mode[PORT_NORTH] = RCV_RANDOM;
      // first flits in the first cycle the ports accept, one of them watched
      first_port = (round == 0) ? PORT_EAST : PORT_VERT;
      first_left = 1'b0;
      first_mark = 1'b1;
      for (int p = 0; p < PORT_N; p++) begin
        int queued;
        queued = 0;
        for (int o = 0; o < PORT_N; o++)
          if (legal_count[p][o] > 0 && queued < 3) begin
            queue_legal(p, o, queued);
            queued++;
          end
      end
      step(300);
      if (!first_left)
        fail($sformatf("core reset: the %s flit offered in the cycle before the third clk edge after rst_n rose was not delivered",
                       port_name(first_port)));
      wait (snap_done);
      drain();
    end

    // routing after the reset still uses the programmed coordinates
    uncontended_phase(1'b0);
    apb_expect(REG_COORD, coord_word(cfg), "COORD after core reset");
    apb_expect(REG_MESH, mesh_word(cfg), "MESH after core reset");
    // the programmed limit was reloaded
    rcv_mode[PORT_EAST] = RCV_STALL;
    for (int i = 0; i < 14; i++)
      queue_legal(PORT_LOCAL, PORT_EAST, 2);
    step(120);
    expect_occupancy(PORT_EAST, 2, 10, "east link with limit 10 after core reset");
    drain();
    check_status("error status after core reset");
    check_counts("error counts after core reset");
  endtask

  task automatic run_apb_reset();
    logic [31:0] rdata;
    logic slverr;
    int limit;
    limit = default_limit();
    set_config(2, 5, 1, 0, 6, 6);

    // traffic with some bad headers
    for (int p = 0; p < PORT_N; p++)
      gen(p, ALL_PORTS, 4'hF, 70, -1, 5, 5);
    all_receivers(RCV_RANDOM, 4);
    step(200);

    // presetn alone in mid-traffic
    @(posedge pclk);
    #3.7;
    presetn = 1'b0;
    for (int i = 0; i < 5; i++) begin
      @(negedge pclk);
      if (i > 0 && apb_pready !== 1'b0)
        fail("apb_pready is not low while presetn is asserted");
    end
    #2.9;
    presetn = 1'b1;
    apb_access(1'b0, REG_ID, '0, 4'h0, rdata, slverr);
    if (slverr !== 1'b0 || rdata[31:8] !== ID_CODE || rdata[3:0] !== hol_depth[3:0])
      fail($sformatf("first access after presetn read ID 0x%08h, pslverr %b", rdata, slverr));
    check_reset_values("registers after presetn");
    step(200);
    drain();
    check_status("error status kept through presetn");
    check_counts("error counts kept through presetn");

    // register access rules
    apb_access(1'b0, 12'h018, '0, 4'h0, rdata, slverr);
    if (slverr !== 1'b1 || rdata !== '0)
      fail($sformatf("unmapped read gave pslverr %b data 0x%08h", slverr, rdata));
    apb_access(1'b0, 12'h05C, '0, 4'h0, rdata, slverr);
    if (slverr !== 1'b1 || rdata !== '0)
      fail($sformatf("unmapped read of 0x05C gave pslverr %b data 0x%08h", slverr, rdata));
    apb_access(1'b1, 12'h7F0, 32'hFFFF_FFFF, 4'hF, rdata, slverr);
    if (slverr !== 1'b1)
      fail("unmapped write did not give pslverr");
    apb_access(1'b1, REG_ID, 32'h0, 4'hF, rdata, slverr);
    apb_expect(REG_ID, {ID_CODE, 4'h0, hol_depth[3:0]}, "ID after a write");
    apb_expect(REG_CNT_SNAP, 32'h0, "CNT_SNAP reads 0");
    check_reset_values("registers after unmapped writes");

    // byte strobes
    cfg = make_cfg(6, 1, 0, 0, 7, 7);
    apb_access(1'b1, REG_COORD, 32'hFFFF_FF16, 4'b0001, rdata, slverr);
    apb_expect(REG_COORD, 32'h0000_0016, "COORD after a byte write");
    apb_access(1'b1, REG_COORD, 32'h0000_1100, 4'b0010, rdata, slverr);
    cfg = make_cfg(6, 1, 1, 1, 7, 7);
    apb_expect(REG_COORD, coord_word(cfg), "COORD after the second byte");
    apb_access(1'b1, REG_CREDIT_LIMIT, 32'h0303_0303, 4'b0100, rdata, slverr);
    apb_expect(REG_CREDIT_LIMIT, limit_word(limit, limit, 3, limit), "CREDIT_LIMIT after a byte write");
    apb_write(REG_CREDIT_LIMIT, limit_word(limit, limit, limit, limit));
    build_dest_tables();
    uncontended_phase(1'b0);

    // a configuration write in the first cycle after presetn rises
    step(3);
    #1.3;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #4.1;
    presetn = 1'b1;
    cfg = make_cfg(1, 6, 0, 0, 7, 7);
    apb_access(1'b1, REG_COORD, coord_word(cfg), 4'hF, rdata, slverr);
    if (slverr !== 1'b0)
      fail("first write after presetn gave pslverr");
    apb_expect(REG_COORD, coord_word(cfg), "COORD written right after presetn");
    apb_expect(REG_MESH, 32'h77, "MESH after presetn");
    build_dest_tables();
    step(4);
    uncontended_phase(1'b0);
  endtask

  task automatic run_error_counts();
    logic [31:0] rdata;
    int last_read [2][PORT_N];
    int injected_before [2][PORT_N];
    set_config(3, 3, 0, 0, 5, 5);
    for (int p = 0; p < PORT_N; p++) begin
      gen(p, ALL_PORTS, 4'hF, 100, -1, 60, 30);
      last_read[0][p] = 0;
      last_read[1][p] = 0;
    end
    all_receivers(RCV_FAST);
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORT_N; p++) begin
        injected_before[0][p] = inj_parity[p];
        injected_before[1][p] = inj_illegal[p];
      end
      apb_write(REG_CNT_SNAP, 32'h1);
      for (int k = 0; k < 2; k++)
        for (int p = 0; p < PORT_N; p++) begin
          int injected;
          apb_read((k == 0 ? REG_PARITY_CNT0 : REG_ILLEGAL_CNT0) + 4 * p, rdata);
          injected = (k == 0) ? inj_parity[p] : inj_illegal[p];
          if (rdata < last_read[k][p])
            fail($sformatf("%s count of %s went back from %0d to %0d", k == 0 ? "parity" : "illegal", port_name(p),
                           last_read[k][p], rdata));
          if (rdata > injected)
            fail($sformatf("%s count of %s reads %0d, only %0d injected", k == 0 ? "parity" : "illegal",
                           port_name(p), rdata, injected));
          if (rdata < injected_before[k][p])
            fail($sformatf("%s count of %s reads %0d, %0d injected before the snapshot", k == 0 ? "parity" : "illegal",
                           port_name(p), rdata, injected_before[k][p]));
          last_read[k][p] = rdata;
        end
      $display("snapshot %0d: north parity %0d illegal %0d", round, last_read[0][0], last_read[1][0]);
    end
    drain();
    check_counts("final error counts");
    check_status("error status after counting");
  endtask

  task automatic wrapper_shift(logic [WRAP_CELLS-1:0] value);
    wrp_shift = 1'b1;
    for (int k = 0; k < WRAP_CELLS; k++) begin
      wrp_si = value[WRAP_CELLS - 1 - k];
      step(1);
    end
    wrp_shift = 1'b0;
    wrp_si = 1'b0;
  endtask

  task automatic wrapper_update(logic [WRAP_CELLS-1:0] value);
    wrapper_shift(value);
    wrp_update = 1'b1;
    step(1);
    wrp_update = 1'b0;
  endtask

  task automatic run_die_flip();
    int failures;
    int walks;
    dest_t dest;
    logic [WRAP_CELLS-1:0] pattern;
    logic [WRAP_CELLS-1:0] seen;
    logic [FLIT_W-1:0] flit;
    int cols_m1;
    int rows_m1;
    cols_m1 = 4;
    rows_m1 = 3;

    // the two-die model delivers every flit with X_WEST set on the upper die, and not without it
    for (int use_bit = 1; use_bit >= 0; use_bit--) begin
      failures = 0;
      walks = 0;
      for (int die = 0; die < 2; die++)
        for (int column = 0; column <= cols_m1; column++)
          for (int row = 0; row <= rows_m1; row++)
            for (int code = 0; code < 128; code++) begin
              dest.x = code[2:0];
              dest.y = code[5:3];
              dest.z = code[6];
              if (dest.x > cols_m1 || dest.y > rows_m1)
                continue;
              if (dest.x == column && dest.y == row && dest.z == die)
                continue;
              walks++;
              if (mesh_walk(die, column, row, PORT_LOCAL, dest, cols_m1, rows_m1, use_bit) < 0)
                failures++;
            end
      $display("two-die model, X_WEST %s: %0d of %0d walks fail", use_bit ? "used" : "unused", failures, walks);
      if (use_bit && failures != 0)
        fail("two-die model: a flit does not reach its target with X_WEST on the upper die");
      if (!use_bit && failures == 0)
        fail("two-die model: walks succeed without X_WEST, so the model does not see the flip");
    end

    // this crosspoint as the lower die, then as the upper die
    walk_cols_m1 = cols_m1;
    walk_rows_m1 = rows_m1;
    walk_check = 1'b1;
    for (int die = 0; die < 2; die++) begin
      set_config(2, 1, die, die, cols_m1, rows_m1);
      for (int p = 0; p < PORT_N; p++)
        gen(p, ALL_PORTS, 4'hF, 60, 60, 10, 0);
      all_receivers(RCV_RANDOM, 3);
      step(200);
      drain();
      for (int p = 0; p < PORT_N; p++)
        for (int o = 0; o < PORT_N; o++)
          if (legal_count[p][o] > 0) begin
            queue_legal(p, o, rand_range(VC_N), 2);
          end
      drain();
    end
    walk_check = 1'b0;

    // chain length: a pattern appears on wrp_so 654 shifts later
    pattern = {rand_bits(), rand_bits(), rand_bits()};
    wrp_shift = 1'b1;
    for (int k = 0; k < WRAP_CELLS + 64; k++) begin
      if (k >= WRAP_CELLS && wrp_so !== pattern[(k - WRAP_CELLS) % WRAP_CELLS])
        fail($sformatf("wrapper chain: wrp_so after %0d shifts is %b, expected bit %0d shifted in %0d edges earlier",
                       k, wrp_so, (k - WRAP_CELLS) % WRAP_CELLS, WRAP_CELLS));
      wrp_si = pattern[k % WRAP_CELLS];
      step(1);
    end
    wrp_shift = 1'b0;

    // capture during traffic, then shift out
    gen(PORT_WEST, port_bit(PORT_VERT), 4'hF, 80);
    gen(PORT_VERT, port_bit(PORT_LOCAL), 4'hF, 80);
    gen(PORT_NORTH, port_bit(PORT_VERT), 4'hF, 30);
    all_receivers(RCV_RANDOM, 2);
    for (int round = 0; round < 3; round++) begin
      step(20 + rand_range(20));
      wrap_snapped = 1'b0;
      wrp_capture = 1'b1;
      step(1);
      wrp_capture = 1'b0;
      wrp_shift = 1'b1;
      for (int k = 0; k < WRAP_CELLS; k++) begin
        seen[WRAP_CELLS - 1 - k] = wrp_so;
        step(1);
      end
      wrp_shift = 1'b0;
      if (!wrap_snapped)
        fail("bench: capture edge not seen");
      else if (seen !== wrap_snapshot)
        for (int i = 0; i < WRAP_CELLS; i++)
          if (seen[i] !== wrap_snapshot[i]) begin
            fail($sformatf("wrapper capture: cell %0d shifted out %b, pin was %b", i, seen[i], wrap_snapshot[i]));
            break;
          end
    end
    drain();

    // outward-facing test drives the bond outputs from the update flops
    wrap_mode = 1'b1;
    for (int v = 0; v < VC_N; v++)
      wrap_credits[v] = 0;
    pattern = {rand_bits(), rand_bits(), rand_bits()};
    wrapper_update(pattern);
    step(2);
    if (tx_valid[PORT_VERT] !== 1'b0 || rx_credit[PORT_VERT] !== 4'b0)
      fail("update flops reached the bond outputs without wrp_extest");
    wrp_extest = 1'b1;
    step(1);
    if (tx_valid[PORT_VERT] !== pattern[327] || tx_vc[PORT_VERT] !== pattern[329:328] ||
        tx_flit[PORT_VERT] !== pattern[649:330] || rx_credit[PORT_VERT] !== pattern[653:650])
      fail("wrp_extest: bond outputs do not show the update flops");
    pattern = ~pattern;
    wrapper_update(pattern);
    step(1);
    if (tx_valid[PORT_VERT] !== pattern[327] || tx_flit[PORT_VERT] !== pattern[649:330] ||
        rx_credit[PORT_VERT] !== pattern[653:650])
      fail("wrp_extest: bond outputs do not follow a second update");
    wrp_extest = 1'b0;
    step(2);
    if (tx_valid[PORT_VERT] !== 1'b0 || rx_credit[PORT_VERT] !== 4'b0)
      fail("bond outputs did not return to the core after wrp_extest");

    // inward-facing test feeds the core one flit from the update flops
    for (int v = 0; v < VC_N; v++)
      wrap_credits[v] = 0;
    dest.x = cfg.x;
    dest.y = cfg.y;
    dest.z = cfg.z;
    flit = new_flit(PORT_VERT, 2, dest, 1'b1);
    pattern = {rand_bits(), rand_bits(), rand_bits()};
    pattern[0] = 1'b1;
    pattern[2:1] = 2'd2;
    pattern[322:3] = flit;
    pattern[326:323] = 4'b0;
    wrapper_update(pattern);
    step(3);
    eq_push(PORT_VERT, 2, flit, PORT_LOCAL, cycle + 1, 1'b0);
    wrp_intest = 1'b1;
    step(1);
    wrp_intest = 1'b0;
    step(30);
    if (eq_size[PORT_VERT][2] != 0)
      fail("wrp_intest: the flit from the update flops did not reach the local port");
    if (wrap_credits[2] != 1 || wrap_credits[0] != 0 || wrap_credits[1] != 0 || wrap_credits[3] != 0)
      fail($sformatf("wrp_intest: credits on the bond %0d %0d %0d %0d, expected one on channel 2", wrap_credits[0],
                     wrap_credits[1], wrap_credits[2], wrap_credits[3]));
    wrapper_update('0);
    step(4);
    wrap_mode = 1'b0;
    uncontended_phase(1'b0);
  endtask

  function automatic dest_t dest_at(int x, int y, int z);
    dest_t dest;
    dest.x = x;
    dest.y = y;
    dest.z = z;
    return dest;
  endfunction

  task automatic watch_reset();
    for (int i = 0; i < 3; i++) begin
      watch_flit[i] = '0;
      watch_accept[i] = -1;
      watch_latency[i] = -1;
    end
  endtask

  // Directed cases from the protocol models' counterexamples, with their edges.
  task automatic run_counterexamples();
    set_config(3, 3, 0, 0, 7, 7);
    all_receivers(RCV_FAST);

    // a refused channel requests again, and its early request never overtakes it
    watch_reset();
    watch_flit[0] = new_flit(PORT_NORTH, 0, dest_at(3, 1, 0), 1'b1);
    watch_flit[1] = new_flit(PORT_WEST, 0, dest_at(3, 1, 0), 1'b1);
    watch_flit[2] = new_flit(PORT_WEST, 0, dest_at(3, 1, 0), 1'b1);
    queue_item(PORT_NORTH, watch_flit[0], 0, 0, 1'b0);
    queue_item(PORT_WEST, watch_flit[1], 0, 0, 1'b0);
    queue_item(PORT_WEST, watch_flit[2], 0, 0, 1'b0);
    step(30);
    if (watch_accept[0] != watch_accept[1] || watch_accept[2] != watch_accept[1] + 1)
      fail("bench: counterexample flits not offered at edges 1 and 2");
    if (watch_latency[0] != 4 || watch_latency[1] != 6 || watch_latency[2] != 6)
      fail($sformatf("refused request: N0, W0 and W1 left %0d, %0d and %0d cycles after their edges, expected 4, 6, 6",
                     watch_latency[0], watch_latency[1], watch_latency[2]));
    drain();

    // a leaving entry and a dropped flit on one channel at one edge
    watch_reset();
    watch_flit[0] = new_flit(PORT_WEST, 0, dest_at(5, 3, 0), 1'b1);
    watch_flit[1] = new_flit(PORT_WEST, 0, dest_at(1, 3, 0), 1'b1);
    credit_log_port = PORT_WEST;
    credit_log_vc = 0;
    credit_log_count = 0;
    queue_item(PORT_WEST, watch_flit[0], 0, 0, 1'b0);
    queue_item(PORT_WEST, watch_flit[1], 0, 1, 1'b0);
    step(30);
    credit_log_port = -1;
    if (watch_accept[1] != watch_accept[0] + 2)
      fail("bench: dropped flit not offered two edges after the leaving one");
    if (watch_latency[0] != 4)
      fail($sformatf("drop next to a departure: F left %0d cycles after its edge, expected 4", watch_latency[0]));
    if (credit_log_count != 2 || credit_log[0] != watch_accept[0] + 4 || credit_log[1] != watch_accept[0] + 5)
      fail($sformatf("drop next to a departure: %0d credits on west channel 0, first %0d and %0d cycles after edge 1, expected after edges 4 and 5",
                     credit_log_count, credit_log[0] - watch_accept[0], credit_log[1] - watch_accept[0]));
    drain();
    check_status("error status after the model cases");
    check_counts("error counts after the model cases");
  endtask

  task automatic run_random();
    int phases;
    int limit;
    int draw [6];
    limit = default_limit();
    // one draw per statement, because argument order is free in the language
    draw[0] = 3 + rand_range(5);
    draw[1] = 3 + rand_range(5);
    draw[2] = rand_range(draw[0] + 1);
    draw[3] = rand_range(draw[1] + 1);
    draw[4] = rand_range(2);
    draw[5] = rand_range(2);
    set_config(draw[2], draw[3], draw[4], draw[5], draw[0], draw[1]);
    $display("random configuration: x %0d y %0d z %0d x_west %0d mesh %0dx%0d", cfg.x, cfg.y, cfg.z, cfg.x_west,
             cfg.cols_m1 + 1, cfg.rows_m1 + 1);
    idle_noise = 1'b1;
    for (int p = 0; p < PORT_N; p++)
      gen(p, ALL_PORTS, 4'hF, 20 + rand_range(80), -1, 5, 5);
    phases = 12;
    for (int phase = 0; phase < phases; phase++) begin
      for (int o = 0; o < PORT_N; o++) begin
        int choice;
        choice = rand_range(10);
        rcv_mode[o] = (choice < 2) ? RCV_STALL : (choice < 4) ? RCV_SLOW : (choice < 8) ? RCV_RANDOM : RCV_FAST;
        rcv_delay[o] = rand_range(20);
        rcv_period[o] = 1 + rand_range(4);
      end
      for (int p = 0; p < PORT_N; p++)
        gen_pct[p] = 20 + rand_range(81);
      if (phase == 5) begin
        for (int v = 0; v < 3; v++)
          draw[v] = 1 + rand_range(limit);
        write_limits(draw[0], draw[1], draw[2], 31);
      end
      if (phase == 9)
        write_limits(limit, limit, limit, limit);
      step(150 + rand_range(100));
    end
    drain(4000);
    idle_noise = 1'b0;
  endtask

  // MAIN SEQUENCE
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'(seed);
    foreach (test_name[i])
      rng_state = mix64(rng_state ^ 64'(test_name[i]));
    rng_state = mix64(rng_state + 64'h9E3779B97F4A7C15);
    sequence_rng_state = mix64(rng_state ^ 64'hD1B54A32D192ED03);
    for (int i = 0; i < 4; i++)
      void'(rand32());

    for (int p = 0; p < PORT_N; p++) begin
      rx_valid[p] = 1'b0;
      rx_vc[p] = '0;
      rx_flit[p] = '0;
      tx_credit[p] = '0;
      drv_valid[p] = 1'b0;
      drv_vc[p] = '0;
      drv_flit[p] = '0;
      drv_credit[p] = '0;
      seq_next[p] = 0;
      gen_on[p] = 1'b0;
      gen_pct[p] = 0;
      gen_left[p] = 0;
      gen_vcs[p] = '0;
      gen_outs[p] = '0;
      gen_drop_pct[p] = 0;
      gen_parity_pct[p] = 0;
      gen_vc_next[p] = 0;
      rcv_mode[p] = RCV_FAST;
      rcv_delay[p] = 0;
      rcv_period[p] = 1;
      acc_count[p] = 0;
      out_count[p] = 0;
      last_depart[p] = 0;
      pending_since[p] = 0;
      starve_worst[p] = 0;
      starve_flagged[p] = 1'b0;
      inj_parity[p] = 0;
      inj_illegal[p] = 0;
      tx_seen[p] = 1'b0;
      tx_last_vc[p] = '0;
      tx_last_flit[p] = '0;
      snd_cap[p] = input_capacity(p, hol_depth);
      for (int v = 0; v < VC_N; v++) begin
        snd_credit[p][v] = snd_cap[p];
        sq_head[p][v] = 0;
        sq_size[p][v] = 0;
        eq_head[p][v] = 0;
        eq_size[p][v] = 0;
        rq_head[p][v] = 0;
        rq_size[p][v] = 0;
        credit_inject[p][v] = 1'b0;
        check_limit[p][v] = output_capacity(p, hol_depth);
      end
      for (int o = 0; o < PORT_N; o++)
        pair_count[p][o] = 0;
    end
    for (int v = 0; v < VC_N; v++)
      wrap_credits[v] = 0;
    watch_reset();
    for (int i = 0; i < 8; i++)
      credit_log[i] = 0;
    cfg = make_cfg(0, 0, 0, 0, 7, 7);
    build_dest_tables();

    // power-up reset of both domains, with a falling edge for the asynchronous assertion
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    step(2);
    xcheck_on = 1'b1;
    #1.7;
    presetn = 1'b1;
    step(3);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    step(10);
    read_id();
    check_reset_values("reset values");
    apb_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after reset");

    $display("run %s, seed %0d, clock period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "single_channel": run_single_channel();
      "local_port": run_local_port();
      "backed_up_routes": run_backed_up_routes();
      "contention": run_contention();
      "bad_headers": run_errors();
      "credit_limit": run_credit_limit();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "error_counts": run_error_counts();
      "die_flip": run_die_flip();
      "random": begin
        run_counterexamples();
        run_random();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    check_status("error status at the end");
    check_counts("error counts at the end");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #40000;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
