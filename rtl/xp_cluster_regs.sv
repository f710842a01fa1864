// One register stage on each cluster bus through the tile.
module xp_cluster_regs #(
  parameter int REQ_W = 96,
  parameter int RDATA_W = 288
) (
  input  logic               clk,
  input  logic [REQ_W-1:0]   clu_req_in,
  output logic [REQ_W-1:0]   clu_req_out,
  input  logic [RDATA_W-1:0] clu_rdata_in,
  output logic [RDATA_W-1:0] clu_rdata_out
);

  // The buses carry their own qualifiers, so the stage has no reset.
  always_ff @(posedge clk) begin
    clu_req_out <= clu_req_in;
    clu_rdata_out <= clu_rdata_in;
  end

endmodule
