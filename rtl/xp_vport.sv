// Vertical port partition with its input unit, output register and die wrapper register.
module xp_vport
  import xp_pkg::*;
#(
  localparam int COORD_W = DST_Y_LSB - DST_X_LSB
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    z_rx_valid,
  input  logic [VC_W-1:0]         z_rx_vc,
  input  logic [FLIT_W-1:0]       z_rx_flit,
  output logic [VC_N-1:0]         z_rx_credit,
  output logic                    z_tx_valid,
  output logic [VC_W-1:0]         z_tx_vc,
  output logic [FLIT_W-1:0]       z_tx_flit,
  input  logic [VC_N-1:0]         z_tx_credit,
  output logic [VC_N-1:0]         tx_credit,
  output logic [FLIT_W-1:0]       xb_out_flit,
  input  logic                    xb_in_valid,
  input  logic [VC_W-1:0]         xb_in_vc,
  input  logic [FLIT_W-1:0]       xb_in_flit,
  output logic                    sa_req_valid,
  output logic [VC_W-1:0]         sa_req_vc,
  output logic [PORT_W-1:0]       sa_req_port,
  input  logic                    sa_grant,
  input  logic [PORT_N*VC_N-1:0]  sa_credit_ok,
  input  logic [COORD_W-1:0]      cfg_x,
  input  logic [COORD_W-1:0]      cfg_y,
  input  logic                    cfg_z,
  input  logic                    cfg_x_west,
  input  logic [COORD_W-1:0]      cfg_cols_m1,
  input  logic [COORD_W-1:0]      cfg_rows_m1,
  output logic                    err_parity,
  output logic                    err_illegal,
  // Scan is stitched after placement, so these stay unconnected here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic [VPORT_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [VPORT_CHAINS-1:0] scan_out,
  input  logic                    wrp_shift,
  input  logic                    wrp_capture,
  input  logic                    wrp_update,
  input  logic                    wrp_intest,
  input  logic                    wrp_extest,
  input  logic                    wrp_si,
  output logic                    wrp_so
);

  // WRAPPER CHAIN POSITIONS
  localparam int RX_VALID_POS = 0;
  localparam int RX_VC_POS = RX_VALID_POS + 1;
  localparam int RX_FLIT_POS = RX_VC_POS + VC_W;
  localparam int TX_CREDIT_POS = RX_FLIT_POS + FLIT_W;
  localparam int TX_VALID_POS = TX_CREDIT_POS + VC_N;
  localparam int TX_VC_POS = TX_VALID_POS + 1;
  localparam int TX_FLIT_POS = TX_VC_POS + VC_W;
  localparam int RX_CREDIT_POS = TX_FLIT_POS + FLIT_W;
  localparam int CELLS = RX_CREDIT_POS + VC_N;

  logic [CELLS:0] chain;

  assign chain[0] = wrp_si;
  assign wrp_so = chain[CELLS];
  assign scan_out = '0;

  // Core side of the bond nets
  logic              core_rx_valid;
  logic [VC_W-1:0]   core_rx_vc;
  logic [FLIT_W-1:0] core_rx_flit;
  logic [VC_N-1:0]   core_rx_credit;
  logic              core_tx_valid;
  logic [VC_W-1:0]   core_tx_vc;
  logic [FLIT_W-1:0] core_tx_flit;
  logic [VC_N-1:0]   core_tx_credit;

  // INWARD-FACING CELLS
  xp_wrapper_cell u_cell_rx_valid (
    .clk         (clk),
    .func_in     (z_rx_valid),
    .func_out    (core_rx_valid),
    .shift_in    (chain[RX_VALID_POS]),
    .shift_out   (chain[RX_VALID_POS+1]),
    .wrp_shift   (wrp_shift),
    .wrp_capture (wrp_capture),
    .wrp_update  (wrp_update),
    .test_select (wrp_intest)
  );

  for (genvar i = 0; i < VC_W; i++) begin : g_rx_vc
    xp_wrapper_cell u_cell (
      .clk         (clk),
      .func_in     (z_rx_vc[i]),
      .func_out    (core_rx_vc[i]),
      .shift_in    (chain[RX_VC_POS+i]),
      .shift_out   (chain[RX_VC_POS+i+1]),
      .wrp_shift   (wrp_shift),
      .wrp_capture (wrp_capture),
      .wrp_update  (wrp_update),
      .test_select (wrp_intest)
    );
  end

  for (genvar i = 0; i < FLIT_W; i++) begin : g_rx_flit
    xp_wrapper_cell u_cell (
      .clk         (clk),
      .func_in     (z_rx_flit[i]),
      .func_out    (core_rx_flit[i]),
      .shift_in    (chain[RX_FLIT_POS+i]),
      .shift_out   (chain[RX_FLIT_POS+i+1]),
      .wrp_shift   (wrp_shift),
      .wrp_capture (wrp_capture),
      .wrp_update  (wrp_update),
      .test_select (wrp_intest)
    );
  end

  for (genvar i = 0; i < VC_N; i++) begin : g_tx_credit
    xp_wrapper_cell u_cell (
      .clk         (clk),
      .func_in     (z_tx_credit[i]),
      .func_out    (core_tx_credit[i]),
      .shift_in    (chain[TX_CREDIT_POS+i]),
      .shift_out   (chain[TX_CREDIT_POS+i+1]),
      .wrp_shift   (wrp_shift),
      .wrp_capture (wrp_capture),
      .wrp_update  (wrp_update),
      .test_select (wrp_intest)
    );
  end

  // OUTWARD-FACING CELLS
  xp_wrapper_cell u_cell_tx_valid (
    .clk         (clk),
    .func_in     (core_tx_valid),
    .func_out    (z_tx_valid),
    .shift_in    (chain[TX_VALID_POS]),
    .shift_out   (chain[TX_VALID_POS+1]),
    .wrp_shift   (wrp_shift),
    .wrp_capture (wrp_capture),
    .wrp_update  (wrp_update),
    .test_select (wrp_extest)
  );

  for (genvar i = 0; i < VC_W; i++) begin : g_tx_vc
    xp_wrapper_cell u_cell (
      .clk         (clk),
      .func_in     (core_tx_vc[i]),
      .func_out    (z_tx_vc[i]),
      .shift_in    (chain[TX_VC_POS+i]),
      .shift_out   (chain[TX_VC_POS+i+1]),
      .wrp_shift   (wrp_shift),
      .wrp_capture (wrp_capture),
      .wrp_update  (wrp_update),
      .test_select (wrp_extest)
    );
  end

  for (genvar i = 0; i < FLIT_W; i++) begin : g_tx_flit
    xp_wrapper_cell u_cell (
      .clk         (clk),
      .func_in     (core_tx_flit[i]),
      .func_out    (z_tx_flit[i]),
      .shift_in    (chain[TX_FLIT_POS+i]),
      .shift_out   (chain[TX_FLIT_POS+i+1]),
      .wrp_shift   (wrp_shift),
      .wrp_capture (wrp_capture),
      .wrp_update  (wrp_update),
      .test_select (wrp_extest)
    );
  end

  for (genvar i = 0; i < VC_N; i++) begin : g_rx_credit
    xp_wrapper_cell u_cell (
      .clk         (clk),
      .func_in     (core_rx_credit[i]),
      .func_out    (z_rx_credit[i]),
      .shift_in    (chain[RX_CREDIT_POS+i]),
      .shift_out   (chain[RX_CREDIT_POS+i+1]),
      .wrp_shift   (wrp_shift),
      .wrp_capture (wrp_capture),
      .wrp_update  (wrp_update),
      .test_select (wrp_extest)
    );
  end

  // Downstream credits to the top
  always_ff @(posedge clk) begin
    if (!rst_n)
      tx_credit <= '0;
    else
      tx_credit <= core_tx_credit;
  end

  // PORT LOGIC
  xp_input #(
    .USE_SRAM     (1),
    .DEPTH        (HOL_DEPTH),
    .GRANT_CREDIT (0)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (core_rx_valid),
    .rx_vc        (core_rx_vc),
    .rx_flit      (core_rx_flit),
    .rx_credit    (core_rx_credit),
    .xb_out_flit  (xb_out_flit),
    .sa_req_valid (sa_req_valid),
    .sa_req_vc    (sa_req_vc),
    .sa_req_port  (sa_req_port),
    .sa_grant     (sa_grant),
    .sa_credit_ok (sa_credit_ok),
    .cfg_port     (PORT_VERT),
    .cfg_x        (cfg_x),
    .cfg_y        (cfg_y),
    .cfg_z        (cfg_z),
    .cfg_x_west   (cfg_x_west),
    .cfg_cols_m1  (cfg_cols_m1),
    .cfg_rows_m1  (cfg_rows_m1),
    .err_parity   (err_parity),
    .err_illegal  (err_illegal)
  );

  xp_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .xb_in_valid (xb_in_valid),
    .xb_in_vc    (xb_in_vc),
    .xb_in_flit  (xb_in_flit),
    .tx_valid    (core_tx_valid),
    .tx_vc       (core_tx_vc),
    .tx_flit     (core_tx_flit)
  );

endmodule
