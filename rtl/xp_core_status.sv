// Core copy of the configuration, error bits and counts, and the clk side of the handshake.
module xp_core_status
  import xp_pkg::*;
#(
  parameter int ERR_W = 3 * PORT_N,          // parity, illegal and underflow bits
  parameter int ERR_COUNT_W = 16,
  localparam int COORD_W = DST_Y_LSB - DST_X_LSB
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                hs_req,
  output logic                                hs_ack,
  input  logic [COORD_W-1:0]                  held_x,
  input  logic [COORD_W-1:0]                  held_y,
  input  logic                                held_z,
  input  logic                                held_x_west,
  input  logic [COORD_W-1:0]                  held_cols_m1,
  input  logic [COORD_W-1:0]                  held_rows_m1,
  input  logic [VC_N-1:0][COUNT_W-1:0]        held_credit_limit,
  input  logic                                cfg_take,
  input  logic [ERR_W-1:0]                    clear_mask,
  input  logic                                snap_take,

  output logic [COORD_W-1:0]                  cfg_x,
  output logic [COORD_W-1:0]                  cfg_y,
  output logic                                cfg_z,
  output logic                                cfg_x_west,
  output logic [COORD_W-1:0]                  cfg_cols_m1,
  output logic [COORD_W-1:0]                  cfg_rows_m1,
  output logic [VC_N-1:0][COUNT_W-1:0]        credit_limit,

  input  logic [PORT_N-1:0]                   err_parity,
  input  logic [PORT_N-1:0]                   err_illegal,
  input  logic [PORT_N-1:0]                   err_underflow,
  output logic [ERR_W-1:0]                    err_sticky,
  output logic [PORT_N-1:0][ERR_COUNT_W-1:0]  parity_held,
  output logic [PORT_N-1:0][ERR_COUNT_W-1:0]  illegal_held
);

  // HANDSHAKE
  logic req_sync;
  logic load;

  xp_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk     (clk),
    .data_in (hs_req),
    .data_out(req_sync)
  );

  assign load = req_sync & ~hs_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hs_ack <= 1'b0;
    end else begin
      hs_ack <= req_sync;
    end
  end

  // CONFIGURATION COPY
  // The copy also follows the held registers throughout a core reset and in
  // the first cycle after it, before any flit is routed.
  logic started_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((load & cfg_take) | ~started_q) begin
      cfg_x <= held_x;
      cfg_y <= held_y;
      cfg_z <= held_z;
      cfg_x_west <= held_x_west;
      cfg_cols_m1 <= held_cols_m1;
      cfg_rows_m1 <= held_rows_m1;
      credit_limit <= held_credit_limit;
    end
  end

  // STICKY BITS
  // An event in the same cycle as its clear keeps the bit set.
  logic [ERR_W-1:0] events;

  assign events = {err_underflow, err_illegal, err_parity};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_sticky <= '0;
    end else if (load) begin
      err_sticky <= (err_sticky & ~clear_mask) | events;
    end else begin
      err_sticky <= err_sticky | events;
    end
  end

  // ERROR COUNTS
  logic [PORT_N-1:0][ERR_COUNT_W-1:0] parity_count;
  logic [PORT_N-1:0][ERR_COUNT_W-1:0] illegal_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count <= '0;
      illegal_count <= '0;
    end else begin
      for (int p = 0; p < PORT_N; p++) begin
        if (err_parity[p] & ~&parity_count[p]) begin
          parity_count[p] <= parity_count[p] + ERR_COUNT_W'(1);
        end
        if (err_illegal[p] & ~&illegal_count[p]) begin
          illegal_count[p] <= illegal_count[p] + ERR_COUNT_W'(1);
        end
      end
    end
  end

  // COUNTS HELD FOR THE SNAPSHOT
  // The counts are held at the rise of the synchronized request, once for each
  // request and with no reset, so they stay still until the pclk side takes
  // them, even where a core reset restarts the acknowledge.
  logic req_seen_q;

  always_ff @(posedge clk) begin
    req_seen_q <= req_sync;
  end

  always_ff @(posedge clk) begin
    if (req_sync & ~req_seen_q & snap_take) begin
      parity_held <= parity_count;
      illegal_held <= illegal_count;
    end
  end

endmodule
