// Output register of one link.
module xp_output
  import xp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              xb_in_valid,
  input  logic [VC_W-1:0]   xb_in_vc,
  input  logic [FLIT_W-1:0] xb_in_flit,
  output logic              tx_valid,
  output logic [VC_W-1:0]   tx_vc,
  output logic [FLIT_W-1:0] tx_flit
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      tx_valid <= 1'b0;
    else
      tx_valid <= xb_in_valid;
  end

  // A flit still in the crossbar when the reset arrives must not reach the pins.
  always_ff @(posedge clk) begin
    if (rst_n && xb_in_valid) begin
      tx_vc <= xb_in_vc;
      tx_flit <= xb_in_flit;
    end
  end

endmodule
