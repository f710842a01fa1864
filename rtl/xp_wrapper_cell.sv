// Boundary cell of the die wrapper register.
module xp_wrapper_cell (
  input  logic clk,
  input  logic func_in,
  output logic func_out,
  input  logic shift_in,
  output logic shift_out,
  input  logic wrp_shift,
  input  logic wrp_capture,
  input  logic wrp_update,
  input  logic test_select
);

  logic capture_q;
  logic update_q;

  always_ff @(posedge clk) begin
    if (wrp_shift)
      capture_q <= shift_in;
    else if (wrp_capture)
      capture_q <= func_in;
  end

  always_ff @(posedge clk) begin
    if (wrp_update)
      update_q <= capture_q;
  end

  assign func_out = test_select ? update_q : func_in;
  assign shift_out = capture_q;

endmodule
