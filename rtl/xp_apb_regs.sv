// APB4 register block and the pclk side of the configuration handshake.
module xp_apb_regs
  import xp_pkg::*;
#(
  parameter int ERR_W = 3 * PORT_N,          // parity, illegal and underflow bits
  parameter int ERR_COUNT_W = 16,
  localparam int COORD_W = DST_Y_LSB - DST_X_LSB
) (
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic                                rst_n,       // core reset, unsynchronized

  input  logic                                psel,
  input  logic                                pwrite,
  input  logic [11:2]                         paddr,
  input  logic [31:0]                         pwdata,
  input  logic [3:0]                          pstrb,
  output logic [31:0]                         prdata,
  output logic                                pready,
  output logic                                pslverr,

  output logic                                hs_req,
  input  logic                                hs_ack,
  output logic [COORD_W-1:0]                  cfg_x,
  output logic [COORD_W-1:0]                  cfg_y,
  output logic                                cfg_z,
  output logic                                cfg_x_west,
  output logic [COORD_W-1:0]                  cfg_cols_m1,
  output logic [COORD_W-1:0]                  cfg_rows_m1,
  output logic [VC_N-1:0][COUNT_W-1:0]        credit_limit,
  output logic                                cfg_take,
  output logic [ERR_W-1:0]                    clear_mask,
  output logic                                snap_take,

  input  logic [ERR_W-1:0]                    err_sticky,
  input  logic [PORT_N-1:0][ERR_COUNT_W-1:0]  parity_held,
  input  logic [PORT_N-1:0][ERR_COUNT_W-1:0]  illegal_held
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COORD = 10'h001;
  localparam logic [9:0] ADDR_MESH = 10'h002;
  localparam logic [9:0] ADDR_CREDIT_LIMIT = 10'h003;
  localparam logic [9:0] ADDR_ERR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_CNT_SNAP = 10'h005;
  localparam logic [9:0] ADDR_PARITY_CNT = 10'h008;
  localparam logic [9:0] ADDR_ILLEGAL_CNT = 10'h010;

  localparam logic [23:0] ID_CODE = 24'h585031;    // "XP1"
  localparam logic [COORD_W-1:0] MESH_M1_RESET = '1;

  // FIELD POSITIONS
  localparam int X_LSB = 0;
  localparam int Y_LSB = 4;
  localparam int Z_BIT = 8;
  localparam int X_WEST_BIT = 12;
  localparam int COLS_LSB = 0;
  localparam int ROWS_LSB = 4;
  localparam int PARITY_LSB = 0;
  localparam int ILLEGAL_LSB = 8;
  localparam int UNDERFLOW_LSB = 16;

  // DECODE
  // A transfer is decoded in its first cycle with psel high, normally the
  // setup phase, and pready, pslverr and prdata are registered there. No
  // port then reaches another port through logic, and penable is not needed.
  logic       decode;
  logic [9:0] word;
  logic       hit_count;
  logic       hit_parity_cnt;
  logic       hit_illegal_cnt;
  logic       mapped;
  logic       handshake_addr;
  logic [2:0] count_index;
  logic       pready_q;
  logic       pending_q;

  assign decode = psel & ~pready_q & ~pending_q;
  assign word = paddr[11:2];
  assign count_index = word[2:0];
  assign hit_count = (count_index < 3'(PORT_N));
  assign hit_parity_cnt = (word[9:3] == ADDR_PARITY_CNT[9:3]) & hit_count;
  assign hit_illegal_cnt = (word[9:3] == ADDR_ILLEGAL_CNT[9:3]) & hit_count;

  assign handshake_addr = (word == ADDR_COORD)
                        | (word == ADDR_MESH)
                        | (word == ADDR_CREDIT_LIMIT)
                        | (word == ADDR_ERR_STATUS)
                        | (word == ADDR_CNT_SNAP);
  assign mapped = handshake_addr
                | (word == ADDR_ID)
                | hit_parity_cnt
                | hit_illegal_cnt;

  // HANDSHAKE
  // A handshaking write stays pending until the acknowledge of its own
  // request is seen. Its request only rises once the acknowledge of the
  // previous one has fallen. The held registers load straight from the bus
  // at the start, because APB keeps address and data stable until pready.
  logic ack_sync;
  logic start;
  logic done;

  xp_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk     (pclk),
    .data_in (hs_ack),
    .data_out(ack_sync)
  );

  assign start = pending_q & ~hs_req & ~ack_sync;
  assign done = pending_q & hs_req & ack_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pending_q <= 1'b0;
      hs_req <= 1'b0;
    end else begin
      if (decode & pwrite & handshake_addr) begin
        pending_q <= 1'b1;
      end else if (done) begin
        pending_q <= 1'b0;
      end
      if (start) begin
        hs_req <= 1'b1;
      end else if (done) begin
        hs_req <= 1'b0;
      end
    end
  end

  // HELD CONFIGURATION
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_x <= '0;
      cfg_y <= '0;
      cfg_z <= 1'b0;
      cfg_x_west <= 1'b0;
      cfg_cols_m1 <= MESH_M1_RESET;
      cfg_rows_m1 <= MESH_M1_RESET;
      for (int v = 0; v < VC_N; v++) begin
        credit_limit[v] <= COUNT_W'(LINK_CAPACITY);
      end
    end else if (start) begin
      if (word == ADDR_COORD) begin
        if (pstrb[0]) begin
          cfg_x <= pwdata[X_LSB+:COORD_W];
          cfg_y <= pwdata[Y_LSB+:COORD_W];
        end
        if (pstrb[1]) begin
          cfg_z <= pwdata[Z_BIT];
          cfg_x_west <= pwdata[X_WEST_BIT];
        end
      end
      if ((word == ADDR_MESH) & pstrb[0]) begin
        cfg_cols_m1 <= pwdata[COLS_LSB+:COORD_W];
        cfg_rows_m1 <= pwdata[ROWS_LSB+:COORD_W];
      end
      if (word == ADDR_CREDIT_LIMIT) begin
        for (int v = 0; v < VC_N; v++) begin
          if (pstrb[v]) begin
            credit_limit[v] <= pwdata[8*v+:COUNT_W];
          end
        end
      end
    end
  end

  // HANDSHAKE FLAGS
  // Only a configuration write lets the core take the configuration, so
  // after presetn alone a clear or a snapshot keeps the core's copy.
  logic [ERR_W-1:0] clear_bits;

  always_comb begin
    clear_bits = '0;
    if (pstrb[PARITY_LSB/8]) begin
      clear_bits[0+:PORT_N] = pwdata[PARITY_LSB+:PORT_N];
    end
    if (pstrb[ILLEGAL_LSB/8]) begin
      clear_bits[PORT_N+:PORT_N] = pwdata[ILLEGAL_LSB+:PORT_N];
    end
    if (pstrb[UNDERFLOW_LSB/8]) begin
      clear_bits[2*PORT_N+:PORT_N] = pwdata[UNDERFLOW_LSB+:PORT_N];
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      cfg_take <= 1'b0;
      clear_mask <= '0;
      snap_take <= 1'b0;
    end else if (start) begin
      cfg_take <= (word == ADDR_COORD) | (word == ADDR_MESH) | (word == ADDR_CREDIT_LIMIT);
      clear_mask <= (word == ADDR_ERR_STATUS) ? clear_bits : '0;
      snap_take <= (word == ADDR_CNT_SNAP);
    end
  end

  // STICKY BITS
  logic [ERR_W-1:0] sticky_sync;

  xp_sync #(
    .WIDTH(ERR_W)
  ) u_sticky_sync (
    .clk     (pclk),
    .data_in (err_sticky),
    .data_out(sticky_sync)
  );

  // SNAPSHOT
  // The snapshot is kept on pclk, so that a read only samples pclk registers.
  // It takes the core's held counts when a snapshot handshake completes, and
  // clears while the core reset is seen through a synchronizer. presetn alone
  // keeps it, as the core keeps its counts.
  // The core resets on any assertion of rst_n, however short, so the pclk side
  // catches it in a flop that rst_n clears at once and that sets again at the
  // first pclk edge after rst_n rises. Every assertion thus reaches the
  // synchronizer for at least one pclk edge, and the snapshot still changes
  // only at a pclk edge, from the synchronizer's pclk output.
  logic                               core_reset_caught_n;
  logic                               core_run_sync;
  logic [PORT_N-1:0][ERR_COUNT_W-1:0] parity_snap;
  logic [PORT_N-1:0][ERR_COUNT_W-1:0] illegal_snap;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_caught_n <= 1'b0;
    end else begin
      core_reset_caught_n <= 1'b1;
    end
  end

  xp_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk     (pclk),
    .data_in (core_reset_caught_n),
    .data_out(core_run_sync)
  );

  // A snapshot write that completes at the last edge of the clear still
  // loads, since the catch flop holds the clear one edge past the release
  // of rst_n, where a write in progress may already complete.
  always_ff @(posedge pclk) begin
    if (done & snap_take) begin
      parity_snap <= parity_held;
      illegal_snap <= illegal_held;
    end else if (!core_run_sync) begin
      parity_snap <= '0;
      illegal_snap <= '0;
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (word == ADDR_ID) begin
      read_data[31:8] = ID_CODE;
      read_data[3:0] = 4'(HOL_DEPTH);
    end
    if (word == ADDR_COORD) begin
      read_data[X_LSB+:COORD_W] = cfg_x;
      read_data[Y_LSB+:COORD_W] = cfg_y;
      read_data[Z_BIT] = cfg_z;
      read_data[X_WEST_BIT] = cfg_x_west;
    end
    if (word == ADDR_MESH) begin
      read_data[COLS_LSB+:COORD_W] = cfg_cols_m1;
      read_data[ROWS_LSB+:COORD_W] = cfg_rows_m1;
    end
    if (word == ADDR_CREDIT_LIMIT) begin
      for (int v = 0; v < VC_N; v++) begin
        read_data[8*v+:COUNT_W] = credit_limit[v];
      end
    end
    if (word == ADDR_ERR_STATUS) begin
      read_data[PARITY_LSB+:PORT_N] = sticky_sync[0+:PORT_N];
      read_data[ILLEGAL_LSB+:PORT_N] = sticky_sync[PORT_N+:PORT_N];
      read_data[UNDERFLOW_LSB+:PORT_N] = sticky_sync[2*PORT_N+:PORT_N];
    end
    for (int p = 0; p < PORT_N; p++) begin
      if (hit_parity_cnt & (count_index == 3'(p))) begin
        read_data[ERR_COUNT_W-1:0] = parity_snap[p];
      end
      if (hit_illegal_cnt & (count_index == 3'(p))) begin
        read_data[ERR_COUNT_W-1:0] = illegal_snap[p];
      end
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      pready_q <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready_q <= (decode & ~(pwrite & handshake_addr)) | done;
      pslverr <= decode & ~mapped;
      if (decode & ~pwrite) begin
        prdata <= read_data;
      end
    end
  end

  assign pready = pready_q;

endmodule
