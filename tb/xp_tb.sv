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

  // output arbiter order and the burst under check
  lrg_order_t lrg_order [PORT_N];
  int burst_out = -1;
  int burst_pair [PORT_N];
  int burst_size = 0;
  int burst_seen = 0;
  int burst_start = 0;

  // departures on one output, in order
  localparam int DEPART_LOG = 16;
  int depart_port = -1;
  int depart_src [DEPART_LOG];
  int depart_vc [DEPART_LOG];
  int depart_count = 0;

  // core reset in scan mode
  bit release_next = 1'b0;
  int first_latency = -1;

  // APB register contents as written
  logic [31:0] coord_model = '0;
  logic [31:0] mesh_model = 32'h77;
  logic [31:0] limit_model = '0;
  int apb_last_waits = 0;

  // die wrapper: flits outside the scoreboard and cell coverage
  bit vert_echo = 1'b0;
  bit raw_expect_on = 1'b0;
  logic [FLIT_W-1:0] raw_expect_flit;
  logic [VC_W-1:0] raw_expect_vc;
  int raw_expect_count = 0;
  logic [WRAP_CELLS-1:0] wrap_seen_one = '0;
  logic [WRAP_CELLS-1:0] wrap_seen_zero = '0;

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
      if (scan_mode ? (rst_n || !release_next) : (!rst_n || rst_high_edges != 2))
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
    // In scan mode both skip the synchronizer and offer it before the first edge.
    if (!release_next && !(rst_n && (scan_mode || rst_high_edges >= 2))) begin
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
    if (src == first_port && tag_seq(flit) == first_seq)
      first_latency = latency;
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

  // OUTPUT ARBITER ORDER
  // Every departure is a grant of its output, so the pins give each arbiter's order.
  // Within a burst the refused pairs ask again every second cycle, so they leave
  // two cycles apart in the order that held when the burst arrived.
  function automatic void lrg_note(int o, int src, int vc);
    int pair;
    pair = VC_N * src + vc;
    if (o == burst_out) begin
      if (burst_seen >= burst_size)
        fail($sformatf("arbiter order: %s output sent a flit from %s channel %0d after its burst of %0d", port_name(o),
                       port_name(src), vc, burst_size));
      else if (pair != burst_pair[burst_seen])
        fail($sformatf("arbiter order: %s output granted %s channel %0d as number %0d of its burst, expected %s channel %0d",
                       port_name(o), port_name(src), vc, burst_seen + 1, port_name(burst_pair[burst_seen] / VC_N),
                       burst_pair[burst_seen] % VC_N));
      else if (cycle - burst_start != PIN_LATENCY + 2 * burst_seen)
        fail($sformatf("arbiter order: %s output sent number %0d of its burst %0d cycles after arrival, expected %0d",
                       port_name(o), burst_seen + 1, cycle - burst_start, PIN_LATENCY + 2 * burst_seen));
      burst_seen++;
    end
    lrg_order[o] = lrg_after_grant(lrg_order[o], pair);
  endfunction

  function automatic void receiver(int o);
    int vc;
    int occupancy;
    drv_credit[o] = '0;
    if (!(wrap_mode && o == PORT_VERT) || vert_echo)
      hold_check(o);
    if (!rst_n) begin
      for (int v = 0; v < VC_N; v++)
        rq_size[o][v] = 0;
      return;
    end
    // raw flits from the local input to the bond are credited at once
    if (wrap_mode && o == PORT_VERT) begin
      if (vert_echo && tx_valid[o] === 1'b1) begin
        lrg_note(o, PORT_LOCAL, int'(tx_vc[o]));
        drv_credit[o][tx_vc[o]] = 1'b1;
      end
      return;
    end

    if (tx_valid[o] === 1'b1) begin
      vc = int'(tx_vc[o]);
      if (raw_expect_on && o == PORT_LOCAL) begin
        raw_expect_count++;
        if (raw_expect_count > 1)
          fail("wrp_intest: the flit from the update flops reached the local port twice");
        else if (tx_vc[o] !== raw_expect_vc)
          fail($sformatf("wrp_intest: flit from the update flops left on channel %0d, expected %0d", vc, raw_expect_vc));
        else if (tx_flit[o] !== raw_expect_flit)
          for (int i = 0; i < FLIT_W; i++)
            if (tx_flit[o][i] !== raw_expect_flit[i]) begin
              fail($sformatf("wrp_intest: bit %0d of the flit from the update flops left as %b", i, tx_flit[o][i]));
              break;
            end
        lrg_note(o, PORT_VERT, vc);
      end else begin
        if (tag_valid(tx_flit[o]))
          lrg_note(o, tag_src(tx_flit[o]), vc);
        if (o == depart_port && depart_count < DEPART_LOG) begin
          depart_src[depart_count] = tag_src(tx_flit[o]);
          depart_vc[depart_count] = vc;
          depart_count++;
        end
        match(o);
      end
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
      wrap_snapshot = bond_pins();
      wrap_snapped = 1'b1;
    end

    for (int o = 0; o < PORT_N; o++)
      receiver(o);
    if (!rst_n)
      for (int o = 0; o < PORT_N; o++)
        lrg_order[o] = lrg_initial();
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
  // edge, so the bench never races the register block at the rising edge. One
  // process runs every transfer, so that each call site holds only a request.
  bit apb_request = 1'b0;
  bit apb_done = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  logic [3:0] apb_request_strb;
  logic [31:0] apb_result_rdata;
  logic apb_result_slverr;
  bit apb_request_readback = 1'b0;

  initial forever begin
    int waited;
    wait (apb_request);
    waited = 0;
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_addr;
    apb_pwdata = apb_request_wdata;
    apb_pstrb = apb_request_strb;
    apb_pprot = rand32();
    @(posedge pclk);
    #0.5;
    apb_penable = 1'b1;
    @(negedge pclk);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h never completed", apb_request_write ? "write" : "read", apb_request_addr));
        break;
      end
      @(negedge pclk);
    end
    apb_last_waits = waited;
    apb_result_rdata = apb_prdata;
    apb_result_slverr = apb_pslverr;
    if (!apb_request_write && $isunknown(apb_result_rdata))
      fail($sformatf("APB read of 0x%03h returned unknown bits", apb_request_addr));
    @(posedge pclk);
    #0.5;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_request_readback)
      config_readback();
    apb_done = 1'b1;
    wait (!apb_request);
    apb_done = 1'b0;
  end

  // REGISTER MODEL
  function automatic logic [31:0] field_mask(logic [11:0] addr);
    case (addr[11:2])
      REG_COORD[11:2]: return 32'h0000_1177;
      REG_MESH[11:2]: return 32'h0000_0077;
      REG_CREDIT_LIMIT[11:2]: return 32'h1F1F_1F1F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_model(logic [11:0] addr);
    case (addr[11:2])
      REG_COORD[11:2]: return coord_model;
      REG_MESH[11:2]: return mesh_model;
      REG_CREDIT_LIMIT[11:2]: return limit_model;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_register_model();
    int limit;
    limit = default_limit();
    coord_model = '0;
    mesh_model = 32'h77;
    limit_model = limit_word(limit, limit, limit, limit);
  endfunction

  always @(negedge presetn)
    reset_register_model();

  // Every write is followed by a read of all three configuration registers, so
  // a stuck bit in any stored field, or a write that reaches the wrong one, shows at once.
  task automatic config_readback();
    logic [31:0] mask;
    logic [31:0] readback;
    logic [11:0] check_addr;
    mask = field_mask(apb_request_addr);
    if (apb_result_slverr !== 1'b0)
      mask = '0;
    for (int b = 0; b < 4; b++)
      if (!apb_request_strb[b])
        mask[8*b +: 8] = 8'h00;
    case (apb_request_addr[11:2])
      REG_COORD[11:2]: coord_model = (coord_model & ~mask) | (apb_request_wdata & mask);
      REG_MESH[11:2]: mesh_model = (mesh_model & ~mask) | (apb_request_wdata & mask);
      default: limit_model = (limit_model & ~mask) | (apb_request_wdata & mask);
    endcase
    check_addr = REG_COORD;
    while (check_addr <= REG_CREDIT_LIMIT) begin
      @(posedge pclk);
      #0.5;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = check_addr;
      @(posedge pclk);
      #0.5;
      apb_penable = 1'b1;
      @(negedge pclk);
      while (apb_pready !== 1'b1)
        @(negedge pclk);
      readback = apb_prdata;
      if (apb_pslverr !== 1'b0 || readback !== register_model(check_addr))
        fail($sformatf("register 0x%03h reads 0x%08h after writing 0x%08h to 0x%03h, expected 0x%08h", check_addr,
                       readback, apb_request_wdata, apb_request_addr, register_model(check_addr)));
      @(posedge pclk);
      #0.5;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      check_addr = check_addr + 12'h4;
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic slverr);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_request_strb = strb;
    apb_request_readback = write;
    apb_request = 1'b1;
    wait (apb_done);
    rdata = apb_result_rdata;
    slverr = apb_result_slverr;
    apb_request = 1'b0;
    wait (!apb_done);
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
    reset_register_model();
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
  // The poison flit is offered in the last cycle that the core must ignore. In scan
  // mode the core acts at the first edge after rst_n rises, so the partners offer
  // their first flits before that edge, while rst_n is still low.
  task automatic core_reset(int cycles, int poison = -1, bit queue_first = 1'b0);
    step(1);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    flush_expectations();
    if (queue_first)
      queue_first_flits();
    step(cycles);
    if (poison >= 0) begin
      poison_flit = make_flit(rand_bits(), poison, 0, 16'hFFFF, KIND_POISON, '0, 1'b1);
      poison_port = poison;
      poison_sent = 1'b0;
      @(posedge clk);
      @(negedge clk);
    end
    if (scan_mode) begin
      release_next = 1'b1;
      @(posedge clk);
      @(negedge clk);
    end
    #(period_ns / 8.0);
    rst_n = 1'b1;
    release_next = 1'b0;
    if (poison >= 0 && !poison_sent)
      fail("bench: poison flit was not offered");
  endtask

  // One flit on each of the first three legal outputs of every port, offered
  // in the first cycles that the core accepts after a reset.
  task automatic queue_first_flits();
    for (int p = 0; p < PORT_N; p++) begin
      int queued;
      queued = 0;
      for (int o = 0; o < PORT_N; o++)
        if (legal_count[p][o] > 0 && queued < 3) begin
          queue_legal(p, o, queued);
          queued++;
        end
    end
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

    // every output and channel fills exactly to its capacity behind a stalled partner
    for (int o = 0; o < PORT_N; o++) begin
      int feeders [PORT_N];
      int count;
      int level;
      count = feeders_of(o, feeders);
      level = limit_in_force(o, hol_depth, default_limit());
      rcv_mode[o] = RCV_STALL;
      for (int v = 0; v < VC_N; v++)
        for (int i = 0; i < level + 2; i++)
          queue_legal(feeders[v % count], o, v);
      step(150);
      for (int v = 0; v < VC_N; v++)
        expect_occupancy(o, v, level, "output filled behind a stalled partner");
      drain();
    end
  endtask

  // One flit from each input in burst_input, on its channel in burst_vc, reaches
  // the input registers at one edge, all for output o. They must leave in the
  // order of the output's arbiter at that edge.
  int burst_input [PORT_N];
  int burst_vc [PORT_N];

  task automatic run_burst(int o, int members);
    int ranks [PORT_N];
    for (int i = 0; i < members; i++) begin
      burst_pair[i] = VC_N * burst_input[i] + burst_vc[i];
      ranks[i] = lrg_rank(lrg_order[o], burst_pair[i]);
      queue_legal(burst_input[i], o, burst_vc[i]);
    end
    for (int i = 0; i < members; i++)
      for (int j = i + 1; j < members; j++)
        if (ranks[j] < ranks[i]) begin
          int swap;
          swap = ranks[i];
          ranks[i] = ranks[j];
          ranks[j] = swap;
          swap = burst_pair[i];
          burst_pair[i] = burst_pair[j];
          burst_pair[j] = swap;
        end
    burst_size = members;
    burst_seen = 0;
    burst_start = cycle + 2;
    burst_out = o;
    for (int waited = 0; waited < 40 && burst_seen < burst_size; waited++)
      step(1);
    step(1);
    if (burst_seen < burst_size)
      fail($sformatf("arbiter order: %s output sent %0d of a burst of %0d flits", port_name(o), burst_seen, burst_size));
    burst_out = -1;
  endtask

  function automatic int feeders_of(int o, output int feeders [PORT_N]);
    int count;
    count = 0;
    for (int p = 0; p < PORT_N; p++)
      if (p != o && legal_count[p][o] > 0) begin
        feeders[count] = p;
        count++;
      end
    return count;
  endfunction

  // Every (input, channel) pair of every output is granted alone and then meets
  // one pair of each other input, every channel of which takes a turn. The lone
  // grant must put it behind all of them, which checks each bit of the order.
  task automatic arbiter_sweep();
    int feeders [PORT_N];
    int count;
    all_receivers(RCV_FAST);
    for (int o = 0; o < PORT_N; o++) begin
      count = feeders_of(o, feeders);
      for (int f = 0; f < count; f++)
        for (int vc = 0; vc < VC_N; vc++)
          for (int turn = 0; turn < VC_N; turn++) begin
            burst_input[0] = feeders[f];
            burst_vc[0] = vc;
            run_burst(o, 1);
            for (int k = 1; k < count; k++) begin
              burst_input[k] = feeders[(f + k) % count];
              burst_vc[k] = (vc + turn + k) % VC_N;
            end
            run_burst(o, count);
          end
    end
    drain();
  endtask

  // Random subsets of at least two inputs on random channels.
  task automatic arbiter_bursts(int rounds);
    int feeders [PORT_N];
    int count;
    int members;
    all_receivers(RCV_FAST);
    for (int round = 0; round < rounds; round++)
      for (int k = 0; k < PORT_N; k++) begin
        int o;
        o = (k + round) % PORT_N;
        count = feeders_of(o, feeders);
        members = 0;
        for (int i = 0; i < count; i++)
          if (count <= 2 || rand_range(4) != 0) begin
            burst_input[members] = feeders[i];
            members++;
          end
        if (members < 2) begin
          burst_input = feeders;
          members = count;
        end
        for (int i = 0; i < members; i++)
          burst_vc[i] = rand_range(VC_N);
        run_burst(o, members);
      end
    drain();
  endtask

  task automatic run_contention();
    int share;
    set_config(3, 3, 0, 0, 7, 7);
    starve_bound = 64;

    // arbiter order from reset: every pair, then random bursts
    arbiter_sweep();
    arbiter_bursts(20);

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

    // arbiter order after the traffic above
    arbiter_bursts(20);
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

    // every bit of every limit field, each limit seen on a stalled link
    for (int r = 0; r < 4; r++) begin
      int values [4] = '{5, 10, 21, 26};
      int limits [VC_N];
      for (int v = 0; v < VC_N; v++)
        limits[v] = values[(r + v) % 4];
      write_limits(limits[0], limits[1], limits[2], limits[3]);
      rcv_mode[PORT_EAST] = RCV_STALL;
      for (int v = 0; v < VC_N; v++)
        for (int i = 0; i < cap + 2; i++)
          queue_legal(PORT_WEST, PORT_EAST, v);
      step(250);
      for (int v = 0; v < VC_N; v++)
        expect_occupancy(PORT_EAST, v, limit_in_force(PORT_EAST, hol_depth, limits[v]),
                         $sformatf("stalled east link with limits %0d %0d %0d %0d", limits[0], limits[1], limits[2],
                                   limits[3]));
      write_limits(cap, cap, cap, cap);
      drain();
    end

    channel_round_robin(18);
  endtask

  // One input's channels wait behind a limit of 0 and become eligible together
  // when the limit returns. The input picks them round robin from the channel
  // of its last pick, which idle cycles must not move. Every input takes a turn.
  task automatic channel_round_robin(int cases);
    int cap;
    int p;
    int o;
    int last;
    logic [VC_N-1:0] waiting;
    int expected [VC_N];
    int count;
    cap = default_limit();
    all_receivers(RCV_FAST);
    for (int c = 0; c < cases; c++) begin
      p = c % PORT_N;
      o = rand_range(PORT_N);
      while (legal_count[p][o] == 0)
        o = (o + 1) % PORT_N;
      last = rand_range(VC_N);
      waiting = 4'(rand32());
      while ($countones(waiting) < 2)
        waiting = 4'(rand32());
      queue_legal(p, o, last);
      step(12 + rand_range(8));
      write_limits(0, 0, 0, 0);
      for (int v = 0; v < VC_N; v++)
        if (waiting[v])
          queue_legal(p, o, v);
      step(10 + rand_range(30));
      depart_port = o;
      depart_count = 0;
      write_limits(cap, cap, cap, cap);
      step(20);
      depart_port = -1;
      count = 0;
      while (waiting != '0) begin
        last = rr_next(last, waiting);
        expected[count] = last;
        waiting[last] = 1'b0;
        count++;
      end
      if (depart_count != count)
        fail($sformatf("channel round robin: %0d flits from %s left on %s, %0d were waiting", depart_count,
                       port_name(p), port_name(o), count));
      else
        for (int i = 0; i < count; i++)
          if (depart_src[i] != p || depart_vc[i] != expected[i]) begin
            fail($sformatf("channel round robin: departure %0d from the %s input is channel %0d, expected %0d",
                           i + 1, port_name(p), depart_vc[i], expected[i]));
            break;
          end
      drain();
    end
  endtask

  task automatic run_core_reset();
    bit snap_done;
    int snap_cycle;
    int release_cycle;
    int limit;
    int latency_normal;
    string mode;
    limit = default_limit();
    set_config(4, 2, 1, 0, 6, 5);
    write_limits(limit, limit, 10, limit);

    // the third round bypasses the reset synchronizer with scan_mode
    latency_normal = -1;
    for (int round = 0; round < 3; round++) begin
      scan_mode = (round == 2);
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
      // first flits in the first cycle the ports accept, one of them watched
      first_port = (round == 1) ? PORT_VERT : PORT_EAST;
      first_left = 1'b0;
      first_latency = -1;
      first_mark = 1'b1;
      // Generated traffic pauses around the release, so the first flits meet the
      // same traffic in every round and their latencies can be compared.
      for (int p = 0; p < PORT_N; p++)
        gen_on[p] = 1'b0;
      core_reset(40, (round == 1) ? PORT_LOCAL : PORT_WEST, 1'b1);
      release_cycle = cycle;
      if (snap_done && snap_cycle < release_cycle)
        fail("snapshot write completed while rst_n was asserted");
      rcv_mode[PORT_NORTH] = RCV_RANDOM;
      step(30);
      for (int p = 0; p < PORT_N; p++)
        gen_on[p] = 1'b1;
      step(270);
      mode = scan_mode ? " in scan mode" : "";
      if (!first_left)
        fail($sformatf("core reset%s: the %s flit offered in the first cycle the core accepts was not delivered", mode,
                       port_name(first_port)));
      $display("core reset round %0d%s: first %s flit left %0d cycles after it was taken", round, mode,
               port_name(first_port), first_latency);
      if (round == 0)
        latency_normal = first_latency;
      else if (round == 2 && first_latency != latency_normal)
        fail($sformatf("core reset in scan mode: first east flit left %0d cycles after it was taken, %0d without scan mode",
                       first_latency, latency_normal));
      wait (snap_done);
      drain();
    end
    scan_mode = 1'b0;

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
    int normal_waits;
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
    apb_access(1'b1, REG_MESH, 32'h0000_0035, 4'b1110, rdata, slverr);
    apb_expect(REG_MESH, 32'h0000_0077, "MESH after a write without byte 0");
    apb_access(1'b1, REG_MESH, 32'hFFFF_FF35, 4'b0001, rdata, slverr);
    apb_expect(REG_MESH, 32'h0000_0035, "MESH after a write of byte 0 alone");
    apb_access(1'b1, REG_MESH, 32'h0000_0077, 4'b0001, rdata, slverr);
    apb_expect(REG_MESH, 32'h0000_0077, "MESH written back with byte 0 alone");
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

    register_sweep();

    // presetn in scan mode, which bypasses the synchronizer: an access right after
    // the release takes no longer than one in normal operation
    apb_read(REG_ID, rdata);
    normal_waits = apb_last_waits;
    apb_write(REG_MESH, 32'h0000_0035);
    scan_mode = 1'b1;
    step(3);
    #1.3;
    presetn = 1'b0;
    for (int i = 0; i < 3; i++) begin
      @(negedge pclk);
      if (apb_pready !== 1'b0)
        fail("apb_pready is not low while presetn is asserted in scan mode");
    end
    #4.1;
    presetn = 1'b1;
    apb_access(1'b0, REG_ID, '0, 4'h0, rdata, slverr);
    if (slverr !== 1'b0 || rdata[31:8] !== ID_CODE)
      fail($sformatf("first access after presetn in scan mode read ID 0x%08h, pslverr %b", rdata, slverr));
    if (apb_last_waits != normal_waits)
      fail($sformatf("first access after presetn in scan mode waited %0d cycles, %0d in normal operation",
                     apb_last_waits, normal_waits));
    check_reset_values("registers after presetn in scan mode");
    repeat (3) @(posedge pclk);
    scan_mode = 1'b0;
    set_config(1, 6, 0, 0, 7, 7);
    uncontended_phase(1'b0);
  endtask

  // Every bit of every configuration field is written as 0 and as 1, and each
  // write is read back. The values are 5, 10, 21 and 26 in turn, then all ones
  // (a limit of 31, which is clamped in use) and all zeros.
  task automatic register_sweep();
    int values [4] = '{5, 10, 21, 26};
    int limit;
    limit = default_limit();
    for (int r = 0; r < 4; r++)
      apb_write(REG_CREDIT_LIMIT, limit_word(values[r], values[(r + 1) % 4], values[(r + 2) % 4], values[(r + 3) % 4]));
    apb_write(REG_CREDIT_LIMIT, 32'hFFFF_FFFF);
    apb_write(REG_CREDIT_LIMIT, 32'h0);
    apb_write(REG_COORD, coord_word(make_cfg(5, 2, 1, 0, 7, 7)));
    apb_write(REG_COORD, coord_word(make_cfg(2, 5, 0, 1, 7, 7)));
    apb_write(REG_COORD, 32'hFFFF_FFFF);
    apb_write(REG_COORD, 32'h0);
    apb_write(REG_MESH, mesh_word(make_cfg(0, 0, 0, 0, 5, 2)));
    apb_write(REG_MESH, mesh_word(make_cfg(0, 0, 0, 0, 2, 5)));
    apb_write(REG_MESH, 32'hFFFF_FFFF);
    apb_write(REG_MESH, 32'h0);
    apb_write(REG_CREDIT_LIMIT, limit_word(limit, limit, limit, limit));
    set_config(cfg.x, cfg.y, cfg.z, cfg.x_west, cfg.cols_m1, cfg.rows_m1);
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
    count_reads_across_reset();
    count_reads_after_short_reset();
  endtask

  // A count read decoded a few ns after rst_n falls still sees the snapshot,
  // since the pclk side clears it only once the reset has passed its
  // synchronizer. Later reads, and reads after the reset, see 0.
  task automatic count_reads_across_reset();
    logic [31:0] rdata;
    int snapshot [PORT_N];
    int watched;
    watched = -1;
    for (int p = 0; p < PORT_N; p++) begin
      snapshot[p] = (inj_parity[p] > 16'hFFFF) ? 16'hFFFF : inj_parity[p];
      if (watched < 0 && snapshot[p] != 0)
        watched = p;
    end
    if (watched < 0)
      fail("bench: no parity error was counted before the core reset");

    // The read's transfer is decoded at the second pclk edge from here, and
    // rst_n falls 3 to 5 ns before that edge, past several clk edges.
    @(negedge pclk);
    fork
      begin
        @(posedge pclk);
        #5.5;
        core_reset(1000);
      end
    join_none
    apb_read(REG_PARITY_CNT0 + 4 * watched, rdata);
    if (rst_n)
      fail("bench: rst_n was not asserted when the count read was decoded");
    if (rdata !== 32'(snapshot[watched]))
      fail($sformatf("count read decoded just after rst_n fell: parity count of %s reads %0d, the snapshot held %0d",
                     port_name(watched), rdata, snapshot[watched]));
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < PORT_N; p++) begin
        apb_read((k == 0 ? REG_PARITY_CNT0 : REG_ILLEGAL_CNT0) + 4 * p, rdata);
        if (rst_n)
          fail("bench: rst_n rose before the counts were read in the core reset");
        else if (rdata !== 32'h0)
          fail($sformatf("count read while rst_n is asserted: %s count of %s reads %0d", k == 0 ? "parity" : "illegal",
                         port_name(p), rdata));
      end
    wait (rst_n);
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < PORT_N; p++)
        apb_expect((k == 0 ? REG_PARITY_CNT0 : REG_ILLEGAL_CNT0) + 4 * p, 32'h0,
                   "count read after a core reset, before any snapshot");
    check_counts("error counts after the reset");
  endtask

  // A core reset of a few clk cycles with no rising pclk edge inside it
  // resets the core, so it also clears the pclk snapshot: a count read 10
  // pclk cycles later, with no new snapshot, returns 0. The same pulse on
  // both resets, as at a short power-up, does the same.
  realtime last_pclk_rise = 0.0;
  always @(posedge pclk) last_pclk_rise = $realtime;

  task automatic count_reads_after_short_reset();
    logic [31:0] rdata;
    int snapshot;
    int waited;
    realtime rise_before;
    string what;
    for (int both = 0; both < 2; both++) begin
      if (both)
        what = "reset of both domains";
      else
        what = "core reset";
      for (int p = 0; p < PORT_N; p++)
        gen(p, ALL_PORTS, 4'hF, 100, 20, 0, 100);
      waited = 0;
      while (!bench_idle() && waited < 3000) begin
        step(1);
        waited++;
      end
      drain();
      apb_write(REG_CNT_SNAP, 32'h1);
      for (int p = 0; p < PORT_N; p++) begin
        snapshot = (inj_parity[p] > 16'hFFFF) ? 16'hFFFF : inj_parity[p];
        apb_read(REG_PARITY_CNT0 + 4 * p, rdata);
        if (snapshot == 0)
          fail($sformatf("bench: no parity error was counted on %s before the short reset", port_name(p)));
        if (rdata !== 32'(snapshot))
          fail($sformatf("snapshot before a short reset: parity count of %s reads %0d, %0d injected",
                         port_name(p), rdata, snapshot));
      end

      // rst_n falls 0.5 to 1.5 ns after a rising pclk edge and rises about
      // 3 ns later, some 5 ns before the next one.
      @(posedge pclk);
      #0.2;
      rise_before = last_pclk_rise;
      fork
        core_reset(3);
        if (both) begin
          #1.6;
          presetn = 1'b0;
          #1.4;
          presetn = 1'b1;
        end
      join
      if (last_pclk_rise != rise_before)
        fail("bench: a rising pclk edge fell inside the short reset");
      repeat (10) @(posedge pclk);
      for (int k = 0; k < 2; k++)
        for (int p = 0; p < PORT_N; p++) begin
          apb_read((k == 0 ? REG_PARITY_CNT0 : REG_ILLEGAL_CNT0) + 4 * p, rdata);
          if (rdata !== 32'h0)
            fail($sformatf("count read after a short %s, no new snapshot: %s count of %s reads %0d", what,
                           k == 0 ? "parity" : "illegal", port_name(p), rdata));
        end
      if (both)
        set_config(3, 3, 0, 0, 5, 5);
      check_counts({"error counts after a short ", what});
    end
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

  // DIE WRAPPER CELLS
  // Chain positions: 0 rx_valid, 1-2 rx_vc, 3-322 rx_flit, 323-326 tx_credit (inward),
  // 327 tx_valid, 328-329 tx_vc, 330-649 tx_flit, 650-653 rx_credit (outward).
  localparam int WRAP_TX_CREDIT = 323;
  localparam int WRAP_OUTWARD = 327;

  function automatic logic [WRAP_CELLS-1:0] bond_pins();
    return {rx_credit[4], tx_flit[4], tx_vc[4], tx_valid[4], tx_credit[4], rx_flit[4], rx_vc[4], rx_valid[4]};
  endfunction

  function automatic bit extest_check(logic [WRAP_CELLS-1:0] expected, string what);
    logic [WRAP_CELLS-1:0] pins;
    pins = bond_pins();
    for (int i = WRAP_OUTWARD; i < WRAP_CELLS; i++)
      if (pins[i] !== expected[i]) begin
        fail($sformatf("wrp_extest %s: bond output of cell %0d is %b, its update flop holds %b", what, i, pins[i],
                       expected[i]));
        return 1'b0;
      end
    return 1'b1;
  endfunction

  // Captures at the next edge, shifts the chain out and compares every cell with its pin.
  task automatic wrapper_capture(string what);
    logic [WRAP_CELLS-1:0] seen;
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
    if (!wrap_snapped) begin
      fail("bench: capture edge not seen");
      return;
    end
    wrap_seen_one = wrap_seen_one | wrap_snapshot;
    wrap_seen_zero = wrap_seen_zero | ~wrap_snapshot;
    if (seen !== wrap_snapshot)
      for (int i = 0; i < WRAP_CELLS; i++)
        if (seen[i] !== wrap_snapshot[i]) begin
          fail($sformatf("wrapper capture %s: cell %0d shifted out %b, pin was %b", what, i, seen[i],
                         wrap_snapshot[i]));
          break;
        end
  endtask

  // Drives the bond inputs for the next edge only. A valid flit must be one
  // that the vertical input drops, and is counted as such.
  task automatic force_bond_inputs(logic valid, logic [VC_W-1:0] vc, logic [FLIT_W-1:0] flit,
                                   logic [VC_N-1:0] credit);
    rx_valid[PORT_VERT] = valid;
    rx_vc[PORT_VERT] = vc;
    rx_flit[PORT_VERT] = flit;
    tx_credit[PORT_VERT] = credit;
    if (valid) begin
      if (route_flit(PORT_VERT, flit, cfg) != ROUTE_ILLEGAL)
        fail("bench: a forced bond flit would be forwarded");
      inj_illegal[PORT_VERT]++;
      status_expect[8 + PORT_VERT] = 1'b1;
      if (!parity_ok(flit)) begin
        inj_parity[PORT_VERT]++;
        status_expect[PORT_VERT] = 1'b1;
      end
    end
    // a credit with nothing outstanding on the vertical output
    if (credit != '0)
      status_expect[16 + PORT_VERT] = 1'b1;
  endtask

  // A flit outside the scoreboard on the local input for one cycle, on a sender credit.
  task automatic raw_local_flit(logic [FLIT_W-1:0] flit, int vc);
    rx_valid[PORT_LOCAL] = 1'b1;
    rx_vc[PORT_LOCAL] = vc[1:0];
    rx_flit[PORT_LOCAL] = flit;
    snd_credit[PORT_LOCAL][vc]--;
  endtask

  // Header for the given destination with good parity over random data bits.
  function automatic logic [FLIT_W-1:0] flit_to(int x, int y, int z);
    logic [FLIT_W-1:0] flit;
    flit = rand_bits();
    flit[DST_X_LSB +: 3] = x[2:0];
    flit[DST_Y_LSB +: 3] = y[2:0];
    flit[DST_Z_BIT] = z[0];
    return set_parity(flit, 1'b1);
  endfunction

  // Every cell captures its pin at 0 and at 1. The bond outputs carry a flit and
  // its complement, which the configurations (3,3,0) and (4,4,1) both send to
  // the bond because their vertical destinations are complements as well.
  task automatic wrapper_pin_captures();
    logic [FLIT_W-1:0] base;
    logic [FLIT_W-1:0] ones;
    int waited;
    base = flit_to(3, 3, 1);
    ones = '1;
    wrap_mode = 1'b1;
    vert_echo = 1'b1;
    for (int side = 0; side < 2; side++) begin
      set_config(3 + side, 3 + side, side, 0, 7, 7);
      raw_local_flit(side ? ~base : base, side ? 2 : 1);
      waited = 0;
      step(1);
      while (tx_valid[PORT_VERT] !== 1'b1 && waited < 30) begin
        step(1);
        waited++;
      end
      if (tx_valid[PORT_VERT] !== 1'b1 || tx_flit[PORT_VERT] !== (side ? ~base : base))
        fail("bench: the flit for the wrapper capture did not reach the bond");
      if (side == 0)
        force_bond_inputs(1'b1, 2'd3, ones, 4'hF);
      else
        force_bond_inputs(1'b0, 2'd0, '0, 4'h0);
      wrapper_capture(side ? "of a complement flit" : "of a flit");
      step(4);
      if (side == 0)
        force_bond_inputs(1'b0, 2'd0, '0, 4'h0);
      else
        force_bond_inputs(1'b0, 2'(rand32()), rand_bits(), 4'h0);
      wrapper_capture("with the bond idle");
    end
    // each credit to the bond, from a dropped flit on its channel
    for (int v = 0; v < VC_N; v++) begin
      force_bond_inputs(1'b1, 2'(v), ones, 4'h0);
      waited = 0;
      step(1);
      while (rx_credit[PORT_VERT][v] !== 1'b1 && waited < 20) begin
        step(1);
        waited++;
      end
      if (rx_credit[PORT_VERT][v] !== 1'b1)
        fail($sformatf("bench: no credit on bond channel %0d for the wrapper capture", v));
      wrapper_capture($sformatf("of a credit on channel %0d", v));
    end
    vert_echo = 1'b0;
    for (int i = 0; i < WRAP_CELLS; i++)
      if (!wrap_seen_one[i] || !wrap_seen_zero[i]) begin
        fail($sformatf("bench: wrapper cell %0d was never captured at %0d", i, wrap_seen_one[i] ? 0 : 1));
        break;
      end
    step(20);
    apb_write(REG_ERR_STATUS, 32'h1 << (16 + PORT_VERT));
    status_expect[16 + PORT_VERT] = 1'b0;
    check_status("error status after the wrapper captures");
  endtask

  // In inward-facing test the core takes every bond input from its update flop,
  // while the shift flops hold the complement.
  task automatic wrapper_intest_cells();
    logic [FLIT_W-1:0] base;
    logic [WRAP_CELLS-1:0] update;
    logic [WRAP_CELLS-1:0] shifted;
    base = flit_to(3, 3, 0);
    for (int side = 0; side < 2; side++) begin
      set_config(3 + side, 3 + side, side, 0, 7, 7);
      update = {rand_bits(), rand_bits(), rand_bits()};
      update[0] = 1'b1;
      update[2:1] = side ? 2'd2 : 2'd1;
      update[322:3] = side ? ~base : base;
      update[326:323] = 4'h0;
      shifted = ~update;
      shifted[0] = 1'b0;
      shifted[326:323] = 4'hF;
      for (int v = 0; v < VC_N; v++)
        wrap_credits[v] = 0;
      wrapper_update(update);
      wrapper_shift(shifted);
      // an update flop that toggles would match on every second edge only
      step(side);
      raw_expect_flit = update[322:3];
      raw_expect_vc = update[2:1];
      raw_expect_count = 0;
      raw_expect_on = 1'b1;
      wrp_intest = 1'b1;
      step(1);
      wrp_intest = 1'b0;
      step(30);
      raw_expect_on = 1'b0;
      if (raw_expect_count != 1)
        fail($sformatf("wrp_intest: %0d flits from the update flops reached the local port, expected one",
                       raw_expect_count));
      for (int v = 0; v < VC_N; v++)
        if (wrap_credits[v] != ((v == int'(update[2:1])) ? 1 : 0))
          fail($sformatf("wrp_intest: %0d credits on bond channel %0d after a flit on channel %0d", wrap_credits[v],
                         v, update[2:1]));
    end
    check_status("error status after inward-facing flits");

    // each credit cell, seen by the vertical output as a credit with nothing outstanding
    for (int v = 0; v < VC_N; v++) begin
      update = '0;
      update[WRAP_TX_CREDIT + v] = 1'b1;
      wrapper_update(update);
      wrapper_shift('0);
      step(v % 2);
      wrp_intest = 1'b1;
      step(1);
      wrp_intest = 1'b0;
      status_expect[16 + PORT_VERT] = 1'b1;
      check_status($sformatf("wrp_intest credit on channel %0d", v));
      apb_write(REG_ERR_STATUS, 32'h1 << (16 + PORT_VERT));
      status_expect[16 + PORT_VERT] = 1'b0;
    end
    check_status("error status after the inward-facing credits");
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

    // chain length: a pattern appears on wrp_so 654 shifts later, every bit of it
    pattern = {rand_bits(), rand_bits(), rand_bits()};
    wrp_shift = 1'b1;
    for (int k = 0; k < 2 * WRAP_CELLS; k++) begin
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
      wrapper_capture("during traffic");
    end
    drain();

    wrapper_pin_captures();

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
    extest_check(pattern, "after the update");
    // the update flops hold while the chain shifts the next pattern in
    wrp_shift = 1'b1;
    for (int k = 0; k < WRAP_CELLS; k++) begin
      wrp_si = ~pattern[WRAP_CELLS - 1 - k];
      step(1);
      if (!extest_check(pattern, "while the chain shifts with wrp_update low"))
        break;
    end
    wrp_shift = 1'b0;
    wrp_si = 1'b0;
    pattern = ~pattern;
    wrp_update = 1'b1;
    step(1);
    wrp_update = 1'b0;
    extest_check(pattern, "after the second update");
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
    wrapper_intest_cells();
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

  // RUN PROCESSES
  // Each run is a process of its own, so the simulator compiles every run as a
  // separate routine rather than one very large one.
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "single_channel") begin
      run_single_channel();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "local_port") begin
      run_local_port();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "backed_up_routes") begin
      run_backed_up_routes();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "contention") begin
      run_contention();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "bad_headers") begin
      run_errors();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "credit_limit") begin
      run_credit_limit();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "error_counts") begin
      run_error_counts();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "die_flip") begin
      run_die_flip();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_go);
    if (test_name == "random") begin
      run_counterexamples();
      run_random();
      run_done = 1'b1;
    end
  end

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
      "workload", "single_channel", "local_port", "backed_up_routes", "contention", "bad_headers", "credit_limit",
      "core_reset", "apb_reset", "error_counts", "die_flip", "random": begin
        run_go = 1'b1;
        wait (run_done);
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
