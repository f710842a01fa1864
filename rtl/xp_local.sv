// Local device port with its flop-only input unit and output register.
module xp_local
  import xp_pkg::*;
#(
  localparam int COORD_W = DST_Y_LSB - DST_X_LSB
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rx_valid,
  input  logic [VC_W-1:0]        rx_vc,
  input  logic [FLIT_W-1:0]      rx_flit,
  output logic [VC_N-1:0]        rx_credit,
  output logic                   tx_valid,
  output logic [VC_W-1:0]        tx_vc,
  output logic [FLIT_W-1:0]      tx_flit,

  output logic [FLIT_W-1:0]      xb_out_flit,
  input  logic                   xb_in_valid,
  input  logic [VC_W-1:0]        xb_in_vc,
  input  logic [FLIT_W-1:0]      xb_in_flit,

  output logic                   sa_req_valid,
  output logic [VC_W-1:0]        sa_req_vc,
  output logic [PORT_W-1:0]      sa_req_port,
  input  logic                   sa_grant,
  input  logic [PORT_N*VC_N-1:0] sa_credit_ok,

  input  logic [COORD_W-1:0]     cfg_x,
  input  logic [COORD_W-1:0]     cfg_y,
  input  logic                   cfg_z,
  input  logic                   cfg_x_west,
  input  logic [COORD_W-1:0]     cfg_cols_m1,
  input  logic [COORD_W-1:0]     cfg_rows_m1,

  output logic                   err_parity,
  output logic                   err_illegal
);

  // INPUT
  xp_input #(
    .USE_SRAM    (0),
    .DEPTH       (LOC_DEPTH),
    .GRANT_CREDIT(1)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_vc        (rx_vc),
    .rx_flit      (rx_flit),
    .rx_credit    (rx_credit),
    .xb_out_flit  (xb_out_flit),
    .sa_req_valid (sa_req_valid),
    .sa_req_vc    (sa_req_vc),
    .sa_req_port  (sa_req_port),
    .sa_grant     (sa_grant),
    .sa_credit_ok (sa_credit_ok),
    .cfg_port     (PORT_LOCAL),
    .cfg_x        (cfg_x),
    .cfg_y        (cfg_y),
    .cfg_z        (cfg_z),
    .cfg_x_west   (cfg_x_west),
    .cfg_cols_m1  (cfg_cols_m1),
    .cfg_rows_m1  (cfg_rows_m1),
    .err_parity   (err_parity),
    .err_illegal  (err_illegal)
  );

  // OUTPUT REGISTER
  xp_output u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .xb_in_valid(xb_in_valid),
    .xb_in_vc   (xb_in_vc),
    .xb_in_flit (xb_in_flit),
    .tx_valid   (tx_valid),
    .tx_vc      (tx_vc),
    .tx_flit    (tx_flit)
  );

endmodule
