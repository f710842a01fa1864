// Output stage whose valid flop lacks a reset, so its valid stays unknown after reset while its credits do not.
module xstate_unreset_valid (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [3:0] in_credit,
  output logic       out_valid,
  output logic [3:0] out_credit
);

  always_ff @(posedge clk) begin
    if (in_valid)
      out_valid <= ~out_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_credit <= '0;
    else
      out_credit <= in_credit;
  end

endmodule
