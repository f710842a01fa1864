// Crosspoint top level with the partitions, local port, crossbar, allocator, registers and resets.
module xp_top
  import xp_pkg::*;
#(
  parameter int CLU_REQ_W = 96,
  parameter int CLU_RDATA_W = 288
) (
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,

  // NORTH LINK
  input  logic                   n_rx_valid,
  input  logic [VC_W-1:0]        n_rx_vc,
  input  logic [FLIT_W-1:0]      n_rx_flit,
  output logic [VC_N-1:0]        n_rx_credit,
  output logic                   n_tx_valid,
  output logic [VC_W-1:0]        n_tx_vc,
  output logic [FLIT_W-1:0]      n_tx_flit,
  input  logic [VC_N-1:0]        n_tx_credit,

  // EAST LINK
  input  logic                   e_rx_valid,
  input  logic [VC_W-1:0]        e_rx_vc,
  input  logic [FLIT_W-1:0]      e_rx_flit,
  output logic [VC_N-1:0]        e_rx_credit,
  output logic                   e_tx_valid,
  output logic [VC_W-1:0]        e_tx_vc,
  output logic [FLIT_W-1:0]      e_tx_flit,
  input  logic [VC_N-1:0]        e_tx_credit,

  // SOUTH LINK
  input  logic                   s_rx_valid,
  input  logic [VC_W-1:0]        s_rx_vc,
  input  logic [FLIT_W-1:0]      s_rx_flit,
  output logic [VC_N-1:0]        s_rx_credit,
  output logic                   s_tx_valid,
  output logic [VC_W-1:0]        s_tx_vc,
  output logic [FLIT_W-1:0]      s_tx_flit,
  input  logic [VC_N-1:0]        s_tx_credit,

  // WEST LINK
  input  logic                   w_rx_valid,
  input  logic [VC_W-1:0]        w_rx_vc,
  input  logic [FLIT_W-1:0]      w_rx_flit,
  output logic [VC_N-1:0]        w_rx_credit,
  output logic                   w_tx_valid,
  output logic [VC_W-1:0]        w_tx_vc,
  output logic [FLIT_W-1:0]      w_tx_flit,
  input  logic [VC_N-1:0]        w_tx_credit,

  // VERTICAL LINK
  input  logic                   z_rx_valid,
  input  logic [VC_W-1:0]        z_rx_vc,
  input  logic [FLIT_W-1:0]      z_rx_flit,
  output logic [VC_N-1:0]        z_rx_credit,
  output logic                   z_tx_valid,
  output logic [VC_W-1:0]        z_tx_vc,
  output logic [FLIT_W-1:0]      z_tx_flit,
  input  logic [VC_N-1:0]        z_tx_credit,

  // LOCAL LINK
  input  logic                   loc_rx_valid,
  input  logic [VC_W-1:0]        loc_rx_vc,
  input  logic [FLIT_W-1:0]      loc_rx_flit,
  output logic [VC_N-1:0]        loc_rx_credit,
  output logic                   loc_tx_valid,
  output logic [VC_W-1:0]        loc_tx_vc,
  output logic [FLIT_W-1:0]      loc_tx_flit,
  input  logic [VC_N-1:0]        loc_tx_credit,
  // CLUSTER BUSES
  input  logic [CLU_REQ_W-1:0]   clu_req_in,
  output logic [CLU_REQ_W-1:0]   clu_req_out,
  input  logic [CLU_RDATA_W-1:0] clu_rdata_in,
  output logic [CLU_RDATA_W-1:0] clu_rdata_out,

  // APB
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  input  logic [3:0]             apb_pstrb,
  input  logic [2:0]             apb_pprot,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // SCAN AND DIE WRAPPER
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   wrp_shift,
  input  logic                   wrp_capture,
  input  logic                   wrp_update,
  input  logic                   wrp_intest,
  input  logic                   wrp_extest,
  input  logic                   wrp_si,
  output logic                   wrp_so
);

  localparam int COORD_W = DST_Y_LSB - DST_X_LSB;
  localparam int ERR_W = 3 * PORT_N;
  localparam int ERR_COUNT_W = 16;
  localparam int VPORT_CHAIN_LSB = 4 * PORT_CHAINS;
  localparam int TOP_CHAIN_LSB = VPORT_CHAIN_LSB + VPORT_CHAINS;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  xp_reset_sync u_rst_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  xp_reset_sync u_rst_apb (
    .clk      (pclk),
    .rst_n_in (presetn),
    .scan_mode(scan_mode),
    .rst_n_out(apb_rst_n)
  );

  // CORE CONFIGURATION
  logic [COORD_W-1:0]           cfg_x;
  logic [COORD_W-1:0]           cfg_y;
  logic                         cfg_z;
  logic                         cfg_x_west;
  logic [COORD_W-1:0]           cfg_cols_m1;
  logic [COORD_W-1:0]           cfg_rows_m1;
  logic [VC_N-1:0][COUNT_W-1:0] credit_limit;

  // ALLOCATOR AND CROSSBAR NETS
  logic [PORT_N-1:0]             req_valid;
  logic [PORT_N-1:0][VC_W-1:0]   req_vc;
  logic [PORT_N-1:0][PORT_W-1:0] req_port;
  logic [PORT_N-1:0]             grant;
  logic [PORT_N*VC_N-1:0]        credit_ok;
  logic [PORT_N-1:0][VC_N-1:0]   tx_credit;
  logic [PORT_N-1:0]             xb_valid;
  logic [PORT_N-1:0][VC_W-1:0]   xb_vc;
  logic [PORT_N-1:0][PORT_N-2:0] xb_select;
  logic [PORT_N-1:0][FLIT_W-1:0] xb_from;
  logic [PORT_N-1:0][FLIT_W-1:0] xb_to;
  logic [PORT_N-1:0]             err_parity;
  logic [PORT_N-1:0]             err_illegal;
  logic [PORT_N-1:0]             err_underflow;

  // PLANAR PORTS
  xp_port u_port_n (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rx_valid    (n_rx_valid),
    .rx_vc       (n_rx_vc),
    .rx_flit     (n_rx_flit),
    .rx_credit   (n_rx_credit),
    .tx_valid    (n_tx_valid),
    .tx_vc       (n_tx_vc),
    .tx_flit     (n_tx_flit),
    .xb_out_flit (xb_from[PORT_NORTH]),
    .xb_in_valid (xb_valid[PORT_NORTH]),
    .xb_in_vc    (xb_vc[PORT_NORTH]),
    .xb_in_flit  (xb_to[PORT_NORTH]),
    .sa_req_valid(req_valid[PORT_NORTH]),
    .sa_req_vc   (req_vc[PORT_NORTH]),
    .sa_req_port (req_port[PORT_NORTH]),
    .sa_grant    (grant[PORT_NORTH]),
    .sa_credit_ok(credit_ok),
    .cfg_port    (PORT_NORTH),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .cfg_z       (cfg_z),
    .cfg_x_west  (cfg_x_west),
    .cfg_cols_m1 (cfg_cols_m1),
    .cfg_rows_m1 (cfg_rows_m1),
    .err_parity  (err_parity[PORT_NORTH]),
    .err_illegal (err_illegal[PORT_NORTH]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out    (scan_out[0*PORT_CHAINS+:PORT_CHAINS])
  );

  xp_port u_port_e (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rx_valid    (e_rx_valid),
    .rx_vc       (e_rx_vc),
    .rx_flit     (e_rx_flit),
    .rx_credit   (e_rx_credit),
    .tx_valid    (e_tx_valid),
    .tx_vc       (e_tx_vc),
    .tx_flit     (e_tx_flit),
    .xb_out_flit (xb_from[PORT_EAST]),
    .xb_in_valid (xb_valid[PORT_EAST]),
    .xb_in_vc    (xb_vc[PORT_EAST]),
    .xb_in_flit  (xb_to[PORT_EAST]),
    .sa_req_valid(req_valid[PORT_EAST]),
    .sa_req_vc   (req_vc[PORT_EAST]),
    .sa_req_port (req_port[PORT_EAST]),
    .sa_grant    (grant[PORT_EAST]),
    .sa_credit_ok(credit_ok),
    .cfg_port    (PORT_EAST),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .cfg_z       (cfg_z),
    .cfg_x_west  (cfg_x_west),
    .cfg_cols_m1 (cfg_cols_m1),
    .cfg_rows_m1 (cfg_rows_m1),
    .err_parity  (err_parity[PORT_EAST]),
    .err_illegal (err_illegal[PORT_EAST]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out    (scan_out[1*PORT_CHAINS+:PORT_CHAINS])
  );

  xp_port u_port_s (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rx_valid    (s_rx_valid),
    .rx_vc       (s_rx_vc),
    .rx_flit     (s_rx_flit),
    .rx_credit   (s_rx_credit),
    .tx_valid    (s_tx_valid),
    .tx_vc       (s_tx_vc),
    .tx_flit     (s_tx_flit),
    .xb_out_flit (xb_from[PORT_SOUTH]),
    .xb_in_valid (xb_valid[PORT_SOUTH]),
    .xb_in_vc    (xb_vc[PORT_SOUTH]),
    .xb_in_flit  (xb_to[PORT_SOUTH]),
    .sa_req_valid(req_valid[PORT_SOUTH]),
    .sa_req_vc   (req_vc[PORT_SOUTH]),
    .sa_req_port (req_port[PORT_SOUTH]),
    .sa_grant    (grant[PORT_SOUTH]),
    .sa_credit_ok(credit_ok),
    .cfg_port    (PORT_SOUTH),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .cfg_z       (cfg_z),
    .cfg_x_west  (cfg_x_west),
    .cfg_cols_m1 (cfg_cols_m1),
    .cfg_rows_m1 (cfg_rows_m1),
    .err_parity  (err_parity[PORT_SOUTH]),
    .err_illegal (err_illegal[PORT_SOUTH]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out    (scan_out[2*PORT_CHAINS+:PORT_CHAINS])
  );

  xp_port u_port_w (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rx_valid    (w_rx_valid),
    .rx_vc       (w_rx_vc),
    .rx_flit     (w_rx_flit),
    .rx_credit   (w_rx_credit),
    .tx_valid    (w_tx_valid),
    .tx_vc       (w_tx_vc),
    .tx_flit     (w_tx_flit),
    .xb_out_flit (xb_from[PORT_WEST]),
    .xb_in_valid (xb_valid[PORT_WEST]),
    .xb_in_vc    (xb_vc[PORT_WEST]),
    .xb_in_flit  (xb_to[PORT_WEST]),
    .sa_req_valid(req_valid[PORT_WEST]),
    .sa_req_vc   (req_vc[PORT_WEST]),
    .sa_req_port (req_port[PORT_WEST]),
    .sa_grant    (grant[PORT_WEST]),
    .sa_credit_ok(credit_ok),
    .cfg_port    (PORT_WEST),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .cfg_z       (cfg_z),
    .cfg_x_west  (cfg_x_west),
    .cfg_cols_m1 (cfg_cols_m1),
    .cfg_rows_m1 (cfg_rows_m1),
    .err_parity  (err_parity[PORT_WEST]),
    .err_illegal (err_illegal[PORT_WEST]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*PORT_CHAINS+:PORT_CHAINS]),
    .scan_out    (scan_out[3*PORT_CHAINS+:PORT_CHAINS])
  );

  // VERTICAL PORT
  xp_vport u_vport (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .z_rx_valid  (z_rx_valid),
    .z_rx_vc     (z_rx_vc),
    .z_rx_flit   (z_rx_flit),
    .z_rx_credit (z_rx_credit),
    .z_tx_valid  (z_tx_valid),
    .z_tx_vc     (z_tx_vc),
    .z_tx_flit   (z_tx_flit),
    .z_tx_credit (z_tx_credit),
    .tx_credit   (tx_credit[PORT_VERT]),
    .xb_out_flit (xb_from[PORT_VERT]),
    .xb_in_valid (xb_valid[PORT_VERT]),
    .xb_in_vc    (xb_vc[PORT_VERT]),
    .xb_in_flit  (xb_to[PORT_VERT]),
    .sa_req_valid(req_valid[PORT_VERT]),
    .sa_req_vc   (req_vc[PORT_VERT]),
    .sa_req_port (req_port[PORT_VERT]),
    .sa_grant    (grant[PORT_VERT]),
    .sa_credit_ok(credit_ok),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .cfg_z       (cfg_z),
    .cfg_x_west  (cfg_x_west),
    .cfg_cols_m1 (cfg_cols_m1),
    .cfg_rows_m1 (cfg_rows_m1),
    .err_parity  (err_parity[PORT_VERT]),
    .err_illegal (err_illegal[PORT_VERT]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[VPORT_CHAIN_LSB+:VPORT_CHAINS]),
    .scan_out    (scan_out[VPORT_CHAIN_LSB+:VPORT_CHAINS]),
    .wrp_shift   (wrp_shift),
    .wrp_capture (wrp_capture),
    .wrp_update  (wrp_update),
    .wrp_intest  (wrp_intest),
    .wrp_extest  (wrp_extest),
    .wrp_si      (wrp_si),
    .wrp_so      (wrp_so)
  );

  // LOCAL PORT
  xp_local u_local (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rx_valid    (loc_rx_valid),
    .rx_vc       (loc_rx_vc),
    .rx_flit     (loc_rx_flit),
    .rx_credit   (loc_rx_credit),
    .tx_valid    (loc_tx_valid),
    .tx_vc       (loc_tx_vc),
    .tx_flit     (loc_tx_flit),
    .xb_out_flit (xb_from[PORT_LOCAL]),
    .xb_in_valid (xb_valid[PORT_LOCAL]),
    .xb_in_vc    (xb_vc[PORT_LOCAL]),
    .xb_in_flit  (xb_to[PORT_LOCAL]),
    .sa_req_valid(req_valid[PORT_LOCAL]),
    .sa_req_vc   (req_vc[PORT_LOCAL]),
    .sa_req_port (req_port[PORT_LOCAL]),
    .sa_grant    (grant[PORT_LOCAL]),
    .sa_credit_ok(credit_ok),
    .cfg_x       (cfg_x),
    .cfg_y       (cfg_y),
    .cfg_z       (cfg_z),
    .cfg_x_west  (cfg_x_west),
    .cfg_cols_m1 (cfg_cols_m1),
    .cfg_rows_m1 (cfg_rows_m1),
    .err_parity  (err_parity[PORT_LOCAL]),
    .err_illegal (err_illegal[PORT_LOCAL])
  );

  // CROSSBAR
  xp_crossbar u_xbar (
    .in_flit (xb_from),
    .select  (xb_select),
    .out_flit(xb_to)
  );

  // ALLOCATOR
  // Downstream credits reach the counts unregistered, except the bond's,
  // which its partition registers behind the boundary cells.
  assign tx_credit[PORT_NORTH] = n_tx_credit;
  assign tx_credit[PORT_EAST] = e_tx_credit;
  assign tx_credit[PORT_SOUTH] = s_tx_credit;
  assign tx_credit[PORT_WEST] = w_tx_credit;
  assign tx_credit[PORT_LOCAL] = loc_tx_credit;

  xp_allocator u_alloc (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_valid    (req_valid),
    .req_vc       (req_vc),
    .req_port     (req_port),
    .grant        (grant),
    .tx_credit    (tx_credit),
    .credit_limit (credit_limit),
    .credit_ok    (credit_ok),
    .xb_valid     (xb_valid),
    .xb_vc        (xb_vc),
    .xb_select    (xb_select),
    .err_underflow(err_underflow)
  );

  // REGISTERS
  logic                               hs_req;
  logic                               hs_ack;
  logic [COORD_W-1:0]                 held_x;
  logic [COORD_W-1:0]                 held_y;
  logic                               held_z;
  logic                               held_x_west;
  logic [COORD_W-1:0]                 held_cols_m1;
  logic [COORD_W-1:0]                 held_rows_m1;
  logic [VC_N-1:0][COUNT_W-1:0]       held_credit_limit;
  logic                               cfg_take;
  logic [ERR_W-1:0]                   clear_mask;
  logic                               snap_take;
  logic [ERR_W-1:0]                   err_sticky;
  logic [PORT_N-1:0][ERR_COUNT_W-1:0] parity_held;
  logic [PORT_N-1:0][ERR_COUNT_W-1:0] illegal_held;

  xp_apb_regs #(
    .ERR_W      (ERR_W),
    .ERR_COUNT_W(ERR_COUNT_W)
  ) u_regs (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .rst_n       (rst_n),
    .psel        (apb_psel),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr[11:2]),
    .pwdata      (apb_pwdata),
    .pstrb       (apb_pstrb),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .hs_req      (hs_req),
    .hs_ack      (hs_ack),
    .cfg_x       (held_x),
    .cfg_y       (held_y),
    .cfg_z       (held_z),
    .cfg_x_west  (held_x_west),
    .cfg_cols_m1 (held_cols_m1),
    .cfg_rows_m1 (held_rows_m1),
    .credit_limit(held_credit_limit),
    .cfg_take    (cfg_take),
    .clear_mask  (clear_mask),
    .snap_take   (snap_take),
    .err_sticky  (err_sticky),
    .parity_held (parity_held),
    .illegal_held(illegal_held)
  );

  xp_core_status #(
    .ERR_W      (ERR_W),
    .ERR_COUNT_W(ERR_COUNT_W)
  ) u_status (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .hs_req           (hs_req),
    .hs_ack           (hs_ack),
    .held_x           (held_x),
    .held_y           (held_y),
    .held_z           (held_z),
    .held_x_west      (held_x_west),
    .held_cols_m1     (held_cols_m1),
    .held_rows_m1     (held_rows_m1),
    .held_credit_limit(held_credit_limit),
    .cfg_take         (cfg_take),
    .clear_mask       (clear_mask),
    .snap_take        (snap_take),
    .cfg_x            (cfg_x),
    .cfg_y            (cfg_y),
    .cfg_z            (cfg_z),
    .cfg_x_west       (cfg_x_west),
    .cfg_cols_m1      (cfg_cols_m1),
    .cfg_rows_m1      (cfg_rows_m1),
    .credit_limit     (credit_limit),
    .err_parity       (err_parity),
    .err_illegal      (err_illegal),
    .err_underflow    (err_underflow),
    .err_sticky       (err_sticky),
    .parity_held      (parity_held),
    .illegal_held     (illegal_held)
  );

  // CLUSTER BUSES
  xp_cluster_regs #(
    .REQ_W  (CLU_REQ_W),
    .RDATA_W(CLU_RDATA_W)
  ) u_cluster (
    .clk          (clk),
    .clu_req_in   (clu_req_in),
    .clu_req_out  (clu_req_out),
    .clu_rdata_in (clu_rdata_in),
    .clu_rdata_out(clu_rdata_out)
  );

  // TOP SCAN CHAINS
  // The top's chains are stitched after placement and stay open in the RTL.
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_LSB] = '0;

  // UNUSED INPUTS
  logic unused_inputs;

  assign unused_inputs = ^{apb_penable, apb_pprot, apb_paddr[1:0], scan_in[SCAN_CHAINS-1:TOP_CHAIN_LSB]};

endmodule
