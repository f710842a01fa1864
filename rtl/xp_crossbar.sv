// Six-output crossbar driven by the allocator's registered one-hot selects.
module xp_crossbar
  import xp_pkg::*;
(
  input  logic [PORT_N-1:0][FLIT_W-1:0] in_flit,
  input  logic [PORT_N-1:0][PORT_N-2:0] select,
  output logic [PORT_N-1:0][FLIT_W-1:0] out_flit
);

  localparam int SLOT_N = PORT_N - 1;

  // AND-OR MUX
  // Slot s of output o is input s below o and input s+1 from o on. No input
  // is wired to its own output.
  always_comb begin
    for (int o = 0; o < PORT_N; o++) begin
      out_flit[o] = '0;
      for (int s = 0; s < SLOT_N; s++) begin
        out_flit[o] = out_flit[o] | ({FLIT_W{select[o][s]}} & in_flit[(s < o) ? s : s + 1]);
      end
    end
  end

endmodule
